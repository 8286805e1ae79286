# Deliberate fault: a placed DEF with vector bank 0 turned to S, which check-floorplan refuses.
set good [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/flow/5_stitched.def"}]
set bad [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/flow/fault_turned.def"}]

set file [open $good]
set text [read $file]
close $file

set pattern {(- u_vmem\.u_bank\\\[0\\\]\.u_ram fakeram7_256x32 \+ FIXED \( -?\d+ -?\d+ \)) F?N ;}
if {![regsub $pattern $text {\1 S ;} text]} {
  error "no placed bank 0 in $good"
}

set file [open $bad w]
puts -nonewline $file $text
close $file
puts "wrote $bad with u_vmem.u_bank\[0\].u_ram turned to S"
