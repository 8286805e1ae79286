# Deliberate fault: an SDF file in which the enable of the switch's WLAN clock gate arrives
# 4 ns late, so that the WLAN branch opens and shuts late and overlaps the cellular one, which
# switch-delays refuses.
lassign $argv good bad

set file [open $good]
set text [read $file]
close $file

set pattern {(\(INTERCONNECT \S+ u_clkctl\\\.u_switch\\\.u_gate_wl\\\.u_cell\.ENA) \([^)]*\) \([^)]*\)\)}
set count [regsub -all $pattern $text {\1 (4000.00::4000.00) (4000.00::4000.00))} text]
if {$count != 1} {
  error "$count wires into the WLAN gate's enable in $good, expected 1"
}

file mkdir [file dirname $bad]
set file [open $bad w]
puts -nonewline $file $text
close $file
puts "fault: $bad delays the WLAN gate's enable by 4 ns"
