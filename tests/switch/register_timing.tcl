set mode $::env(MODE)
set corner $::env(CORNER)
set corners [list $corner]
source flow/setup.tcl
set_thread_count 4

# FINAL DATABASE
# Wires come from the extracted parasitics, or, with DELAYS set, from the SDF file that the
# switch run with delays reads, so that a fault planted in that file is timed here too.
read_db $::env(DATABASE)
if {[info exists ::env(DELAYS)] && $::env(DELAYS) ne ""} {
  read_sdf $::env(DELAYS)
  set source [file tail $::env(DELAYS)]
} else {
  read_spef $::env(SPEF)
  set source [file tail $::env(SPEF)]
}
# The port budgets count from the mean arrival of the tree, which the constraints measure only
# once the tree is marked built.
set ::clock_tree_built 1
read_checked_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# WATCHED REGISTERS
# The switch's flops and clock gates, and the registers of op_ready and sym_valid. Every input
# pin that is not a clock pin is reported: data, scan data, scan enable and gate enables.
set watched {}
foreach pattern {u_clkctl.u_switch.* u_opif.op_ready_q* u_symout.sym_valid_q*} {
  foreach cell [get_cells $pattern] {
    set master [get_property $cell ref_name]
    if {[regexp {^(DFF|SDF|ICG)} $master]} {
      lappend watched $cell
    }
  }
}
if {[llength $watched] < 3} {
  error "registers: only [llength $watched] watched registers found"
}

proc constant {pin} {
  with_output_to_variable text { report_constant $pin }
  lassign [string trim $text] label value
  expr {$value in {0 1}}
}

# Worst slack of one check, or why there is none. A line of another shape stops the script.
set plain_lines {^(|-+|No paths found\.|Required Actual|Endpoint\s+Delay\s+Delay\s+Slack|(max|min)_delay/(setup|hold) group .+|\[(INFO|WARNING) [A-Z]+-[0-9]+\] .*)$}
proc slack {kind pin} {
  with_output_to_variable text {
    report_checks -path_delay $kind -to $pin -format end -digits 1
  }
  set worst ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^\S+ \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> value]} {
      if {$worst eq "" || $value < $worst} {
        set worst $value
      }
    } elseif {![regexp $::plain_lines $line]} {
      error "registers: unparsed report line '$line'"
    }
  }
  if {$worst ne ""} {
    return $worst
  }
  if {[constant $pin]} {
    return constant
  }
  return untimed
}

# REPORT
set report [open $::env(REPORT) w]
puts $report [join {mode corner wires instance cell pin setup hold} \t]
set count 0
foreach cell $watched {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property [get_property $pin liberty_port] is_clock]} {
      continue
    }
    set name [get_full_name $pin]
    puts $report [join [list $mode $corner $source [get_full_name $cell] [get_property $cell ref_name] \
      [lindex [split $name /] end] [slack max $pin] [slack min $pin]] \t]
    incr count
  }
}
close $report
puts "registers: $count pins of [llength $watched] registers timed in $mode at $corner on $source"
