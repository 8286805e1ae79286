set good [lindex $argv 0]
set bad [lindex $argv 1]
set prefix [expr {[llength $argv] > 2 ? [lindex $argv 2] : {u_mf.g_corr[0].u_dwell_square.}}]

set file [open $good]
set text [read $file]
close $file

# FIRST AND2 UNDER THE PREFIX
# The kit has no OR2x1, so only the x2 size is taken.
set start 0
set found {}
while {[regexp -indices -start $start {AND2x2_ASAP7_75t_[A-Z]+ \\(\S+)} $text match name]} {
  set instance [string range $text {*}$name]
  if {[string first $prefix $instance] == 0} {
    set found [lindex $match 0]
    break
  }
  set start [lindex $match 1]
}
if {$found eq {}} {
  error "no AND2x2 under $prefix in $good"
}

set text [string replace $text $found [expr {$found + 5}] OR2x2]
set file [open $bad w]
puts -nonewline $file $text
close $file
puts "wrote $bad with $instance turned from AND2x2 into OR2x2"
