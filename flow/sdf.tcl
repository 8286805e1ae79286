set corners [list $::env(CORNER)]
source flow/setup.tcl
set_thread_count 4

# DELAYS OF THE FINAL LAYOUT
# One corner a session, on the extracted parasitics of the hand-off views.
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# CLOCKS
# The clocks are defined and propagated so that the tree takes its real slews. No mode
# constraints are read: their case analysis on the switch would drop the arcs of the branch
# that is off, and the simulation needs both branches.
create_clock -name clk_wl -period 909 [get_ports clk_wl]
create_clock -name clk_cl -period 1302 [get_ports clk_cl]
create_clock -name clk_smp -period 22727 [get_ports clk_smp]
create_clock -name hclk -period 4000 [get_ports hclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [all_clocks]

# SDF
# Two decimals of a picosecond, or SDF_DIGITS for a run on a grid finer than 1 ps.
set sdf $::env(SDF_FILE)
set digits 2
if {[info exists ::env(SDF_DIGITS)]} {
  set digits $::env(SDF_DIGITS)
}
write_sdf -divider . -digits $digits -no_timestamp -compute_unused_arcs $sdf

# SWITCH CELLS IN THE FILE
# A two-stage merge also has its second gate checked.
set file [open $sdf]
set text [read $file]
close $file
set cells {u_gate_wl u_gate_wl.u_cell u_gate_cl u_gate_cl.u_cell u_merge u_merge.u_cell}
if {[string first {(INSTANCE u_clkctl\.u_switch\.u_merge\.u_out)} $text] >= 0} {
  lappend cells u_merge.u_out u_merge.u_out
}
foreach {cell instance} $cells {
  set name [string map {. \\.} u_clkctl.u_switch.$instance]
  set start [string first "(INSTANCE $name)" $text]
  set end [string first "(CELL" $text [expr {$start + 1}]]
  set paths [regexp -all {IOPATH} [string range $text $start $end]]
  puts "sdf $cell: $paths IOPATH"
  if {$start < 0 || $paths == 0} {
    error "sdf: no IOPATH for $cell"
  }
}
set wires [regexp -all {INTERCONNECT} $text]
puts "sdf: [regexp -all {IOPATH} $text] IOPATH, $wires INTERCONNECT"
if {$wires == 0} {
  error "sdf: no INTERCONNECT"
}
