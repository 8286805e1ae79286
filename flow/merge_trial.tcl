set corner $::env(CORNER)
set corners [list $corner]
source flow/setup.tcl
set_thread_count 4

# DATABASE
# The released layout is changed in memory only and never written back.
set database $::env(DATABASE)
read_db $database
wire_values
routing_layers
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# CLOCKS
# Only the clocks, as for the clock-edge report, but at the synthesizers' exact periods so that
# the phases stand against the exact half periods. SS and TT take the late delays and FF the early
# ones, as the switch runs read them. The latency is the late rising arrival at every corner, as
# the clock check counts it.
create_clock -name clk_wl -period [expr {1e6 / 1100.0}] [get_ports clk_wl]
create_clock -name clk_cl -period [expr {1e6 / 768.0}] [get_ports clk_cl]
create_clock -name clk_smp -period 22727 [get_ports clk_smp]
create_clock -name hclk -period 4000 [get_ports hclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [all_clocks]
set late [dict get {slow 1 typical 1 fast 0} $corner]
set clocks {clk_wl clk_cl}

# EDGE ARRIVALS
# {rise fall} at a pin, early and late, each counted from the source edge that causes it, in ps.
proc arrivals {clock pin} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set found {}
  foreach line [split $text \n] {
    if {![regexp "^\\($clock (\[v^\])\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> source rise_early rise_late fall_early fall_late]} {
      continue
    }
    set start [expr {$source eq "^" ? 0.0 : $half}]
    foreach side {early late} {
      foreach edge {rise fall} {
        set value [set ${edge}_$side]
        if {[string is double -strict $value]} {
          if {[dict exists $found $side $edge]} {
            error "merge trial: both edges of $clock cause a $edge at [get_full_name $pin]"
          }
          dict set found $side $edge [expr {$value - $start}]
        }
      }
    }
  }
  foreach side {early late} {
    if {![dict exists $found $side rise] || ![dict exists $found $side fall]} {
      error "merge trial: no $side rise and fall of $clock at [get_full_name $pin]"
    }
  }
  return $found
}

proc edges {clock pin} {
  set found [arrivals $clock $pin]
  set side [lindex {early late} $::late]
  list [dict get $found $side rise] [dict get $found $side fall]
}

proc low_phase {clock at} {
  lassign $at rise fall
  expr {[get_property [get_clocks $clock] period] / 2.0 - $fall + $rise}
}

# PORT REGISTERS
# Registers that the operation and symbol ports feed or are fed by, as the clock check finds them.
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
if {[dict size $port_registers] != 167} {
  error "merge trial: [dict size $port_registers] port registers, not 167"
}

# Mean rise and fall, mean late rising arrival, and the lowest low phase with its register.
proc port_figures {clock} {
  set rise 0.0
  set fall 0.0
  set latency 0.0
  set lowest {}
  dict for {name pin} $::port_registers {
    set found [arrivals $clock $pin]
    set side [lindex {early late} $::late]
    set at [list [dict get $found $side rise] [dict get $found $side fall]]
    set rise [expr {$rise + [lindex $at 0]}]
    set fall [expr {$fall + [lindex $at 1]}]
    set latency [expr {$latency + [dict get $found late rise]}]
    set low [low_phase $clock $at]
    if {![llength $lowest] || $low < [lindex $lowest 0]} {
      set lowest [list $low $name]
    }
  }
  set count [dict size $::port_registers]
  list [expr {$rise / $count}] [expr {$fall / $count}] [expr {$latency / $count}] {*}$lowest
}

proc print_row {report clock point at} {
  lassign $at rise fall
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  puts $report [format "  %-7s %-22s %9.2f %9.2f %8.2f %9.2f %9.2f" $clock $point $rise $fall \
    [expr {$fall - $rise}] [expr {$half + $fall - $rise}] [expr {$half - $fall + $rise}]]
}

proc print_header {report} {
  puts $report [format "  %-7s %-22s %9s %9s %8s %9s %9s" clock point rise fall "f - r" high low]
}

set report [open $::env(REPORT) w]
set name "merge trial at $corner"
puts $report "$name on $database, extracted wires, [lindex {early late} $late] delays, clocks only"
puts $report ""

# RELEASED MERGE
set merge u_clkctl.u_switch.u_merge
set root_net [get_nets -of_objects [get_pins $merge.u_cell/Y]]
set root_buffer [get_cells -of_objects [get_pins -of_objects $root_net -filter "direction == input"]]
if {[llength $root_buffer] != 1} {
  error "merge trial: the merge output drives [llength $root_buffer] cells, not the root buffer alone"
}
set root_buffer [get_full_name $root_buffer]
puts $report "$name: released merge [get_property [get_cells $merge.u_cell] ref_name], root\
  [get_property [get_cells $root_buffer] ref_name]"
print_header $report
set released {}
foreach clock $clocks {
  print_row $report $clock "merge output" [edges $clock [get_pins $merge.u_cell/Y]]
  lassign [port_figures $clock] rise fall latency low register
  print_row $report $clock "port registers, mean" [list $rise $fall]
  puts $report [format "  %-7s mean latency %.2f ps, lowest low phase %.2f ps (%s)" $clock $latency $low $register]
  dict set released $clock $latency
}
puts $report ""

# TWO-STAGE MERGE
# u_first takes the three gated clocks on the pins of the released gate and u_cell keeps the root
# net, so the root net keeps its extracted wire. The gated clock nets and the new nets are
# estimated from the placement, and set_load gives the inter-stage net its wire capacitance.
set block [ord::get_db_block]
set second_inst [$block findInst $merge.u_cell]
unset_dont_touch [get_cells [list $merge.u_cell $root_buffer]]
set inputs {}
foreach input {A B C} {
  set net [get_nets -of_objects [get_pins $merge.u_cell/$input]]
  unset_dont_touch $net
  dict set inputs $input [get_full_name $net]
}
make_instance $merge.u_first NOR3x1_ASAP7_75t_SL
make_instance $merge.u_low TIELOx1_ASAP7_75t_R
set first_inst [$block findInst $merge.u_first]
$first_inst setOrient [$second_inst getOrient]
$first_inst setPlacementStatus PLACED
dict for {input net} $inputs {
  disconnect_pin $net $merge.u_cell/$input
  connect_pin $net $merge.u_first/$input
}
set stage_net $merge.merged_n
make_net $stage_net
connect_pin $stage_net $merge.u_first/Y
make_net $merge.low
connect_pin $merge.low $merge.u_low/L

# TRIALS
# Every combination of the listed masters, pins, roots and loads (fF). u_first abuts u_cell on the
# side of the clock gates, in the same row, and the tie cell sits on u_cell.
set first_masters $::env(MERGE_FIRST)
set second_masters $::env(MERGE_SECOND)
set stage_pins [expr {[info exists ::env(MERGE_PIN)] ? $::env(MERGE_PIN) : "A"}]
set root_masters [expr {[info exists ::env(MERGE_ROOT)] ? $::env(MERGE_ROOT) : [get_property [get_cells $root_buffer] ref_name]}]
set loads [expr {[info exists ::env(MERGE_LOAD)] ? $::env(MERGE_LOAD) : 0.0}]

# A wide search can leave out the port registers (MERGE_PORTS=0), which take most of a trial.
set with_ports [expr {[info exists ::env(MERGE_PORTS)] ? $::env(MERGE_PORTS) : 1}]
lassign [$second_inst getLocation] second_x second_y
[$block findInst $merge.u_low] setLocation $second_x $second_y
[$block findInst $merge.u_low] setPlacementStatus PLACED

set second_nets {}
set trial 0
set start [clock milliseconds]
foreach root $root_masters {
  replace_cell $root_buffer $root
  foreach first $first_masters {
    replace_cell $merge.u_first $first
    foreach second $second_masters {
      replace_cell $merge.u_cell $second
      $first_inst setLocation [expr {$second_x + [[$second_inst getMaster] getWidth]}] $second_y
      foreach stage_pin $stage_pins {
        foreach input {A B C} {
          if {[dict exists $second_nets $input]} {
            disconnect_pin [dict get $second_nets $input] $merge.u_cell/$input
          }
          dict set second_nets $input [expr {$input eq $stage_pin ? $stage_net : "$merge.low"}]
          connect_pin [dict get $second_nets $input] $merge.u_cell/$input
        }
        foreach load $loads {
          set_load $load [get_nets $stage_net]
          incr trial
          puts $report [format "%s: trial %d, %s then %s on %s, root %s, inter-stage wire %.2f fF" \
            $name $trial $first $second $stage_pin $root $load]
          print_header $report
          set summary {}
          foreach clock $clocks {
            print_row $report $clock "first stage output" [edges $clock [get_pins $merge.u_first/Y]]
            set at_merge [edges $clock [get_pins $merge.u_cell/Y]]
            print_row $report $clock "merge output" $at_merge
            lassign $at_merge merge_rise merge_fall
            lappend summary [format "%s f-r %.2f low %.2f" $clock [expr {$merge_fall - $merge_rise}] \
              [low_phase $clock $at_merge]]
            if {!$with_ports} {
              continue
            }
            lassign [port_figures $clock] rise fall latency low register
            print_row $report $clock "port registers, mean" [list $rise $fall]
            set change [expr {$latency - [dict get $released $clock]}]
            puts $report [format "  %-7s mean latency %.2f ps (%+.2f ps), lowest low phase %.2f ps (%s)" \
              $clock $latency $change $low $register]
            lappend summary [format "port low %.2f latency %+.2f" $low $change]
          }
          puts $report ""
          puts [format "%s: %d %s %s %s %s %.2f: %s" $name $trial $first $second $stage_pin $root $load \
            [join $summary ", "]]
        }
      }
    }
  }
}
puts [format "%s: %d trials in %.1f s" $name $trial [expr {([clock milliseconds] - $start) / 1000.0}]]
close $report
