# Deliberate fault: a placed DEF with op_valid moved to the south edge, which check-floorplan
# refuses.
set good [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/flow/5_stitched.def"}]
set bad [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/flow/fault_moved.def"}]

set file [open $good]
set text [read $file]
close $file

# The M4 pin on the west edge becomes an M5 pin on the south edge, 20 um in.
set pattern {(- op_valid \+ NET op_valid [^;]*?\+ LAYER) M4 \( -42 -12 \) \( 42 12 \)(\s+\+ FIXED) \( 42 -?\d+ \) N ;}
if {![regsub $pattern $text {\1 M5 ( -12 -42 ) ( 12 42 )\2 ( 20012 42 ) N ;} text]} {
  error "no op_valid pin on the west edge in $good"
}

set file [open $bad w]
puts -nonewline $file $text
close $file
puts "wrote $bad with op_valid on the south edge"
