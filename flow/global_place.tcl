source flow/setup.tcl
load_stage 3_scan

# GLOBAL PLACEMENT
# From the seeds of the floorplan, timing-driven against the flow constraints, with ideal
# clocks: port budgets count from the registers' mean clock arrival, which an ideal clock gives
# directly.
global_placement -skip_initial_place -timing_driven -routability_driven -density 0.55

save_stage 4_global
