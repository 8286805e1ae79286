set corners {slow fast}
source flow/setup.tcl
# The change is small, so four threads are enough and leave the machine to other builds.
set_thread_count 4

read_db $::env(BASE_BUILD)/11_final.odb
wire_values
routing_layers
set block [ord::get_db_block]
set prefix u_ahb.u_regs.eco1_

# START STATE
# Cells, net pins and wires as read, for the report at the end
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

proc is_fill {master} {
  string match FILLER* $master
}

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

# Router markers of the start database
detailed_route -check_only -output_drc $build/eco_start.drc.rpt
set start_violations [detailed_route_num_drvs]

# Start cells are locked while the new ones are placed, and get their own status back before
# the database is written.
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}

# Nets touched from here on are routed when the session ends
global_route -start_incremental

# NEW CELLS
# A new cell and a new net never share a name: the Verilog written from the layout gives both
# one name space, and the netlist would not read.
proc add_cell {name master pins} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: a net is named $name already"
  }
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot make $name of $master"
  }
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc add_net {name} {
  if {[$::block findInst $name] ne "NULL"} {
    error "eco: a cell is named $name already"
  }
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: cannot make net $name"
  }
  return $net
}

proc register_output {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    error "eco: $pattern matches [llength $cells] registers"
  }
  [[sta::sta_to_db_inst $cells] findITerm QN] getNet
}

# DECODE
# hwcfg_read = data_valid & !data_write & (data_addr[11:2] == 0x04C >> 2). The AHB slave's
# registers give QN only, so a bit that must be one is a QN net that must be zero (a NOR
# input), and a bit that must be zero is a QN net that must be one (an AND input).
set address [expr {0x04C >> 2}]
set must_be_low [list [register_output u_ahb.u_regs.data_valid*]]
set must_be_high [list [register_output u_ahb.u_regs.data_write*]]
for {set bit 2} {$bit <= 11} {incr bit} {
  set output [register_output "u_ahb.u_regs.data_addr\\\[$bit\\\]*"]
  if {($address >> ($bit - 2)) & 1} {
    lappend must_be_low $output
  } else {
    lappend must_be_high $output
  }
}

set input_pins {A B C D E}
set decode_cells {}
set terms {}
foreach {kind nets size masters} [list \
    high $must_be_high 4 {2 AND2x2_ASAP7_75t_R 3 AND3x1_ASAP7_75t_R 4 AND4x1_ASAP7_75t_R} \
    low $must_be_low 2 {2 NOR2x1_ASAP7_75t_R 3 NOR3x1_ASAP7_75t_R}] {
  for {set first 0} {$first < [llength $nets]} {incr first $size} {
    set group [lrange $nets $first [expr {$first + $size - 1}]]
    set index [expr {$first / $size}]
    set term [add_net ${prefix}decode_${kind}_$index]
    set pins [list Y $term]
    foreach pin $input_pins net $group {
      if {$net ne ""} {
        lappend pins $pin $net
      }
    }
    lappend decode_cells [add_cell ${prefix}decode_${kind}_gate_$index [dict get $masters [llength $group]] $pins]
    lappend terms $term
  }
}

# The read strobe crosses the die to the west edge, so its gate is the stronger size.
set hwcfg_read [add_net ${prefix}hwcfg_read]
set pins [list Y $hwcfg_read]
foreach pin $input_pins net $terms {
  if {$net ne ""} {
    lappend pins $pin $net
  }
}
set masters {2 AND2x2_ASAP7_75t_R 3 AND3x2_ASAP7_75t_R 4 AND4x2_ASAP7_75t_R 5 AND5x2_ASAP7_75t_R}
lappend decode_cells [add_cell ${prefix}hwcfg_read_gate [dict get $masters [llength $terms]] $pins]

# READ DATA
# The port buffer of hrdata[b] is the driver of the port's net. Its input moves to the new
# gate's output, and the old net goes on to the gate.
proc port_buffer {bit} {
  set net [[$::block findBTerm "hrdata\[$bit\]"] getNet]
  set drivers [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    $iterm getInst
  }]
  if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] getName] ne "BUFx4_ASAP7_75t_R"} {
    error "eco: hrdata\[$bit\] is not driven by one port buffer"
  }
  lindex $drivers 0
}

