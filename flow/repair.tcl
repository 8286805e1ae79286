set corners {slow fast}
source flow/setup.tcl

read_db $build/7_cts.odb
wire_values
routing_layers
estimate_parasitics -placement
source flow/modes.tcl

# PORT BUFFERS
# Every port that switches meets one buffer and no logic, so that its load and drive are the
# same cell whatever the logic behind it. Clock ports have their own cells already.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# REPAIR
# The memories ask 50 ps of hold at every input, and their address and data registers sit at
# the pins, so hold repair pads those inputs. The 10 ps margins are kept for routed wires.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10

# LEGALIZE
detailed_placement
check_placement

save_stage 8_repaired
