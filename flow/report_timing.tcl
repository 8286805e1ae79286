source flow/setup.tcl

# PLACED TIMING
# One sign-off mode on the placed design at the slow corner: ideal clocks, wires estimated from
# the placement, derates and uncertainty from the mode's constraints.
set mode $::env(MODE)
read_db $build/6_placed.odb
read_checked_sdc constraints/$mode.sdc
wire_values
routing_layers
estimate_parasitics -placement

set report [open $build/timing_$mode.rpt w]
set core_clock [dict get {wlan clk_wl cellular clk_cl} $mode]
set core_period [get_property [get_clocks $core_clock] period]
set wns [worst_slack -max]
set tns [total_negative_slack -max]
puts $report [format "placed %s: WNS %.1f ps (%.1f%% of %s), TNS %.1f ps, hold WNS %.1f ps" \
  $mode $wns [expr {100.0 * $wns / $core_period}] $core_clock $tns [worst_slack -min]]

# CELLS
# The SLVT share of the instances, taps and macros aside.
set count 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr count
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts $report [format "placed %s: %d cells, %.1f%% SLVT" $mode $count [expr {100.0 * $slvt / $count}]]

# FAILING ENDPOINTS BY UNIT
# The unit is the first level of the register's name (u_mf, u_slice[3] counts as u_slice).
with_output_to_variable ends {
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end
}
set units {}
foreach line [split $ends \n] {
  if {[regexp {^(\S+)\s.*\s(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
    set unit [lindex [split $pin ./] 0]
    regsub {\[[0-9]+\]$} $unit {} unit
    dict update units $unit entry {
      if {![info exists entry]} {
        set entry [list 0 0.0]
      }
      lassign $entry count worst
      set entry [list [incr count] [expr {min($worst, $slack)}]]
    }
  }
}
puts $report "failing endpoints by unit (count, worst ps):"
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count worst
  puts $report [format "  %-12s %6d %8.1f" $unit $count $worst]
}
close $report

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $build/timing_$mode.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 >> $build/timing_$mode.rpt
