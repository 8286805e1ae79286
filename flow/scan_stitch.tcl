source flow/setup.tcl
load_stage 4_global

set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop's domain is the root that its clock pin traces back to, through clock gates (by their
# CLK pin) and one-input cells: the switch merge, a test mux or a port.
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set iterm [$cell findITerm CLK]
      continue
    }
    set inputs {}
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return [$cell getName]
    }
    set iterm [lindex $inputs 0]
  }
}

# Spare flops stay off the chains: their inputs are tied until a metal change uses them.
set spares [expr {[info exists ::env(SPARE_AREA)] && $::env(SPARE_AREA) ne ""}]
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {$spares && [string match spare_* [$inst getName]]} {
      continue
    }
    dict lappend domains [clock_root $inst] $inst
  }
}
dict for {root flops} $domains {
  puts "scan stitch: [llength $flops] flops on $root"
}

# CHAINS
# Sixteen chains, each inside one domain. The core domain gets what the others leave, at least
# one chain each, in proportion to their flops, and its chains are equal within one flop.
set total 0
dict for {root flops} $domains {
  incr total [llength $flops]
}
set chain_count 16
set share {}
set given 0
dict for {root flops} $domains {
  set chains [expr {max(1, int(round($chain_count * double([llength $flops]) / $total)))}]
  dict set share $root $chains
  incr given $chains
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing [dict map {root flops} $domains {llength $flops}]] 0]
dict set share $largest [expr {[dict get $share $largest] + $chain_count - $given}]

# Within a domain the flops are cut into strips of equal count from west to east. A chain runs
# north through the west half of its strip and back south through the east half, so both of its
# ends lie near the scan pins on the south edge.
proc by_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}
proc by_y {a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}

proc strips {flops count} {
  set sorted [lsort -command by_x $flops]
  set size [llength $sorted]
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {($index * $size) / $count}]
    set last [expr {(($index + 1) * $size) / $count - 1}]
    lappend result [lrange $sorted $first $last]
  }
  return $result
}

proc serpentine {flops} {
  set sorted [lsort -command by_x $flops]
  set half [expr {[llength $sorted] / 2}]
  set west [lsort -command by_y [lrange $sorted 0 [expr {$half - 1}]]]
  set east [lsort -decreasing -command by_y [lrange $sorted $half end]]
  concat $west $east
}

# A chain must not end on a synchronizer's first stage, whose value is not settled at capture.
proc settled_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *.stage1* [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan stitch: a chain holds only synchronizer first stages"
  }
  concat [lreplace $chain $index $index] [list [lindex $chain $index]]
}

set chains {}
foreach root [lsort [dict keys $domains]] {
  foreach strip [strips [dict get $domains $root] [dict get $share $root]] {
    lappend chains [settled_end [serpentine $strip]]
  }
}

# STITCHING
# SI of each flop takes the QN of the one before it, so the chains invert at every stage.
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan"]
    $pin connect $net
  }
  return $net
}

# Remove what drove a scan output before: the RTL ties them low, through a buffer each.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      return
    }
    lappend drivers [$pin getInst]
  }
  odb::dbNet_destroy $net
  foreach cell $drivers {
    set inputs {}
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $cell
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}

proc mean_x {chain} {
  set sum 0.0
  foreach flop $chain {
    set sum [expr {$sum + [lindex [$flop getLocation] 0]}]
  }
  expr {$sum / [llength $chain]}
}

set ordered [lsort -real -index 0 [lmap chain $chains {list [mean_x $chain] $chain}]]
set index 0
foreach entry $ordered {
  set chain [lindex $entry 1]
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL"} {
    remove_unloaded $tied
  }
  puts "scan stitch: chain $index has [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr index
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop: buffer it, and repair what the new connections load.
estimate_parasitics -placement
repair_design

# LEGALIZE
# So that the checks see every cell in a row, clear of the notch and the halos.
detailed_placement

save_stage 5_stitched
write_verilog $build/5_stitched.v

# For the equivalence check, a copy without the scan outputs, which the RTL ties low.
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog $build/5_stitched.functional.v
