set corners [list $::env(CORNER)]
source flow/setup.tcl

# TIMING OF A STAGE
# One sign-off mode at one corner on a stage's database, with the clocks propagated and the port
# budgets taken from the registers' mean arrival. Placed databases are timed on wires estimated
# from the placement or the global routes, routed ones on extracted wires.
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set name ${stage}_${mode}_${corner}

read_db $build/$stage.odb
wire_values
routing_layers
if {[string match *routed* $stage] || [string match *final* $stage]} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} elseif {[string match *groute* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_checked_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set report [open $build/$name.rpt w]
set core_clock [dict get {wlan clk_wl cellular clk_cl shift scan_clk} $mode]
puts $report [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $name \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# FAILING ENDPOINTS BY UNIT
# The unit is the first level of the endpoint's name (u_slice[3] counts as u_slice).
proc by_unit {report kind} {
  with_output_to_variable ends {
    report_checks -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end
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
  puts $report "failing $kind endpoints by unit (count, worst ps):"
  foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count worst
    puts $report [format "  %-12s %6d %8.1f" $unit $count $worst]
  }
}
by_unit $report max
by_unit $report min

# CELLS
set count 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  incr count
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts $report [format "%s: %d cells, %.1f%% SLVT" $name $count [expr {100.0 * $slvt / $count}]]

# CORE CLOCK
# Late arrival of the rising edge from the synthesizer pin: at the root (the switch's merge), at
# every clk_core sink, and at the registers of the operation and symbol ports. The arrivals go
# to a table so that the two modes can be compared at the port registers.
if {$mode ne "shift"} {
  set root [get_pins -quiet u_clkctl.u_switch.u_merge.u_out/Y]
  if {![llength $root]} {
    set root [get_pins u_clkctl.u_switch.u_merge.u_cell/Y]
  }
  set root_arrival [get_property $root arrival_max_rise]
  set core_inputs [get_ports {op_valid op_data[*] sym_ready}]
  set core_outputs [get_ports {op_ready sym_valid sym_data[*]}]
  set at_ports {}
  foreach pin [get_pins -quiet -of_objects [get_fanout -from $core_inputs -endpoints_only -only_cells] -filter "is_register_clock"] {
    dict set at_ports [get_full_name $pin] 1
  }
  foreach pin [get_fanin -to $core_outputs -startpoints_only] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    dict set at_ports [get_full_name $pin] 1
  }

  set table [open $build/$name.arrivals w]
  set sinks {}
  set slews {}
  foreach pin [all_registers -clock $core_clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [get_property $pin is_clock] == 0} {
      continue
    }
    set label [get_full_name $pin]
    if {[string match u_clkctl.u_switch.* $label] || [string match u_clkctl.u_reset_wl.* $label]
        || [string match u_clkctl.u_reset_cl.* $label]} {
      continue
    }
    set port [dict exists $at_ports $label]
    lappend sinks $arrival
    lappend slews [list [get_property $pin slew_max] $label]
    puts $table "$label\t$port\t$arrival"
  }
  close $table

  set first [tcl::mathfunc::min {*}$sinks]
  set last [tcl::mathfunc::max {*}$sinks]
  set worst_slew [lindex [lsort -real -decreasing -index 0 $slews] 0]
  puts $report [format "%s clock: pin to root %.1f ps, tree %.1f to %.1f ps, insertion %.1f to %.1f ps, skew %.1f ps over %d sinks" \
    $name $root_arrival [expr {$first - $root_arrival}] [expr {$last - $root_arrival}] $first $last \
    [expr {$last - $first}] [llength $sinks]]
  puts $report [format "%s clock: slew at most %.1f ps (%s)" $name {*}$worst_slew]

  # The second mode compares its port registers with the first.
  set other $build/${stage}_wlan_${corner}.arrivals
  if {$mode eq "cellular" && [file exists $other]} {
    set wlan {}
    set source [open $other]
    while {[gets $source line] >= 0} {
      lassign [split $line \t] label port arrival
      dict set wlan $label $arrival
    }
    close $source
    set worst {0.0 none}
    set source [open $build/$name.arrivals]
    while {[gets $source line] >= 0} {
      lassign [split $line \t] label port arrival
      if {$port && [dict exists $wlan $label]} {
        set apart [expr {abs($arrival - [dict get $wlan $label])}]
        if {$apart > [lindex $worst 0]} {
          set worst [list $apart $label]
        }
      }
    }
    close $source
    puts $report [format "%s clock: modes apart by at most %.1f ps at the port registers (%s)" \
      ${stage}_$corner {*}$worst]
  }
}
close $report

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $build/$name.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $build/$name.rpt
