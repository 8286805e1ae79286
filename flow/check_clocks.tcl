set platform $::env(PLATFORM_DIR)
set database $::env(CHECK_DB)
set corner $::env(CORNER)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]

# TARGETS
set insertion_limit 350.0
set pin_to_root_limit 70.0
set tree_limit 250.0
set skew_limit 80.0
set mode_match_limit 25.0
set modes {wlan cellular}
set sources {wlan clk_wl cellular clk_cl}
set root_pin u_clkctl.u_switch.u_merge.u_cell/Y
if {[info exists ::env(CLOCK_MERGE)] && [string match *u_out* $::env(CLOCK_MERGE)]} {
  set root_pin u_clkctl.u_switch.u_merge.u_out/Y
}

set failures {}
proc miss {text} {
  lappend ::failures $text
}

# LIBRARIES
# One corner a session. The memories have typical views only, which stand for every corner.
if {$corner ni {SS TT FF}} {
  error "clock check: corner '$corner' is not SS, TT or FF"
}
set libraries {}
foreach flavor {RVT LVT SLVT} {
  foreach group {SEQ AO INVBUF OA SIMPLE} {
    # FF has a second, later SIMPLE RVT file: take the first date, which the platform lists.
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib*]]
    if {![llength $files]} {
      error "clock check: no $group $flavor library at $corner"
    }
    lappend libraries [lindex $files 0]
  }
}
lappend libraries $platform/lib/NLDM/fakeram7_256x32.lib $platform/lib/NLDM/fakeregfile_64x64.lib
foreach library $libraries {
  read_liberty $library
}
read_db $database

# MODES
# Each mode with its own constraints and case analysis, as sign-off reads them, and every clock
# propagated through the cells and wires that the database holds.
foreach mode $modes {
  read_sdc -mode $mode constraints/$mode.sdc
  define_scene $mode -mode $mode -liberty $libraries
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# The tree is routed on M5 and M6, so before routing its wires are estimated there. A routed
# database is extracted.
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M6
if {$parasitics eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -$parasitics
}

# SINKS
# Every register and memory clock pin that the merge gate of the clock switch reaches.
set root [get_pins $root_pin]
if {[llength $root] != 1} {
  error "clock check: no clock root $root_pin"
}
set sinks {}
foreach pin [get_fanout -from $root -endpoints_only] {
  if {![get_property $pin is_register_clock]} {
    miss "clk_core reaches [get_full_name $pin], which is no register clock pin"
    continue
  }
  lappend sinks $pin
}
if {![llength $sinks]} {
  error "clock check: clk_core reaches no register"
}

# PORT REGISTERS
# Registers that the operation and symbol ports feed or are fed by.
set port_registers {}
set inputs [get_fanout -from [get_ports {op_valid op_data[*] sym_ready}] -endpoints_only -trace_arcs all]
set outputs [get_fanin -to [get_ports {op_ready sym_valid sym_data[*]}] -startpoints_only -trace_arcs all]
foreach pin [concat $inputs $outputs] {
  if {[get_property $pin is_port]} {
    continue
  }
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
    dict set port_registers [get_full_name $clock_pin] $clock_pin
  }
}
if {![dict size $port_registers]} {
  error "clock check: no registers on the operation and symbol ports"
}

# LATENCY
# The late arrival of the source's rising edge, of either sense at the pin, in ps.
proc latency {scene clock pin} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  foreach line [split $text \n] {
    if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
      foreach value [list $rise_late $fall_late] {
        if {[string is double -strict $value]} {
          return $value
        }
      }
    }
  }
  error "clock check: no $clock arrival at [get_full_name $pin] in $scene"
}

# Insertion is judged with the constraints' 5% late derate, which its budget includes. The
# split, the skew and the mode match are judged without it, as the budget gives them.
set arrivals {}
foreach mode $modes {
  set_mode $mode
  set clock [dict get $sources $mode]
  set insertion 0.0
  foreach pin $sinks {
    set insertion [expr {max($insertion, [latency $mode $clock $pin])}]
  }
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set root_latency [latency $mode $clock $root]
  set times {}
  foreach pin $sinks {
    dict set times [get_full_name $pin] [latency $mode $clock $pin]
  }
  dict set arrivals $mode $times
  set values [lsort -real [dict values $times]]
  set earliest [lindex $values 0]
  set latest [lindex $values end]
  dict set results $mode [list $root_latency [expr {$latest - $root_latency}] $insertion [expr {$latest - $earliest}]]
}

