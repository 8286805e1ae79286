set corner $::env(CORNER)
set corners [list $corner]
source flow/setup.tcl
set_thread_count 4

# DATABASE
# Routed databases are timed on extracted wires, placed ones on wires estimated from the
# placement.
set database $::env(DATABASE)
read_db $database
wire_values
routing_layers
if {[string match *routed* $database] || [string match *final* $database]} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}
set ::clock_tree_built 1
read_checked_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

# SLACK OF A PIN
# Empty where no check reaches the pin.
proc slack {pin kind} {
  set value [get_property $pin slack_$kind]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc constant {object} {
  with_output_to_variable text { report_constant $object }
  lassign [string trim $text] label value
  if {$value ni {0 1 X}} {
    error "scan enable: no logic value of [get_full_name $object] in '$text'"
  }
  return $value
}

# The unit is the first level of the instance name (u_slice[3] counts as u_slice).
proc unit {pin} {
  set unit [lindex [split [get_full_name $pin] ./] 0]
  regsub {\[[0-9]+\]$} $unit {} unit
  return $unit
}

# CAPTURE ENDPOINTS
# D of every flop and ENA of every clock gate that scan_clk clocks, timed once as the shift
# mode holds scan_en and once with it free.
set capture {}
foreach cell [all_registers -clock scan_clk -edge_triggered -cells] {
  if {[get_property $cell is_macro]} {
    continue
  }
  set pin [get_pins -quiet [get_full_name $cell]/D]
  if {[llength $pin] == 1} {
    dict set capture [get_full_name $pin] [list $pin [unit $pin]]
  }
}
foreach cell [get_cells -filter "is_clock_gate" *] {
  set clock_pin [get_pins [get_full_name $cell]/CLK]
  if {"scan_clk" in [lmap clock [get_property $clock_pin clocks] { get_name $clock }]} {
    set pin [get_pins [get_full_name $cell]/ENA]
    dict set capture [get_full_name $pin] [list $pin "clock gate enables"]
  }
}
if {![dict size $capture]} {
  error "scan enable: scan_clk clocks no flop"
}

set held {}
dict for {pin_name entry} $capture {
  set pin [lindex $entry 0]
  dict set held $pin_name [list [slack $pin max] [slack $pin min]]
}

# SCAN ENABLE TREE
# Buffers and inverters from the port down to the pins that are neither.
set tree_cells {}
set tree_pins {}
set tree_nets {}
set ends {}
set widest {0 none}
set queue [list [list [get_ports scan_en] 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] driver depth
  set queue [lrange $queue 1 end]
  set net [get_nets -of_objects $driver]
  lappend tree_nets $net
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] > [lindex $widest 0]} {
    set widest [list [llength $loads] [get_full_name $net]]
  }
  foreach load $loads {
    lappend tree_pins $load
    set cell [get_cells -of_objects $load]
    set library_cell [get_lib_cells -of_objects $cell]
    if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
      dict set tree_cells [get_full_name $cell] [get_property $cell ref_name]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend tree_pins $output
      lappend queue [list $output [expr {$depth + 1}]]
    } else {
      dict set ends [get_full_name $load] [list $load $depth [get_property $cell ref_name]]
    }
  }
}

set held_ends 0
dict for {pin_name entry} $ends {
  if {[slack [lindex $entry 0] max] ne "" || [slack [lindex $entry 0] min] ne ""} {
    incr held_ends
  }
}

set design_held [list [worst_slack -max] [worst_slack -min]]

# SCAN ENABLE FREE
# Only test_mode stays held. scan_en then keeps the tester's input budget of shift.sdc.
if {[constant [get_ports test_mode]] ne "1" || [constant [get_ports scan_en]] ne "1"} {
  error "scan enable: shift.sdc no longer holds test_mode and scan_en high"
}
unset_case_analysis [get_ports scan_en]
if {[constant [get_ports scan_en]] ne "X"} {
  error "scan enable: scan_en is still constant"
}

