set corner $::env(CORNER)
set corners [list $corner]
source flow/setup.tcl
set_thread_count 4

# DATABASE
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

# CLOCKS
# Only the clocks are defined, as for the delay file of the switch run with the layout's delays,
# so that both branches of the switch keep their arcs and every figure here can be set beside
# that run's phases. Like that run, SS takes the late delays and FF the early ones.
create_clock -name clk_wl -period 909 [get_ports clk_wl]
create_clock -name clk_cl -period 1302 [get_ports clk_cl]
create_clock -name clk_smp -period 22727 [get_ports clk_smp]
create_clock -name hclk -period 4000 [get_ports hclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [all_clocks]
set late [dict get {slow 1 typical 1 fast 0} $corner]

set merge u_clkctl.u_switch.u_merge.u_cell
set branches {clk_wl A clk_cl B}

# TWO-STAGE MERGE
# Where the gated clocks meet in u_cell and a second stage u_out drives the root, both clocks
# enter u_out on the input that u_cell drives, and the clock path walks back through u_cell to
# each clock's own gate.
set second u_clkctl.u_switch.u_merge.u_out
if {[llength [get_cells -quiet $second]]} {
  set stage_inputs [get_pins -of_objects [get_nets -of_objects [get_pins $merge/Y]] -filter "direction == input"]
  if {[llength $stage_inputs] != 1 || [get_full_name [get_cells -of_objects $stage_inputs]] ne $second} {
    error "clock edges: $merge/Y does not drive one input of $second alone"
  }
  set stage_input [get_property $stage_inputs lib_pin_name]
  set merge $second
  set branches [list clk_wl $stage_input clk_cl $stage_input]
}

# EDGE ARRIVALS
# {rise fall}: when a rising and a falling edge reach the pin, each counted from the source edge
# that causes it, in ps.
proc edges {clock pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set found {}
  foreach line [split $text \n] {
    if {![regexp "^\\($clock (\[v^\])\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> source rise_early rise_late fall_early fall_late]} {
      continue
    }
    set start [expr {$source eq "^" ? 0.0 : $half}]
    foreach edge {rise fall} {
      set value [lindex [list [set ${edge}_early] [set ${edge}_late]] $::late]
      if {[string is double -strict $value]} {
        if {[dict exists $found $edge]} {
          error "clock edges: both edges of $clock cause a $edge at [get_full_name $pin]"
        }
        dict set found $edge [expr {$value - $start}]
      }
    }
  }
  if {[dict size $found] != 2} {
    error "clock edges: no rise and fall of $clock at [get_full_name $pin]"
  }
  list [dict get $found rise] [dict get $found fall]
}

# CLOCK PATH
# From an input pin back to the clock's port, through the one input of each cell that the clock
# reaches. Returns the input and output pins of every cell from the port on.
proc clock_path {clock pin stop} {
  set stages {}
  while 1 {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      set port [get_ports -of_objects $net]
      if {[get_name $port] ne $clock} {
        error "clock edges: [get_full_name $pin] is fed by port [get_name $port], not $clock"
      }
      return [linsert $stages 0 [list "" $port]]
    }
    if {$stop ne "" && [get_full_name $driver] eq $stop} {
      return [linsert $stages 0 [list "" $driver]]
    }
    set cell [get_cells -of_objects $driver]
    set inputs {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {$clock in [lmap found [get_property $input clocks] { get_name $found }]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      error "clock edges: $clock reaches [llength $inputs] inputs of [get_full_name $cell]"
    }
    set stages [linsert $stages 0 [list [lindex $inputs 0] $driver]]
    set pin [lindex $inputs 0]
  }
}

# Whether a cell's arc from the input to the output turns each edge over, as an inverter or a NOR
# does.
proc inverting {input output} {
  set senses [lsort -unique [lmap edge [get_timing_edges -from $input -to $output] { get_property $edge sense }]]
  switch $senses {
    positive_unate { return 0 }
    negative_unate { return 1 }
  }
  error "clock edges: [get_full_name $input] to [get_full_name $output] is $senses"
}

# One row for each cell: the wire into its input and the cell itself, for the edge at its
# output, and a last row for the wire into the end pin where there is one.
proc table {clock stages end} {
  set rows {}
  set previous ""
  foreach stage $stages {
    lassign $stage input output
    set at_output [edges $clock $output]
    if {$input eq ""} {
      set wire {"" ""}
      set delay {"" ""}
      set name [get_full_name $output]
      set master [expr {[get_property $output is_port] ? "port" : [get_property [get_cells -of_objects $output] ref_name]}]
    } else {
      set at_input [edges $clock $input]
      set cell [get_cells -of_objects $input]
      set inverting [inverting $input $output]
      set wire [lmap a $at_input b $previous { expr {$a - $b} }]
      set delay [lmap a $at_output b [expr {$inverting ? [lreverse $at_input] : $at_input}] { expr {$a - $b} }]
      if {$inverting} {
        set wire [lreverse $wire]
      }
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
    }
    set slews [lmap edge {rise fall} { get_property $output slew_[lindex {min max} $::late]_$edge }]
    lappend rows [list $name $master {*}$wire {*}$delay {*}$at_output {*}$slews]
    set previous $at_output
  }
  if {$end ne ""} {
    set at_end [edges $clock $end]
    set slews [lmap edge {rise fall} { get_property $end slew_[lindex {min max} $::late]_$edge }]
    lappend rows [list [get_full_name $end] pin {*}[lmap a $at_end b $previous { expr {$a - $b} }] "" "" {*}$at_end \
      {*}$slews]
  }
  return $rows
}

# The slews are those at the cell's output, or at the end pin.
proc print_table {report rows base} {
  puts $report [format "  %-48s %-20s %7s %7s %7s %7s %8s %8s %7s %7s %7s" cell master "wire r" "wire f" "cell r" \
    "cell f" "total r" "total f" "f - r" "slew r" "slew f"]
  foreach row $rows {
    lassign $row name master wire_rise wire_fall cell_rise cell_fall rise fall slew_rise slew_fall
    set cells [lmap value [list $wire_rise $wire_fall $cell_rise $cell_fall] {
      expr {$value eq "" ? "" : [format %.1f $value]}
    }]
    puts $report [format "  %-48s %-20s %7s %7s %7s %7s %8.1f %8.1f %7.1f %7.1f %7.1f" $name $master {*}$cells \
      [expr {$rise - [lindex $base 0]}] [expr {$fall - [lindex $base 1]}] [expr {$fall - $rise}] $slew_rise $slew_fall]
  }
}

# High and low phase of a clock at a pin, from its edges there.
proc phases {clock at} {
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  lassign $at rise fall
  list [expr {$half + $fall - $rise}] [expr {$half - $fall + $rise}]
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
set named {}
foreach pattern {u_opif.op_ready_q* u_symout.sym_valid_q*} {
  set found [get_pins -quiet $pattern/CLK]
  if {[llength $found] != 1 || ![dict exists $port_registers [get_full_name $found]]} {
    error "clock edges: no port register $pattern"
  }
  lappend named $found
}

# REPORT
set report [open $::env(REPORT) w]
set name "clock edges at $corner"
set output_pin [get_pins $merge/Y]
puts $report "$name on $database, wires from $wires, [lindex {early late} $late] delays, clocks only"
puts $report ""

foreach {clock input} $branches {
  set stages [clock_path $clock [get_pins $merge/$input] ""]
  lappend stages [list [get_pins $merge/$input] $output_pin]
  puts $report "$name: $clock from its pin to the merge gate output (ps)"
  print_table $report [table $clock $stages ""] {0.0 0.0}
  set at_merge [edges $clock $output_pin]
  lassign [phases $clock $at_merge] high low
  puts $report [format "%s: %s at the merge gate output, rise %.1f ps, fall %.1f ps, high %.1f ps, low %.1f ps" \
    $name $clock {*}$at_merge $high $low]
  puts $report ""
  dict set merge_edges $clock $at_merge
}

# EVERY PORT REGISTER
set lines {}
set lows {}
dict for {label pin} $port_registers {
  set cells {}
  foreach {clock input} $branches {
    set at [edges $clock $pin]
    set low [lindex [phases $clock $at] 1]
    lappend cells {*}$at $low
    dict lappend lows $clock [list $low $label]
  }
  lappend lines [format "  %-48s %8.1f %8.1f %7.1f %8.1f %8.1f %7.1f" $label {*}$cells]
}

# TREE
# From the merge gate output to the two watched port registers and to the port register with
# the shortest clk_wl low phase, counted from the merge output.
set lowest [dict get $port_registers [lindex [lsort -real -index 0 [dict get $lows clk_wl]] 0 1]]
if {[get_full_name $lowest] ni [lmap pin $named { get_full_name $pin }]} {
  lappend named $lowest
}
foreach pin $named {
  set clock [lindex $branches 0]
  set rows [table $clock [clock_path $clock $pin [get_full_name $output_pin]] $pin]
  puts $report "$name: from the merge gate output to [get_full_name $pin] (ps)"
  print_table $report $rows [dict get $merge_edges $clock]
  foreach {clock input} $branches {
    set at [edges $clock $pin]
    lassign [phases $clock $at] high low
    puts $report [format "%s: %s at %s, rise %.1f ps, fall %.1f ps, high %.1f ps, low %.1f ps" $name $clock \
      [get_full_name $pin] {*}$at $high $low]
  }
  puts $report ""
}

puts $report "$name: edges at every port register (ps)"
puts $report [format "  %-48s %8s %8s %7s %8s %8s %7s" register "wl r" "wl f" "wl low" "cl r" "cl f" "cl low"]
puts $report [join $lines \n]
puts $report ""
foreach {clock input} $branches {
  set sorted [lsort -real -index 0 [dict get $lows $clock]]
  set merge_low [lindex [phases $clock [dict get $merge_edges $clock]] 1]
  set summary [format "%s: %s low phase %.1f ps at the merge gate, %.1f to %.1f ps at %d port registers (lowest %s)" \
    $name $clock $merge_low [lindex $sorted 0 0] [lindex $sorted end 0] [llength $sorted] [lindex $sorted 0 1]]
  puts $report $summary
  puts $summary
}

# FINE FIGURES
# The edge match is judged to 0.01 ps, against the source's exact half period rather than the
# rounded periods of the clocks above.
set exact_half [dict create clk_wl [expr {1e6 / 1100 / 2.0}] clk_cl [expr {1e6 / 768 / 2.0}]]
puts $report ""
foreach {clock input} $branches {
  set half [dict get $exact_half $clock]
  lassign [dict get $merge_edges $clock] rise fall
  set lowest [lindex [lsort -real -index 0 [dict get $lows $clock]] 0]
  set lowest_exact [expr {[lindex $lowest 0] - [get_property [get_clocks $clock] period] / 2.0 + $half}]
  set fine [format "%s: %s at 0.01 ps, merge gate output rise %.2f ps, fall %.2f ps, f - r %.2f ps, high %.2f ps,\
    low %.2f ps of %.3f ps, lowest port register low %.2f ps" $name $clock $rise $fall [expr {$fall - $rise}] \
    [expr {$half + $fall - $rise}] [expr {$half - $fall + $rise}] $half $lowest_exact]
  puts $report $fine
  puts $fine
}
close $report
