# Deliberate fault: a stitched netlist with one scan chain cut (cut) or with two chains crossed
# halfway (cross), which scan-check refuses.
set kind [lindex $argv 0]
set good [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/flow/5_stitched.v"}]
set bad [expr {[llength $argv] > 2 ? [lindex $argv 2] : "build/flow/fault_scan_$kind.v"}]

set file [open $good]
set text [read $file]
close $file

# SCAN FLOPS
# Where each scan flop's SI input sits in the text, and which flop each net feeds. A spare flop's
# output is open, so its QN is left out of the netlist and no chain goes on from it.
set feeds {}
set outputs {}
foreach block [regexp -all -inline -indices {SDFHx\d_ASAP7_75t_\w+\s+[^;]*?;} $text] {
  lassign $block start end
  set cell [string range $text $start $end]
  if {![regexp {^\S+\s+(\S+)} $cell -> name]
      || ![regexp -indices {\.SI\(([^)]*)\)} $cell -> si]} {
    error "unreadable scan flop at offset $start of $good"
  }
  if {![regexp {\.QN\(([^)]*)\)} $cell -> qn]} {
    set qn ""
  }
  set net [string trim [string range $cell {*}$si]]
  dict set feeds $net [list $name [expr {$start + [lindex $si 0]}] [expr {$start + [lindex $si 1]}]]
  dict set outputs $name [string trim $qn]
}
puts "[dict size $outputs] scan flops in $good"

# BUFFERS
# A routed netlist has a port buffer behind each scan input and hold buffers inside the chains,
# so the walk goes on through every buffer.
set buffers {}
foreach {match input output} [regexp -all -inline {BUFx\w+_ASAP7_75t_\w+\s+\S+\s*\(\.A\(([^)]*)\),\s*\.Y\(([^)]*)\)\);} $text] {
  dict set buffers [string trim $input] [string trim $output]
}

# The flop that holds a chain's bit after the given number of shifts.
proc flop_at {chain steps} {
  set net "scan_in\[$chain\]"
  set found {}
  for {set step 0} {$step < $steps} {incr step} {
    while {![dict exists $::feeds $net] && [dict exists $::buffers $net]} {
      set net [dict get $::buffers $net]
    }
    if {![dict exists $::feeds $net]} {
      break
    }
    set found [dict get $::feeds $net]
    set net [dict get $::outputs [lindex $found 0]]
  }
  if {$found eq {}} {
    error "scan_in\[$chain\] feeds no scan flop"
  }
  return $found
}

# EDITS
# Each edit rewrites one SI connection. The later one in the text goes first, so that the
# offsets of the other stay valid.
switch $kind {
  cut {
    lassign [flop_at 5 380] name first last
    set edits [list [list $first $last "1'b0"]]
    puts "wrote $bad with chain 5 cut at $name"
  }
  cross {
    lassign [flop_at 2 380] name_a first_a last_a
    lassign [flop_at 9 380] name_b first_b last_b
    set net_a [string range $text $first_a $last_a]
    set net_b [string range $text $first_b $last_b]
    set edits [list [list $first_a $last_a $net_b] [list $first_b $last_b $net_a]]
    puts "wrote $bad with chains 2 and 9 crossed at $name_a and $name_b"
  }
  default {
    error "fault kind must be cut or cross, not '$kind'"
  }
}
foreach edit [lsort -integer -decreasing -index 0 $edits] {
  set text [string replace $text {*}$edit]
}

set file [open $bad w]
puts -nonewline $file $text
close $file