# SCAN ENABLE ENDPOINTS
# Port registers are those of the operation and symbol ports, as the clock check finds them.
set port_registers {}
set inputs [get_fanout -from [get_ports {op_valid op_data[*] sym_ready}] -endpoints_only -trace_arcs all]
set outputs [get_fanin -to [get_ports {op_ready sym_valid sym_data[*]}] -startpoints_only -trace_arcs all]
foreach pin [concat $inputs $outputs] {
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

set classes {}
set untimed {}
set other_ends {}
dict for {pin_name entry} $ends {
  lassign $entry pin depth master
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {[regexp {^SDF} $master] && [get_name $pin] eq "SE"} {
    set class [expr {[dict exists $port_registers $instance] ? "port registers" : [unit $pin]}]
  } elseif {[regexp {^ICG} $master] && [get_name $pin] eq "SE"} {
    set class "clock gates"
  } else {
    lappend other_ends $pin_name
    set class "other loads"
  }
  set setup [slack $pin max]
  set hold [slack $pin min]
  if {$setup eq "" || $hold eq ""} {
    lappend untimed $pin_name
  }
  dict lappend classes $class [list $pin_name $setup $hold]
}

# WORST OF A CLASS
# {count, worst setup, its pin, worst hold, its pin} of a list of {name setup hold}.
proc worst {rows} {
  set result [list [llength $rows] "" "" "" ""]
  foreach row $rows {
    lassign $row name setup hold
    if {$setup ne "" && ([lindex $result 1] eq "" || $setup < [lindex $result 1])} {
      lset result 1 $setup
      lset result 2 $name
    }
    if {$hold ne "" && ([lindex $result 3] eq "" || $hold < [lindex $result 3])} {
      lset result 3 $hold
      lset result 4 $name
    }
  }
  return $result
}

proc figure {value} {
  if {$value eq ""} {
    return untimed
  }
  if {$value < 0} {
    incr ::failures
  }
  format %.1f $value
}

set failures 0
set report [open $::env(REPORT) w]
set name "scan enable at $corner"
puts $report "$name on $database, wires from $wires, shift constraints with scan_en free"
puts $report [format "%s: worst slack of the design, setup %.1f ps and hold %.1f ps with scan_en held, %.1f and %.1f ps free" \
  $name {*}$design_held [worst_slack -max] [worst_slack -min]]
puts $report ""

# TREE FIGURES
# The latest end pin is the one that the tester's edge reaches last.
set depths [lmap entry [dict values $ends] { lindex $entry 1 }]
set latest {-1 none 0}
set slowest {-1 none}
foreach entry [dict values $ends] {
  set pin [lindex $entry 0]
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set transition [get_property $pin slew_max]
  if {$arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin] $transition]
  }
  if {$transition > [lindex $slowest 0]} {
    set slowest [list $transition [get_full_name $pin]]
  }
}
set masters {}
foreach master [dict values $tree_cells] {
  dict incr masters $master
}
puts $report [format "%s: %d of %d end pins of the tree timed with scan_en held as in shift.sdc" $name $held_ends \
  [dict size $ends]]
puts $report [format "%s: tree of %d buffers and inverters on %d nets, %d to %d stages deep, %d end pins" \
  $name [dict size $tree_cells] [llength $tree_nets] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
  [dict size $ends]]
puts $report [format "%s: port net fanout %d, widest net %s with %d loads" $name \
  [llength [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction == input"]] \
  [lindex $widest 1] [lindex $widest 0]]
puts $report "$name: tree cells [join [lmap {master count} [lsort -stride 2 $masters] { list $count $master }] {, }]"
set port [get_ports scan_en]
set start [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
puts $report [format "%s: latest end pin %s, arrival %.1f ps, %.1f ps after the input delay, transition %.1f ps" $name \
  [lindex $latest 1] [lindex $latest 0] [expr {[lindex $latest 0] - $start}] [lindex $latest 2]]
puts $report [format "%s: slowest end pin %s, transition %.1f ps" $name [lindex $slowest 1] [lindex $slowest 0]]

# SLEW, CAPACITANCE AND FANOUT LIMITS ON THE TREE
set tree_names {}
foreach pin $tree_pins {
  dict set tree_names [get_full_name $pin] 1
}
set limits {}
foreach net $tree_nets {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -net $net -digits 2
  }
  set check ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance|fanout)$} [string trim $line] -> check]} {
      continue
    }
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} [string trim $line] -> pin limit value margin]} {
      if {![dict exists $limits $check] || $margin < [lindex [dict get $limits $check] 0]} {
        dict set limits $check [list $margin $pin $value $limit]
      }
    }
  }
}
with_output_to_variable text {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 2
}
set violations {}
set check ""
foreach line [split $text \n] {
  if {[regexp {^max (slew|capacitance|fanout)$} [string trim $line] -> check]} {
    continue
  }
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin]
      && [dict exists $tree_names $pin]} {
    dict incr violations $check
  }
}
foreach check {slew capacitance fanout} {
  set count [expr {[dict exists $violations $check] ? [dict get $violations $check] : 0}]
  if {[dict exists $limits $check]} {
    lassign [dict get $limits $check] margin pin value limit
    puts $report [format "%s: max %s on the tree, %d violations, tightest %s %s against %s, slack %s" $name $check \
      $count $pin $value $limit $margin]
  } else {
    puts $report [format "%s: max %s on the tree, %d violations, no limit" $name $check $count]
  }
  incr failures $count
}
if {[llength $other_ends]} {
  puts $report "$name: loads that are no SE pin: [join $other_ends {, }]"
}
puts $report ""

