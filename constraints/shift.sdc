set sample_period 22727
set sample_uncertainty 682
source [file join [file dirname [info script]] clocks.sdc]

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# In scan shift the test muxes and the switch's scan gate pass scan_clk to every scanned flop,
# and test_mode holds both synthesizer branches off.
set_case_analysis 1 [get_ports test_mode]

# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# CROSSINGS
# Each crossing is bounded to one period of the faster of its two clocks and has no hold check,
# since a synchronizer takes it. The bus side of the switch runs on scan_clk here.

# Cross-coupled keep flags of the switch.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_cl] -to [get_clocks clk_wl]
set_false_path -hold -from [get_clocks clk_cl] -to [get_clocks clk_wl]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_wl] -to [get_clocks clk_cl]
set_false_path -hold -from [get_clocks clk_wl] -to [get_clocks clk_cl]

# Applied select into the branch synchronizers, and the branch states back to the bus side.
set_max_delay 909 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_wl]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_wl]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_wl] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_wl] -to [get_clocks scan_clk]
set_max_delay 1302 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_cl]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_cl]
set_max_delay 1302 -ignore_clock_latency -from [get_clocks clk_cl] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_cl] -to [get_clocks scan_clk]

# The core reset asserts asynchronously and is released through a synchronizer in every domain.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports scan_out[*]]

set tester [at_mean_arrival scan_clk]
foreach ports [list $core_inputs $host_inputs $sample_inputs $test_inputs] {
  set_input_delay {*}$tester -max 4000 $ports
  set_input_delay {*}$tester -min 0 $ports
}
foreach ports [list $core_outputs $host_outputs $test_outputs] {
  set_output_delay {*}$tester -max 4000 $ports
  set_output_delay {*}$tester -min 0 $ports
}
