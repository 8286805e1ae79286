lassign $argv report folder

# STITCHER REPORT
# One line a chain: "scan stitch: chain I has N flops, from FIRST to LAST".

set file [open $report]
set lines [split [read $file] \n]
close $file

set lengths {}
set ends {}
foreach line $lines {
  if {![string match "scan stitch: chain *" $line]} {
    continue
  }
  if {![regexp {^scan stitch: chain (\d+) has (\d+) flops, from (\S+) to (\S+)$} $line -> index flops first last]} {
    error "unreadable line in $report: $line"
  }
  if {[dict exists $lengths $index]} {
    error "chain $index appears twice in $report"
  }
  dict set lengths $index $flops

  # The report escapes brackets, and the netlist writes every flat name as an escaped identifier.
  foreach {end name} [list head $first tail $last] {
    lappend ends "assign $end\[$index\] = dut.\\[string map {\\ {}} $name] .QN;"
  }
}
if {[dict size $lengths] == 0} {
  error "no chains in $report"
}

# TESTBENCH INPUTS
set file [open $folder/chains.txt w]
dict for {index flops} $lengths {
  puts $file "$index $flops"
}
close $file

set file [open $folder/chain_ends.svh w]
puts $file [join $ends \n]
close $file
puts "[dict size $lengths] chains from $report"
