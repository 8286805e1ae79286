set corners {slow fast}
source flow/setup.tcl

read_db $build/9_groute.odb
wire_values
routing_layers
estimate_parasitics -global_routing
source flow/modes.tcl

# ROUTE
detailed_route -output_drc $build/10_routed.drc.rpt

# ANTENNAS
# The kit's technology LEF states no antenna rules and the kit has no diode cell, so there is
# nothing to repair. The check is kept so that its report shows it.
check_antennas -report_file $build/10_routed.antenna.rpt

save_stage 10_routed
