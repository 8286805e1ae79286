source flow/setup.tcl
load_stage 6_placed

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# FENCE
# The south-east fence has done its work in placement. The legalizer keeps cells that belong to
# no group out of it, so clock buffers for the delay line would stand in a column at its west
# edge with leaf nets across the whole quarter: lift it before the tree.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# SWITCH
# SLVT gates and merge, so that either synthesizer pin reaches the root through the merge after
# its ICG. Both branches use the same cells. A configuration may set the merge's stages and the
# root buffer (CLOCK_MERGE, CLOCK_ROOT_BUFFER).
set switch u_clkctl.u_switch
set merge_masters {u_cell OR3x4_ASAP7_75t_SL}
if {[info exists ::env(CLOCK_MERGE)] && $::env(CLOCK_MERGE) ne ""} {
  set merge_masters $::env(CLOCK_MERGE)
}
set root_buffer BUFx16f_ASAP7_75t_SL
if {[info exists ::env(CLOCK_ROOT_BUFFER)] && $::env(CLOCK_ROOT_BUFFER) ne ""} {
  set root_buffer $::env(CLOCK_ROOT_BUFFER)
}
set merge_cells {}
foreach {name master} $merge_masters {
  lappend merge_cells $switch.u_merge.$name
}
foreach {name master} [concat [list \
  $switch.u_gate_wl.u_cell ICGx2_ASAP7_75t_SL \
  $switch.u_gate_cl.u_cell ICGx2_ASAP7_75t_SL] \
  [concat {*}[lmap {name master} $merge_masters { list $switch.u_merge.$name $master }]]] {
  set inst [$block findInst $name]
  set cell [$db findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    error "cts: no instance $name or master $master"
  }
  $inst swapMaster $cell
}

# The root buffer stands beside the merge, so the merge drives a few microns of wire and the
# trunk starts at the corner. A two-stage merge drives the root from its second stage (u_out).
set merge [$block findInst $switch.u_merge.u_out]
if {$merge eq "NULL"} {
  set merge [$block findInst $switch.u_merge.u_cell]
}
lassign [$merge getLocation] x y
set root_net [[$merge findITerm Y] getNet]
insert_buffer -buffer_cell [lindex $root_buffer 0] -net [$root_net getName] \
  -location [list [expr {double($x) / $unit - 3.0}] [expr {double($y) / $unit}]] \
  -buffer_name clock_root -net_name clock_root

# A small root that keeps the merge's load light can drive a larger one beside it, which then
# drives the tree on the root net.
set offset 3.0
foreach master [lrange $root_buffer 1 end] {
  set offset [expr {$offset + 2.0}]
  insert_buffer -buffer_cell $master -net [$root_net getName] \
    -location [list [expr {double($x) / $unit - $offset}] [expr {double($y) / $unit}]] \
    -buffer_name clock_root -net_name clock_root
}

# Each synthesizer pin drives its ICG and one buffer for the branch's own flops, so the pin
# net stays short and both branches carry the same load.
foreach {port gate} [list clk_wl $switch.u_gate_wl.u_cell clk_cl $switch.u_gate_cl.u_cell] {
  set loads {}
  foreach pin [[[$block findBTerm $port] getNet] getITerms] {
    if {[$pin getInst] ne [$block findInst $gate]} {
      lappend loads [[$pin getInst] getName]/[[$pin getMTerm] getName]
    }
  }
  lassign [[$block findInst $gate] getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
    -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit - 1.0}]] \
    -buffer_name ${port}_branch -net_name ${port}_branch
}
detailed_placement

set hand_made [concat [list $switch.u_gate_wl.u_cell $switch.u_gate_cl.u_cell] $merge_cells]
foreach inst [$block getInsts] {
  if {[regexp {^(clock_root|clk_wl_branch|clk_cl_branch)} [$inst getName]]} {
    lappend hand_made [$inst getName]
  }
}
set_dont_touch [get_cells $hand_made]
set_cts_config -skip_nets {clk_wl clk_cl}

# MEMORY CLOCKS
# The tree builder would give the memories a tree of their own, clocked apart from the registers
# around them. Their clock pins come off clk_core now and go onto the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[string match *clk [[$pin getMTerm] getName]] && [$pin getNet] eq $root_net} {
      lappend macro_clocks $pin
      $pin disconnect
    }
  }
}

