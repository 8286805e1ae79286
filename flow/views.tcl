set corners [list [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]]
source flow/setup.tcl

# HAND-OFF VIEWS
# The abstract, the netlists and the parasitics come from one session. Each timing model is
# written in a session of its own with one corner loaded, because with several corners loaded
# the fast model takes the slow corner's clock delays and hides hold misses at the parent.
set view $::env(VIEW)
set views $::env(VIEW_DIR)
file mkdir $views
read_db $build/11_final.odb
wire_values
routing_layers

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/bbrx_abstract.lef

  # Fill and taps have no function, so the logical netlist leaves them out. The physical one
  # keeps every cell with its supplies, for LVS at the parent.
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/bbrx.v
  write_verilog -include_pwr_gnd $views/bbrx_physical.v

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/bbrx.spef
  exit
}

# TIMING MODEL
# The routed parasitics, the mode's constraints and the clocks propagated through the tree,
# so that the model carries the insertion delay at every clock pin.
set mode $::env(MODE)
set corner [lindex $corners 0]
read_spef $views/bbrx.spef
set ::clock_tree_built 1

# The parent drives the ports with its own cells, so the models and the exported constraints
# carry no driving cell. A driving cell on a clock port could otherwise enter every arc.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_checked_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name bbrx_${mode}_$corner -cell_name bbrx $views/bbrx_${mode}_$corner.lib

if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/bbrx_$mode.sdc
}
