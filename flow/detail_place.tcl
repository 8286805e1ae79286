source flow/setup.tcl
load_stage 5_stitched

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGALIZE
detailed_placement
improve_placement

# improve_placement can leave a tie cell that it moved toward its pins off the rows.
detailed_placement
check_placement

save_stage 6_placed
