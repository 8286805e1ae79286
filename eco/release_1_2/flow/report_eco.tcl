set corners [list $::env(CORNER)]
source flow/setup.tcl
set_thread_count 4

# TIMING OF THE ECO
# One sign-off mode at one corner on the ECO's final database, on extracted wires, with the
# clocks propagated. Every path through a new cell is a candidate.
set mode $::env(MODE)
set corner $::env(CORNER)
set name eco_${mode}_$corner

read_db $build/11_final.odb
wire_values
routing_layers
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_checked_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set cells [get_cells -quiet {u_ahb.u_regs.eco1_* u_ahb.u_regs.g_revision*}]
if {[llength $cells] == 0} {
  error "$name: no ECO cells in $build/11_final.odb"
}

# WORST PATH THROUGH EACH CELL
# The tie cells are constants to the timer, so no path runs through them, and the AND term of
# a revision bit whose tie-low is wired is cut the same way.
proc worst_slack_through {pins kind} {
  set slacks [lmap path [find_timing_paths -through $pins -path_delay $kind -group_path_count 1] {
    get_property $path slack
  }]
  if {$slacks eq {}} {
    return {}
  }
  tcl::mathfunc::min {*}$slacks
}

set rows {}
set outputs {}
set worst_setup {}
set worst_hold {}
foreach cell [lsort -dictionary [lmap cell $cells {get_full_name $cell}]] {
  set master [get_property [get_cells $cell] ref_name]
  set pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
  set setup [worst_slack_through $pin max]
  set hold [worst_slack_through $pin min]
  if {$setup eq {}} {
    lappend rows [format "  %-52s %-20s %10s %10s" $cell $master none none]
    continue
  }
  lappend outputs $pin
  lappend rows [format "  %-52s %-20s %10.1f %10.1f" $cell $master $setup $hold]
  if {$worst_setup eq {} || $setup < [lindex $worst_setup 0]} {
    set worst_setup [list $setup $cell]
  }
  if {$worst_hold eq {} || $hold < [lindex $worst_hold 0]} {
    set worst_hold [list $hold $cell]
  }
}
if {$worst_setup eq {}} {
  error "$name: no timed path runs through the ECO cells"
}

# WORST PATH THROUGH THE LOADED NETS
# The registers and old drivers that feed the new gates carry more load, which slows their
# other paths too.
set drivers {}
foreach cell $cells {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      if {[lsearch -exact $cells [get_cells -of_objects $driver]] < 0} {
        lappend drivers $driver
      }
    }
  }
}
set loaded_setup [worst_slack_through $drivers max]
set loaded_hold [worst_slack_through $drivers min]

set report [open $build/$name.rpt w]
set summary [format "%s: through the ECO cells setup WNS %.1f ps (%s), hold WNS %.1f ps (%s)" $name \
  {*}$worst_setup {*}$worst_hold]
set loaded [format "%s: through the %d pins that drive the ECO cells setup WNS %.1f ps, hold WNS %.1f ps" \
  $name [llength [lsort -unique [lmap driver $drivers {get_full_name $driver}]]] $loaded_setup $loaded_hold]
foreach line [list $summary $loaded] {
  puts $line
  puts $report $line
}
puts $report "worst slack through each cell (ps; none for a constant):"
puts $report [format "  %-52s %-20s %10s %10s" cell master setup hold]
foreach row $rows {
  puts $report $row
}
close $report

# WORST PATHS
report_checks -through $outputs -path_delay max -fields {fanout cap slew} -digits 1 >> $build/$name.rpt
report_checks -through $outputs -path_delay min -fields {fanout cap slew} -digits 1 >> $build/$name.rpt