# MODE MATCH
set worst_match 0.0
set worst_register ""
set mismatched 0
dict for {name pin} $port_registers {
  if {![dict exists $arrivals wlan $name] || ![dict exists $arrivals cellular $name]} {
    miss "port register $name is no clk_core sink"
    continue
  }
  set difference [expr {[dict get $arrivals wlan $name] - [dict get $arrivals cellular $name]}]
  if {abs($difference) > abs($worst_match)} {
    set worst_match $difference
    set worst_register $name
  }
  if {abs($difference) > $mode_match_limit} {
    incr mismatched
  }
}
if {$mismatched} {
  miss [format "%d port registers see wlan and cellular latencies more than %.0f ps apart" \
    $mismatched $mode_match_limit]
}

# REPORT
puts [format "clock check at %s on %s, parasitics from %s: %d clk_core sinks, %d port registers" \
  $corner $database $parasitics [llength $sinks] [dict size $port_registers]]
puts [format "%-9s %12s %9s %10s %6s" mode "pin to root" tree insertion skew]
puts [format "%-9s %12.0f %9.0f %10.0f %6.0f" limit $pin_to_root_limit $tree_limit $insertion_limit $skew_limit]
foreach mode $modes {
  lassign [dict get $results $mode] pin_to_root tree insertion skew
  puts [format "%-9s %12.1f %9.1f %10.1f %6.1f" $mode $pin_to_root $tree $insertion $skew]
  if {$pin_to_root > $pin_to_root_limit} {
    miss [format "%s: %.1f ps from the pin to the root" $mode $pin_to_root]
  }
  if {$tree > $tree_limit} {
    miss [format "%s: %.1f ps from the root to the latest sink" $mode $tree]
  }
  if {$insertion > $insertion_limit} {
    miss [format "%s: insertion delay %.1f ps" $mode $insertion]
  }
  if {$skew > $skew_limit} {
    miss [format "%s: skew %.1f ps" $mode $skew]
  }
}
puts [format "mode match: worst %.1f ps (limit %.0f) at %s" $worst_match $mode_match_limit $worst_register]

# The neighbours time the core ports against this mean latency, without derates. A configuration
# that must keep another's published latency gives it by corner (PORT_LATENCY).
set published {}
if {[info exists ::env(PORT_LATENCY)] && $::env(PORT_LATENCY) ne ""} {
  set published $::env(PORT_LATENCY)
  if {![dict exists $published $corner]} {
    error "clock check: PORT_LATENCY gives no latency at $corner"
  }
}
set latency_limit 10.0
foreach mode $modes {
  set total 0.0
  set count 0
  dict for {name pin} $port_registers {
    if {[dict exists $arrivals $mode $name]} {
      set total [expr {$total + [dict get $arrivals $mode $name]}]
      incr count
    }
  }
  if {!$count} {
    miss "$mode: no port register has a latency"
    continue
  }
  set mean [expr {$total / $count}]
  if {![dict exists $published $corner]} {
    puts [format "port registers, %s: mean latency %.1f ps over %d" $mode $mean $count]
    continue
  }
  set target [dict get $published $corner]
  puts [format "port registers, %s: mean latency %.1f ps over %d, %+.1f ps from the published %.1f ps (limit %.0f)" \
    $mode $mean $count [expr {$mean - $target}] $target $latency_limit]
  if {abs($mean - $target) > $latency_limit} {
    miss [format "%s: mean port-register latency %.1f ps, %.1f ps from the published %.1f ps" \
      $mode $mean [expr {abs($mean - $target)}] $target]
  }
}

foreach failure $failures {
  puts "MISS: $failure"
}
if {[llength $failures]} {
  puts "clock check at $corner: fail"
  exit 1
}
puts "clock check at $corner: pass"
