set corners {slow fast}
source flow/setup.tcl

read_db $build/8_repaired.odb
wire_values
routing_layers
estimate_parasitics -placement
source flow/modes.tcl

# ROUTE
global_route -congestion_report_file $build/9_groute.congestion.rpt -verbose

# REPAIR ON ROUTES
# Setup and hold again on wires from the global routes; the nets that the repair touches are
# routed again at the end of the session.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental

save_stage 9_groute
