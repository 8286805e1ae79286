set corners {slow}
source flow/setup.tcl
set_thread_count 4

# A REVISION BY METAL ALONE
# Each revision bit of HWCFG comes from a tie-high and a tie-low cell side by side, and its wire
# picks one. This stage sets another revision on the ECO's final database by wires alone: for
# each bit that changes, the bit's net leaves one tie cell's output for the other's, and only
# those nets are routed again. It writes into a folder of its own and stops unless every cell
# stays as it was and no other net's wires change, so that the change of the specification's
# HWCFG paragraph is shown to be a metal change.
set revision $::env(METAL_REVISION)
set out $::env(METAL_OUT)
if {![string is integer -strict $revision] || $revision < 0 || $revision > 15} {
  error "metal: revision $revision is not a 4-bit value"
}
read_db $build/11_final.odb
wire_values
routing_layers
set block [ord::get_db_block]
set prefix u_ahb.u_regs.eco1_

proc wire_words {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set words {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend words [$wire getOpcode $index] [$wire getData $index]
  }
  return $words
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

# START STATE
# Every cell, fill and taps too, and every net's pins and wires
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
set start_pins {}
set start_wires {}
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
  dict set start_wires [$net getName] [wire_words $net]
}
detailed_route -check_only -output_drc $out/start.drc.rpt
set start_violations [detailed_route_num_drvs]

# THE CHANGE
# The bit's net reads the revision that the wires give now; a net on neither tie cell, or on
# both, stops the stage.
global_route -start_incremental
set before 0
set changed {}
for {set index 0} {$index < 4} {incr index} {
  set net [$block findNet ${prefix}revision_$index]
  set high [$block findInst "u_ahb.u_regs.g_revision\\\[$index\\\].u_bit.u_high.u_cell"]
  set low [$block findInst "u_ahb.u_regs.g_revision\\\[$index\\\].u_bit.u_low.u_cell"]
  if {$net eq "NULL" || $high eq "NULL" || $low eq "NULL"} {
    error "metal: revision bit $index has no net or no tie pair"
  }
  set high_pin [$high findITerm H]
  set low_pin [$low findITerm L]
  set on_high [expr {[$high_pin getNet] ne "NULL" && [[$high_pin getNet] getName] eq [$net getName]}]
  set on_low [expr {[$low_pin getNet] ne "NULL" && [[$low_pin getNet] getName] eq [$net getName]}]
  if {$on_high == $on_low} {
    error "metal: revision bit $index is on [expr {$on_high ? {both tie cells} : {neither tie cell}}]"
  }
  set before [expr {$before | ($on_high << $index)}]
  set want [expr {($revision >> $index) & 1}]
  if {$want != $on_high} {
    if {$want} {
      $low_pin disconnect
      $high_pin connect $net
    } else {
      $high_pin disconnect
      $low_pin connect $net
    }
    lappend changed [$net getName]
  }
}
if {![llength $changed]} {
  error "metal: the database gives revision $before already"
}
global_route -end_incremental
detailed_route -output_drc $out/route.drc.rpt
set violations [detailed_route_num_drvs]
set faults [check_wiring]

# REPORT
# Every figure compares the database with the start state.
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr added
  }
}
set removed 0
set moved 0
set resized 0
dict for {name entry} $start_cells {
  lassign $entry master location orient status
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient
      || [$inst getPlacementStatus] ne $status} {
    incr moved
  }
}
set touched {}
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $start_wires $name]} {
    error "metal: net $name is new"
  }
  if {[net_pins $net] ne [dict get $start_pins $name]} {
    lappend touched $name
  }
  if {[wire_words $net] ne [dict get $start_wires $name]} {
    lappend rerouted $name
  }
}
set others [lmap name $rerouted {
  if {$name in $changed} continue
  set name
}]
proc markers {file} {
  set source [open $file]
  set text [read $source]
  close $source
  lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end
}
set start_markers [markers $out/start.drc.rpt]
set new_markers [lmap marker [markers $out/route.drc.rpt] {
  if {$marker in $start_markers} continue
  set marker
}]

set lines [list \
  "metal: revision $before to $revision, nets moved to the other tie cell: [lsort $changed]" \
  "metal: cells added $added, removed $removed, moved $moved, resized $resized (fill and taps counted)" \
  "metal: nets that gained or lost a pin [llength $touched], nets rerouted [llength $rerouted], of them outside the change [llength $others]" \
  "metal: router violations $violations, of which [llength $new_markers] not in the start database ($start_violations there, same check); wiring faults $faults"]
set report [open $out/metal.rpt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
if {$added + $removed + $moved + $resized + [llength $others] + [llength $new_markers] + $faults > 0
    || [lsort $touched] ne [lsort $changed]} {
  error "metal: the change reaches beyond the revision nets, see $out/metal.rpt"
}

write_db $out/metal.odb
write_def $out/metal.def

# NETLIST FOR THE EQUIVALENCE CHECK
# Without fill and taps, and without the scan outputs, which the RTL ties low.
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells {FILLER* TAPCELL*} $out/metal.functional.v