# TREES
# Trunk wires are priced and later routed on M5 and M6. Leaf buffers are LVT. The trunk takes
# SLVT buffers, because with LVT ones the farthest sinks in the north-west arm were 253 ps
# behind the root on global routes, over the 250 ps that the tree may take. A leaf spans at most
# 15 um, less than the 16.7 um of a back-to-back bank pair, so that no leaf net has to cross the
# memories: one that did gave an 80 ps edge on global routes.
set_wire_rc -clock -layers {M6 M5}
estimate_parasitics -placement
set leaf_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set trunk_buffers {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL \
  BUFx24_ASAP7_75t_SL}
clock_tree_synthesis -buf_list [concat $leaf_buffers $trunk_buffers] -tree_buf $trunk_buffers \
  -sink_clustering_buffer $leaf_buffers -sink_clustering_max_diameter 15 -max_skew 40 -max_slew 50 \
  -no_gate_clones -apply_ndr none

# MEMORY CLOCKS
# Each memory gets a buffer of its own beside the leaf buffer nearest its clock pin, fed from
# the same net, so that it is clocked with the registers at its pins. Hung on the leaf itself,
# two banks would load one leaf with 50 fF and slow the edge of every register on it. The
# buffer is larger than a leaf's, since it drives the pin's 25 fF over the way to the pin.
proc leaf_buffers {net} {
  set found {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set below [[$inst findITerm Y] getNet]
    set registers 0
    foreach load [$below getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [[[$load getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend found $inst
    }
    lappend found {*}[leaf_buffers $below]
  }
  return $found
}

set leaves [leaf_buffers $root_net]
foreach pin $macro_clocks {
  lassign [$pin getAvgXY] ok x y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  set leaf [lindex $best 1]
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  $pin connect [[$leaf findITerm A] getNet]
  lassign [$leaf getLocation] lx ly
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [list $name] \
    -location [list [expr {double($lx) / $unit}] [expr {double($ly) / $unit + 0.27}]] \
    -buffer_name clock_memory -net_name clock_memory
  puts "cts: $name beside [$leaf getName]"
}
foreach inst [$block getInsts] {
  if {[string match clock_memory* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# TRUNK RULE
# Nets between clock buffers get twice the spacing on M5 and M6. Their width stays the least:
# the width tables of M5 and M6 step from the least straight to five times it, and the router
# drew a double width back at the least width and without the rule's spacing.
create_ndr -name clock_trunk -spacing {M5:M6 *2}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set to_sinks 0
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal] && ![string match BUF* [[[$pin getInst] getMaster] getName]]} {
      set to_sinks 1
    }
  }
  if {!$to_sinks} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "cts: $trunks trunk nets on the trunk rule"

# PORT LATENCY
# A configuration that must keep another's mean port-register latency behind a slower merge takes
# it back in the leaves: every leaf buffer in the flavor CLOCK_LEAF_FLAVOR, and the leaves of the
# operation and symbol port registers and the buffers that drive them as CLOCK_PORT_LEAF.
# Swapping after the tree keeps its shape.
if {[info exists ::env(CLOCK_LEAF_FLAVOR)] && $::env(CLOCK_LEAF_FLAVOR) ne ""} {
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_leaf_* [$inst getName]]
        && [regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$::env(CLOCK_LEAF_FLAVOR)" flavored]
        && $flavored ne $master} {
      $inst swapMaster [$db findMaster $flavored]
      incr swapped
    }
  }
  puts "cts: $swapped leaf buffers to $::env(CLOCK_LEAF_FLAVOR)"
}
if {[info exists ::env(CLOCK_PORT_LEAF)] && $::env(CLOCK_PORT_LEAF) ne ""} {
  set port_cells [concat [get_fanout -from [get_ports {op_valid op_data[*] sym_ready}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports {op_ready sym_valid sym_data[*]}] -startpoints_only -only_cells]]
  set port_leaves {}
  foreach cell $port_cells {
    set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
    if {![llength $pin]} {
      continue
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {[string match clkbuf_leaf_* [get_full_name $driver]]} {
      dict set port_leaves [get_full_name $driver] 1
    }
  }
  set parents {}
  foreach name [dict keys $port_leaves] {
    set inst [$block findInst $name]
    $inst swapMaster [$db findMaster $::env(CLOCK_PORT_LEAF)]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]} {
      dict set parents [[$driver getInst] getName] 1
    }
  }
  foreach name [dict keys $parents] {
    [$block findInst $name] swapMaster [$db findMaster $::env(CLOCK_PORT_LEAF)]
  }
  puts "cts: [dict size $port_leaves] port-register leaf buffers and the [dict size $parents] buffers that drive\
    them to $::env(CLOCK_PORT_LEAF)"
}

detailed_placement
check_placement
estimate_parasitics -placement
report_cts

save_stage 7_cts
