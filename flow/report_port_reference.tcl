set corner $::env(CORNER)
set mode $::env(MODE)
set corners [list $corner]
source flow/setup.tcl
set_thread_count 4

# PORT BUDGET REFERENCE
# The functional modes set the budgets of the operation and symbol ports from one register's
# clock pin, the one whose arrival lies nearest the mean of the clock's registers. This prints,
# for one mode at one corner, the pin that the constraints picked, its clock arrival, and the
# worst setup path of each budgeted interface with the reconvergence credit that the pick gives
# it, so that two databases can be set side by side. One mode a session, as the constraints of a
# second mode do not read cleanly over the first.
if {$mode ni {wlan cellular}} {
  error "port reference: $mode is not a functional mode"
}
read_db $::env(DATABASE)
wire_values
routing_layers
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_checked_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set ps 1e-12
set interfaces {
  "operation out" to   {op_ready}
  "symbols out"   to   {sym_valid sym_data[*]}
  "operation in"  from {op_valid op_data[*]}
  "symbols in"    from {sym_ready}
}
set lines {}
set reference ""
foreach {name side ports} $interfaces {
  set ends [find_timing_paths -$side [get_ports $ports] -path_delay max -group_path_count 1]
  if {[llength $ends] != 1} {
    error "port reference: $mode $name has [llength $ends] setup paths, not one"
  }
  set end [lindex $ends 0]
  if {$side eq "to"} {
    set clock_path [$end target_clk_path]
    set pin [get_full_name [$clock_path pin]]
    if {$reference eq ""} {
      set reference $pin
      lappend lines [format "port reference at %s %s: %s, capture clock arrival %.2f ps" \
        $corner $mode $pin [expr {[$clock_path arrival] / $ps}]]
    } elseif {$pin ne $reference} {
      error "port reference: $mode $name counts from $pin, not $reference"
    }
  }
  lappend lines [format "  %-14s setup slack %8.2f ps, reconvergence credit %6.2f ps" $name \
    [expr {[$end slack] / $ps}] [expr {[$end check_crpr] / $ps}]]
}
set report [open $::env(REPORT) w]
foreach line $lines {
  puts $report $line
  puts $line
}
close $report

# CLOCK WIRES
# The extracted capacitance of each clock net, in fF, beside the report, so that a change of the
# arrivals between two databases can be traced to the wires.
set caps {}
foreach net [get_nets -hierarchical clknet*] {
  lappend caps [format "%s %.6f" [get_full_name $net] [expr {[$net capacitance [sta::cmd_corner] max] / 1e-15}]]
}
if {![llength $caps]} {
  error "port reference: no clock net found"
}
set file [open [file rootname $::env(REPORT)].caps w]
puts $file [join [lsort $caps] \n]
close $file