# SE PINS BY CLASS
puts $report "$name: slack at the SE pins by class (ps)"
puts $report [format "  %-16s %6s %9s %9s  %s" class pins setup hold "worst setup endpoint / worst hold endpoint"]
set worst_pins {}
foreach class [lsort [dict keys $classes]] {
  lassign [worst [dict get $classes $class]] count setup setup_pin hold hold_pin
  puts $report [format "  %-16s %6d %9s %9s  %s / %s" $class $count [figure $setup] [figure $hold] $setup_pin $hold_pin]
  lappend worst_pins [list $class max $setup_pin] [list $class min $hold_pin]
}
lassign [worst [concat {*}[dict values $classes]]] count se_setup setup_pin se_hold hold_pin
puts $report [format "  %-16s %6d %9.1f %9.1f  %s / %s" all $count $se_setup $se_hold $setup_pin $hold_pin]
puts $report ""

# CAPTURE BY CLASS
# The same endpoints with scan_en held and free; changed counts the pins whose slack moved by
# more than 0.05 ps either way.
set rows {}
set moved {}
dict for {pin_name entry} $capture {
  lassign $entry pin class
  set now [list [slack $pin max] [slack $pin min]]
  set before [dict get $held $pin_name]
  set changed 0
  foreach a $before b $now {
    if {($a eq "") != ($b eq "") || ($a ne "" && abs($a - $b) > 0.05)} {
      set changed 1
    }
  }
  dict lappend rows $class [list $pin_name {*}$now $changed {*}$before]
  if {$changed} {
    lappend moved [format "%s setup %s to %s, hold %s to %s" $pin_name {*}[lmap value [list [lindex $before 0] \
      [lindex $now 0] [lindex $before 1] [lindex $now 1]] { expr {$value eq "" ? "untimed" : [format %.1f $value]} }]]
  }
}
puts $report "$name: slack at D of the flops and ENA of the clock gates on scan_clk (ps)"
puts $report [format "  %-20s %6s %9s %9s %9s %9s %7s %8s  %s" class pins setup hold "held set" "held hld" changed constant \
  "worst setup endpoint / worst hold endpoint"]
set capture_worst {}
foreach class [lsort [dict keys $rows]] {
  set entries [dict get $rows $class]
  lassign [worst [lmap row $entries { lrange $row 0 2 }]] count setup setup_pin hold hold_pin
  lassign [worst [lmap row $entries { list [lindex $row 0] [lindex $row 4] [lindex $row 5] }]] - held_setup - held_hold -
  set changed [tcl::mathop::+ {*}[lmap row $entries { lindex $row 3 }]]
  # A crossing into a synchronizer has a bound for setup and a false path for hold, so only a
  # missing setup check counts as untimed.
  set constants 0
  foreach row $entries {
    if {[lindex $row 1] eq ""} {
      if {[constant [get_pins [lindex $row 0]]] eq "X"} {
        lappend untimed [lindex $row 0]
      } else {
        incr constants
      }
    }
  }
  puts $report [format "  %-20s %6d %9s %9s %9s %9s %7d %8d  %s / %s" $class $count [figure $setup] [figure $hold] \
    [expr {$held_setup eq "" ? "untimed" : [format %.1f $held_setup]}] \
    [expr {$held_hold eq "" ? "untimed" : [format %.1f $held_hold]}] $changed $constants $setup_pin $hold_pin]
  lappend capture_worst [list $class max $setup_pin] [list $class min $hold_pin]
}
foreach line $moved {
  puts $report "$name: moved with scan_en free: $line"
}
puts $report ""

# WORST PATHS
foreach {title list} [list "SE pins" $worst_pins capture $capture_worst] {
  foreach item $list {
    lassign $item class kind pin
    if {$pin eq ""} {
      continue
    }
    puts $report "$name: worst [dict get {max setup min hold} $kind] path, $title, $class"
    with_output_to_variable text {
      report_checks -path_delay $kind -to [get_pins $pin] -fields {fanout cap slew} -digits 1
    }
    puts $report $text
  }
}
close $report

# SUMMARY
puts [format "%s: %d end pins, setup %.1f ps, hold %.1f ps; tree of %d cells, %d to %d stages" $name \
  [dict size $ends] $se_setup $se_hold [dict size $tree_cells] [tcl::mathfunc::min {*}$depths] \
  [tcl::mathfunc::max {*}$depths]]
if {[llength $untimed]} {
  puts "$name: [llength $untimed] endpoints untimed with scan_en free: [lrange $untimed 0 9]"
  exit 1
}
if {$failures} {
  puts "$name: $failures negative slacks or limit violations"
  exit 1
}
