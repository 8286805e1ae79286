source flow/setup.tcl
read_db $build/10_routed.odb

# FILL
# Every gap in the rows takes a filler cell, so that the wells and rails run through. The
# threshold implants differ between flavors, so each flavor brings its own fillers.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

save_stage 11_final