proc insert_gate {bit master pins} {
  set buffer [port_buffer $bit]
  set input [$buffer findITerm A]
  set old [$input getNet]
  set new [add_net ${::prefix}hrdata_$bit]
  $input disconnect
  $input connect $new
  set gate [add_cell ${::prefix}hrdata_gate_$bit $master [concat $pins [list B $old Y $new]]]
  list $gate $buffer
}

# TAPS in bits [7:0]
set bit_cells {}
for {set bit 0} {$bit < 8} {incr bit} {
  if {($::env(TAPS) >> $bit) & 1} {
    lappend bit_cells [list {*}[insert_gate $bit OR2x2_ASAP7_75t_R [list A $hwcfg_read]] {}]
  }
}

# REVISION
# Bits [11:8]. Each bit has its tie-high and tie-low cell side by side, and the wire to its
# gate picks one. The other's output stays open, so that a change of metal alone can set
# another revision.
for {set index 0} {$index < 4} {incr index} {
  set value [add_net ${prefix}revision_$index]
  set high [add_cell "u_ahb.u_regs.g_revision\\\[$index\\\].u_bit.u_high.u_cell" TIEHIx1_ASAP7_75t_R {}]
  set low [add_cell "u_ahb.u_regs.g_revision\\\[$index\\\].u_bit.u_low.u_cell" TIELOx1_ASAP7_75t_R {}]
  if {($::env(HWCFG_REVISION) >> $index) & 1} {
    [$high findITerm H] connect $value
  } else {
    [$low findITerm L] connect $value
  }
  set bit [expr {8 + $index}]
  lappend bit_cells [list {*}[insert_gate $bit AO21x1_ASAP7_75t_R [list A1 $hwcfg_read A2 $value]] \
    [list $high $low]]
}

