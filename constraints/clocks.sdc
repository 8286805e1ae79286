# CLOCKS
create_clock -name clk_wl -period 909 [get_ports clk_wl]
create_clock -name clk_cl -period 1302 [get_ports clk_cl]
create_clock -name clk_smp -period $sample_period [get_ports clk_smp]
create_clock -name hclk -period 4000 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks clk_wl]
set_clock_uncertainty -setup 40 [get_clocks clk_cl]
set_clock_uncertainty -setup $sample_uncertainty [get_clocks clk_smp]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks {clk_wl clk_cl clk_smp hclk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The kit has only typical views of the two memories, so their own delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# INTERFACES
set core_inputs [get_ports {op_valid op_data[*] sym_ready}]
set core_outputs [get_ports {op_ready sym_valid sym_data[*]}]
set host_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set host_outputs [get_ports {hrdata[*] hreadyout hresp}]
set sample_inputs [get_ports {smp_rst_n smp_valid smp_a_i[*] smp_a_q[*] smp_b_i[*] smp_b_q[*]}]

# SWITCH
# Inputs of the switch's merge gate that take the gated WLAN and cellular clocks.
set wlan_branch [get_pins u_clkctl.u_switch.u_merge.u_cell/A]
set cellular_branch [get_pins u_clkctl.u_switch.u_merge.u_cell/B]
