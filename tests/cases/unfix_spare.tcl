# Deliberate fault: a placed DEF with one spare gate of the first group no longer fixed, which
# check-floorplan refuses where the configuration has spare cells.
set good [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/flow/5_stitched.def"}]
set bad [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/flow/fault_unfixed.def"}]

set file [open $good]
set text [read $file]
close $file

set pattern {(- spare_00\.nand_0 NAND2x1_ASAP7_75t_(?:R|L|SL) \+) FIXED}
if {![regsub $pattern $text {\1 PLACED} text]} {
  error "no fixed spare_00.nand_0 in $good"
}

set file [open $bad w]
puts -nonewline $file $text
close $file
puts "wrote $bad with spare_00.nand_0 placed, not fixed"