# PLACE
# Free sites are those under fill or under nothing. Each new cell takes the nearest free run of
# sites to its target, and the fill under it is removed; the gaps left are filled at the end.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
  dict lappend rows [[$row getBBox] yMin] $row
}
set taken {}
set fill_at {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set fill [is_fill [[$inst getMaster] getName]]
  for {set y [expr {[$box yMin] - [$box yMin] % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    if {$fill} {
      dict lappend fill_at $y [list [$box xMin] [$box xMax] $inst]
    } else {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  for {set y [expr {[$box yMin] - [$box yMin] % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# Returns {x y row} of the free run of width database units nearest to (x, y), looking 20 rows
# up and down.
proc free_sites {x y width} {
  set best {}
  set best_cost inf
  set center [expr {$y - $y % $::row_height}]
  for {set step -20} {$step <= 20} {incr step} {
    set row_y [expr {$center + $step * $::row_height}]
    if {![dict exists $::rows $row_y]} {
      continue
    }
    set intervals {}
    if {[dict exists $::taken $row_y]} {
      set intervals [lsort -integer -index 0 [dict get $::taken $row_y]]
    }
    foreach row [dict get $::rows $row_y] {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set start [$box xMin]
      foreach interval [concat $intervals [list [list [$box xMax] [$box xMax]]]] {
        lassign $interval left right
        set end [expr {min($left, [$box xMax])}]
        set want [expr {max($start, min($x - $width / 2, $end - $width))}]
        set want [expr {[$box xMin] + int(ceil(double($want - [$box xMin]) / $site)) * $site}]
        if {$want + $width <= $end} {
          set cost [expr {abs($want + $width / 2 - $x) + abs($row_y - $y)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $want $row_y $row]
          }
        }
        set start [expr {max($start, $right)}]
      }
    }
  }
  if {$best eq {}} {
    error "eco: no free sites near ($x, $y)"
  }
  return $best
}

# Places the cells side by side, left to right, and removes the fill under them.
proc place_near {cells x y} {
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  lassign [free_sites $x $y $width] left row_y row
  foreach inst $cells {
    set right [expr {$left + [[$inst getMaster] getWidth]}]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    dict lappend ::taken $row_y [list $left $right]
    set kept {}
    foreach fill [expr {[dict exists $::fill_at $row_y] ? [dict get $::fill_at $row_y] : {}}] {
      lassign $fill fill_left fill_right fill_inst
      if {$fill_left < $right && $fill_right > $left} {
        odb::dbInst_destroy $fill_inst
      } else {
        lappend kept $fill
      }
    }
    dict set ::fill_at $row_y $kept
    set left $right
  }
}

# Decoder amid the registers it reads
set sum_x 0
set sum_y 0
foreach net [concat $must_be_low $must_be_high] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
set count [llength [concat $must_be_low $must_be_high]]
foreach inst $decode_cells {
  place_near [list $inst] [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Bit gates by their port buffers, tie pairs by their gates
foreach entry $bit_cells {
  lassign $entry gate buffer ties
  set box [$buffer getBBox]
  place_near [list $gate] [$box xMax] [$box yMin]
  if {$ties ne {}} {
    set box [$gate getBBox]
    place_near $ties [$box xMax] [$box yMin]
  }
}

# With every start cell locked, only the new cells may move; they should be legal already.
detailed_placement
check_placement

# ROUTE
# The session drops the wires of the nets whose pins changed, keeping the parts that still
# serve, and routes the new nets globally. The detailed router then wires these nets and keeps
# the wires of every other net.
global_route -end_incremental
detailed_route -output_drc $build/eco_route.drc.rpt
set violations [detailed_route_num_drvs]
set faults [check_wiring]

# FILL
filler_placement -prefix ECO1_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $entry 3]
  }
}

# REPORT
# Every figure comes from comparing the database with the start state read above. A fill cell
# that comes back under its old name with another size or place counts as removed and added.
set added {}
set added_fill 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $start_cells [$inst getName]]} {
    if {[is_fill $master]} {
      incr added_fill
    } else {
      dict incr added $master
    }
  }
}

set removed 0
set moved 0
set resized 0
set removed_fill 0
dict for {name entry} $start_cells {
  lassign $entry master location orient
  set inst [$block findInst $name]
  if {[is_fill $master]} {
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location
        || [$inst getOrient] ne $orient} {
      incr removed_fill
      if {$inst ne "NULL"} {
        incr added_fill
      }
    }
  } elseif {$inst eq "NULL"} {
    incr removed
  } else {
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
    }
  }
}

set new_nets {}
set rerouted {}
set touched {}
set unrouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $start_wires $name]} {
    lappend new_nets $name
    if {[$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
    continue
  }
  if {[net_pins $net] ne [dict get $start_pins $name]} {
    lappend touched $name
  }
  if {[wire_words $net] ne [dict get $start_wires $name]} {
    lappend rerouted $name
  }
}
set untouched_rerouted [lmap name $rerouted {
  if {$name in $touched} continue
  set name
}]
set gone_nets [lmap name [dict keys $start_wires] {
  if {[$block findNet $name] ne "NULL"} continue
  set name
}]

# Router markers that the start database did not have
proc markers {file} {
  set source [open $file]
  set text [read $source]
  close $source
  lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end
}
set start_markers [markers $build/eco_start.drc.rpt]
set new_markers [lmap marker [markers $build/eco_route.drc.rpt] {
  if {$marker in $start_markers} continue
  set marker
}]

set total_added [tcl::mathop::+ 0 {*}[dict values $added]]
set lines [list \
  "eco: cells added $total_added:[join [lmap {master number} $added {string cat " $number $master"}] ,]" \
  "eco: start cells removed $removed, moved $moved, resized $resized (fill not counted)" \
  "eco: fill cells, counted apart: removed $removed_fill, added $added_fill" \
  "eco: nets rerouted [llength $rerouted] (existing nets whose wires changed), new nets [llength $new_nets], nets removed [llength $gone_nets]" \
  "eco: nets that gained or lost a pin [llength $touched], rerouted nets outside them [llength $untouched_rerouted]" \
  "eco: rerouted: [lsort -dictionary $rerouted]" \
  "eco: new: [lsort -dictionary $new_nets]" \
  "eco: router violations $violations, of which [llength $new_markers] not in the start database ($start_violations there, same check)" \
  "eco: open nets: wiring faults $faults, new nets without wire [llength $unrouted]"]
set report [open $build/eco.rpt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

# An ECO that moved, removed or resized a start cell, touched another net's wires or left a new
# marker or an open stops here, without a database.
if {$removed + $moved + $resized + [llength $gone_nets] + [llength $untouched_rerouted]
    + [llength $new_markers] + $faults + [llength $unrouted] > 0} {
  error "eco: the change reaches beyond its own cells and nets, see $build/eco.rpt"
}

save_stage 11_final

# NETLIST FOR THE EQUIVALENCE CHECK
# Without fill and taps, and without the scan outputs, which the RTL ties low.
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells {FILLER* TAPCELL*} $build/11_final.functional.v
