source flow/setup.tcl

# CORRELATOR PATHS
# The worst setup and hold slack into each class of matched-filter register on the placed
# design at the slow corner, with ideal clocks: the first adder-tree stage (group sums), the
# second stage (group sums and the dwell base into the pass result), the squares, the dwell
# accumulators and the delay line.
read_db $build/6_placed.odb
read_checked_sdc constraints/wlan.sdc
wire_values
routing_layers
estimate_parasitics -placement

set classes {
  "first stage" u_mf.g_corr*.u_corr.sum_*
  "second stage" u_mf.g_corr*.u_corr.dwell_*
  "squares" u_mf.g_corr*.u_*square.*
  "dwell accumulators" u_mf.g_corr*.u_dwell.*
  "delay line" u_mf.u_line.*
}
foreach {class pattern} $classes {
  set pins [get_pins -quiet -hierarchical "$pattern/D"]
  if {[llength $pins] == 0} {
    error "correlator paths: no registers match $pattern"
  }
  set setup [find_timing_paths -to $pins -path_delay max]
  set hold [find_timing_paths -to $pins -path_delay min]
  puts [format "correlator %-19s %5d registers, setup %6.1f ps (%s), hold %6.1f ps (%s)" $class [llength $pins] \
    [get_property $setup slack] [get_full_name [get_property $setup endpoint]] \
    [get_property $hold slack] [get_full_name [get_property $hold endpoint]]]
}
