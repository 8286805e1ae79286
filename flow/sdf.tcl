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
set sdf $::env(SDF_FILE)
write_sdf -divider . -digits 2 -no_timestamp -compute_unused_arcs $sdf

# SWITCH CELLS IN THE FILE
set file [open $sdf]
set text [read $file]
close $file
foreach cell {u_gate_wl u_gate_cl u_merge} {
  set name [string map {. \\.} u_clkctl.u_switch.$cell.u_cell]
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
