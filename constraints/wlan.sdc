set sample_period 22727
set sample_uncertainty 682
source [file join [file dirname [info script]] clocks.sdc]

# MODE
# In functional operation the test muxes pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]

# The tester holds scan_clk and scan_en low in functional operation.
set_case_analysis 0 [get_ports {scan_clk scan_en}]

# With WLAN selected the cellular branch of the switch is off, so clk_wl alone reaches clk_core.
set_case_analysis 0 $cellular_branch

# CROSSINGS
# Each crossing is bounded to one period of the faster of its two clocks and has no hold check,
# since a synchronizer or a load qualified by one takes it.

# Cross-coupled keep flags and the quiet count of the switch.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_cl] -to [get_clocks clk_wl]
set_false_path -hold -from [get_clocks clk_cl] -to [get_clocks clk_wl]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_wl] -to [get_clocks clk_cl]
set_false_path -hold -from [get_clocks clk_wl] -to [get_clocks clk_cl]

# Configuration copies load on a synchronized update pulse, and the applied select enters the
# switch through synchronizers.
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_wl]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_wl]

# Status words wait in a holding register behind a toggle handshake, and the branch state
# reaches the bus through a synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_wl] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_wl] -to [get_clocks hclk]

# Applied select into the cellular branch synchronizers, and that branch's state back.
set_max_delay 1302 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_cl]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_cl]
set_max_delay 1302 -ignore_clock_latency -from [get_clocks clk_cl] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_cl] -to [get_clocks hclk]

# Gray-coded FIFO pointers and single-bit flags through synchronizers.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_wl]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_wl]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_wl] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_wl] -to [get_clocks clk_smp]

# The core reset asserts asynchronously and is released through a synchronizer in every domain.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Scan data is static in functional operation. The bound is what a scan_clk period leaves
# beside the 40% shift budget.
set_max_delay 6000 -ignore_clock_latency -from [get_ports scan_in[*]]
set_false_path -hold -from [get_ports scan_in[*]]
set_max_delay 6000 -ignore_clock_latency -to [get_ports scan_out[*]]
set_false_path -hold -to [get_ports scan_out[*]]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk_wl]
set_input_delay {*}$core -max 410 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 365 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set host [at_mean_arrival hclk]
set_input_delay {*}$host -max 1800 $host_inputs
set_input_delay {*}$host -min 0 $host_inputs
set_output_delay {*}$host -max 1800 $host_outputs
set_output_delay {*}$host -min 0 $host_outputs

# The front end forwards clk_smp with the samples, so they count from its pin.
set_input_delay -clock clk_smp -max [expr {0.5 * $sample_period}] $sample_inputs
set_input_delay -clock clk_smp -min [expr {0.5 * $sample_period}] $sample_inputs
