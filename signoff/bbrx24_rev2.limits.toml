# BBRX24_REV2, the specification's limits for revision 2 of the TAPS 24 configuration

kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 at TAPS 24

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"                # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x32 = 1.2, fakeregfile_64x64 = 0.6 }

# CLOCKS
[[timing.clock]]
name = ["clk_wl"]
modes = ["wlan", "cellular", "shift"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_cl"]
modes = ["wlan", "cellular", "shift"]
period_ns = 1.302
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["clk_smp"]
modes = ["wlan", "shift"]
period_ns = 22.727
uncertainty_ns = [0.010, 0.682]

[[timing.clock]]
name = ["clk_smp"]
modes = ["cellular"]
period_ns = 65.104
uncertainty_ns = [0.010, 1.953]

[[timing.clock]]
name = ["hclk"]
modes = ["wlan", "cellular", "shift"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORTS
[[timing.port]]
name = ["op_*", "sym_*"]
modes = ["wlan"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["op_*", "sym_*"]
modes = ["cellular"]
input_ns = [0.0, 0.585]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["h*"]
modes = ["wlan", "cellular"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["smp_*"]
modes = ["wlan", "cellular"]
input_pct = [50, 50]
against = "pin"                 # forwarded with its own clock

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_vector_ops_per_cycle"
min = 1.0

[[goal]]
figure = "bench_correlations_per_cycle"
min = 2.0

[[goal]]
figure = "bench_vector_ops_per_cycle_cell"
min = 1.0

[[goal]]
figure = "bench_correlations_per_cycle_cell"
min = 2.0

[[goal]]
figure = "bench_switch_wl_to_cl_ns"
max = 7.812

[[goal]]
figure = "bench_switch_cl_to_wl_ns"
max = 7.812

# Two 24-tap complex correlations per core cycle: 48 complex taps a cycle in each mode.
[[goal]]
figure = "bench_complex_taps_per_cycle"
min = 48

[[goal]]
figure = "bench_complex_taps_per_cycle_cell"
min = 48

# OUTLINE
# The footprint of bbrx24: a 230.904 x 153.9 um bounding box (3:2) with the north-east quarter
# notch, sized for 53% utilization over the L core on the final layout.
[[goal]]
figure = "die_area_um2"
max = 35537
