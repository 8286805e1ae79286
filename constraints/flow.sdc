set sample_period 22727
set sample_uncertainty 682
source [file join [file dirname [info script]] clocks.sdc]

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# WLAN, the faster mode, with test_mode and scan_en left free so that the flow also repairs
# shift paths. The cellular branch of the switch is off, so clk_wl alone reaches clk_core.
set_case_analysis 0 $cellular_branch

# test_mode picks scan_clk or the functional clocks at every root, so they never meet.
set_clock_groups -physically_exclusive -group scan_clk -group {clk_wl clk_cl clk_smp hclk}

# CROSSINGS
# As in the wlan mode, each crossing is bounded to one period of the faster clock, without hold.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_cl] -to [get_clocks clk_wl]
set_false_path -hold -from [get_clocks clk_cl] -to [get_clocks clk_wl]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_wl] -to [get_clocks clk_cl]
set_false_path -hold -from [get_clocks clk_wl] -to [get_clocks clk_cl]
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_wl]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_wl]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_wl] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_wl] -to [get_clocks hclk]
set_max_delay 1302 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_cl]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_cl]
set_max_delay 1302 -ignore_clock_latency -from [get_clocks clk_cl] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_cl] -to [get_clocks hclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_wl]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_wl]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_wl] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_wl] -to [get_clocks clk_smp]
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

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

set_input_delay -clock clk_smp -max [expr {0.5 * $sample_period}] $sample_inputs
set_input_delay -clock clk_smp -min [expr {0.5 * $sample_period}] $sample_inputs

set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 4000 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$tester -min 0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$tester -max 4000 [get_ports scan_out[*]]
set_output_delay {*}$tester -min 0 [get_ports scan_out[*]]
