set platform $::env(PLATFORM_DIR)
set placed $::env(PLACED_DEF)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $placed

set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "check: no design in $placed"
}
set unit [$block getDbUnitsPerMicron]
set failures {}
proc miss {text} {
  lappend ::failures $text
  puts "MISS: $text"
}
proc um {dbu} {
  expr {double($dbu) / $::unit}
}

# TARGETS
set utilization_target 53.0
set utilization_band {50.0 55.0}
set halo 1.08
set foreign_share 0.01
set filter_share 0.95
set chain_count 16
set top_signal_layer 7

# Spare groups are checked where the configuration places them (SPARE_AREA, um2 of core per group).
set spare_area [expr {[info exists ::env(SPARE_AREA)] ? $::env(SPARE_AREA) : ""}]

# OUTLINE
# The die is an L: a 3:2 bounding box without its north-east quarter. The core keeps the same
# margin from every edge, so the L core is the core box less the notch grown by that margin.
set die [$block getDieArea]
set core [$block getCoreArea]
set points [lmap point [[$block getDieAreaPolygon] getPoints] {lmap value $point {expr {$value}}}]
set xs [lsort -integer -unique [lmap point $points {lindex $point 0}]]
set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
if {[llength $points] != 6 || [llength $xs] != 3 || [llength $ys] != 3} {
  miss "die outline is not an L: $points"
  set notch_x [$die xMax]
  set notch_y [$die yMax]
} else {
  set notch_x [lindex $xs 1]
  set notch_y [lindex $ys 1]
  if {[list [$die xMax] $notch_y] ni $points || [list $notch_x [$die yMax]] ni $points
      || [list [$die xMax] [$die yMax]] in $points} {
    miss "the cut-out corner of the die is not the north-east one"
  }
  if {abs(2 * $notch_x - [$die xMax]) > $unit || abs(2 * $notch_y - [$die yMax]) > $unit} {
    miss "the notch is not a quarter of the bounding box"
  }
}
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - 1.5) > 0.01} {
  miss [format "bounding box is %.3f:1, not 3:2" $ratio]
}
set margin [expr {[$core xMin] - [$die xMin]}]
set notch_area [expr {double([$core xMax] - $notch_x + $margin) * ([$core yMax] - $notch_y + $margin)}]
set core_area [expr {(double([$core dx]) * [$core dy] - $notch_area) / $unit / $unit}]
puts [format "die %.3f x %.3f um, L core %.1f um2" [um [$die dx]] [um [$die dy]] $core_area]

# Anything below and left of the notch corner, grown by the margin, lies in the L core.
proc in_notch {box} {
  expr {[$box xMax] > $::notch_x - $::margin && [$box yMax] > $::notch_y - $::margin}
}

# UTILIZATION
# Cells, taps and macros over the L core.
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (target %.0f%%): cells and taps %.1f um2, macros %.1f um2" \
  $utilization $utilization_target $cell_area $macro_area]
lassign $utilization_band low high
if {$utilization < $low || $utilization > $high} {
  miss [format "utilization %.1f%% lies outside %.0f%% to %.0f%%" $utilization $low $high]
}

# KEEP-OUTS
# Nothing in the notch or in a macro's halo.
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    miss "[$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[in_notch $box]} {
    miss "[$inst getName] lies in the notch"
  }
}
set grown [expr {round($halo * $unit) - 1}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $grown}]
  set y0 [expr {[$box yMin] - $grown}]
  set x1 [expr {[$box xMax] + $grown}]
  set y1 [expr {[$box yMax] + $grown}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      miss "[$inst getName] lies within the halo of [$macro getName]"
    }
  }
}

# MACROS
# Nine, in orientation N or FN, on the manufacturing grid, inside the L core and clear of each
# other.
set grid [[ord::get_db_tech] getManufacturingGrid]
if {[llength $macros] != 9} {
  miss "[llength $macros] macros, not 9"
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getOrient] ni {R0 MY}} {
    miss "$name is in orientation [$macro getOrient], not N or FN"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    miss "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
      || [$box yMax] > [$core yMax] || [in_notch $box]} {
    miss "$name leaves the L core"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]
        && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      miss "$name overlaps [$other getName]"
    }
  }
}

# REGIONS
# Only the matched filter and the ingest stay in the south-east quarter, and the matched filter
# keeps to that quarter or spills west under the lower bank row. Judged on registers, which
# carry their unit's name.
set bank_bottom [$die yMax]
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "fakeram7_256x32"} {
    set bank_bottom [expr {min($bank_bottom, [[$macro getBBox] yMin])}]
  }
}
set quarter_total 0
set quarter_foreign 0
set filter_total 0
set filter_home 0
foreach inst $cells {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set owner [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
  if {$spare_area ne "" && [string match spare_* $owner]} {
    continue
  }
  set box [$inst getBBox]
  set quarter [expr {[$box xMin] >= $notch_x - $margin && [$box yMax] <= $notch_y - $margin}]
  if {$quarter} {
    incr quarter_total
    if {$owner ni {u_mf u_ingest}} {
      incr quarter_foreign
    }
  }
  if {$owner eq "u_mf"} {
    incr filter_total
    if {$quarter || [$box yMax] <= $bank_bottom} {
      incr filter_home
    }
  }
}
puts "south-east quarter: $quarter_total registers, $quarter_foreign of other units;\
  matched filter: $filter_home of $filter_total registers at home"
if {$quarter_foreign > $foreign_share * $quarter_total} {
  miss "$quarter_foreign registers of other units lie in the south-east quarter"
}
if {$filter_home < $filter_share * $filter_total} {
  miss "only $filter_home of $filter_total matched-filter registers lie in the south-east quarter or under the banks"
}

# PINS
# West edge: operation port on the south half, AHB-Lite on the north half. South edge: soft
# symbols, and scan east of them. Notch edges: synthesizer clocks at the inner corner, the sample
# port, the core reset, scan_clk and test_mode.
proc pin_box {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    miss "no port $port"
    return {}
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    miss "$port has no single pin shape"
    return {}
  }
  lindex [[lindex $pins 0] getBoxes] 0
}

proc edge_of {box} {
  if {[$box xMin] == 0} {
    return west
  }
  if {[$box yMin] == 0} {
    return south
  }
  if {[$box xMax] == $::notch_x && [$box yMin] >= $::notch_y} {
    return notch
  }
  if {[$box yMax] == $::notch_y && [$box xMin] >= $::notch_x} {
    return notch
  }
  return inside
}

set groups {
  operation {west south_half {op_*}}
  host {west north_half {h*}}
  symbols {south any {sym_*}}
  scan {south any {scan_en scan_in* scan_out*}}
  sample {notch any {clk_smp smp_*}}
  clocks {notch corner {clk_wl clk_cl}}
  test {notch any {core_rst_n scan_clk test_mode}}
}
set placed_ports {}
set edges {}
dict for {group rule} $groups {
  lassign $rule edge part patterns
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getSigType] in {POWER GROUND} || [dict exists $placed_ports $port]} {
      continue
    }
    set box [pin_box $port]
    if {$box eq ""} {
      continue
    }
    dict set placed_ports $port $group
    set found [edge_of $box]
    set layer [[$box getTechLayer] getRoutingLevel]
    if {$found ne $edge} {
      miss "$port ($group) is on the $found edge, not the $edge edge"
    }
    if {$layer > $top_signal_layer} {
      miss "$port is on M$layer, above M$top_signal_layer"
    }
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $part {
      south_half {
        if {$middle_y > $notch_y} { miss "$port lies on the north half of the west edge" }
      }
      north_half {
        if {$middle_y < $notch_y} { miss "$port lies on the south half of the west edge" }
      }
      corner {
        if {abs([$box xMin] - $notch_x) > 2 * $unit || abs([$box yMax] - $notch_y) > 2 * $unit} {
          miss "$port is not at the inner corner of the notch"
        }
      }
    }
    dict lappend edges $group [$box xMin]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed_ports [$bterm getName]]} {
    miss "port [$bterm getName] belongs to no interface"
  }
}
if {[dict exists $edges scan] && [dict exists $edges symbols]
    && [tcl::mathfunc::min {*}[dict get $edges scan]] < [tcl::mathfunc::max {*}[dict get $edges symbols]]} {
  miss "scan pins are not east of the soft-symbol port"
}

# SCAN CHAINS
# Each chain runs from scan_in[i] through SI and QN of its flops to scan_out[i], inside one clock
# domain; every scan flop is on one chain, the core chains differ by one flop at most, and no
# chain ends on a synchronizer's first stage.
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    set driver [driver_of $net]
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

# Through buffers and inverters that synthesis or repair may put between two flops of a chain,
# the clock inverters too, which synthesis also uses for strong data inverters.
proc next_flop {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[next_flop [$out getNet]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

set scan_flops {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "scan_in\[$chain\] starts no chain"
    continue
  }
  set net [$port getNet]
  set length 0
  set roots {}
  set last ""
  while 1 {
    set next [next_flop $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      miss "chain $chain forks after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    set last [lindex $next 0]
    set name [$last getName]
    if {[dict get $scan_flops $name]} {
      miss "chain $chain meets $name a second time"
      break
    }
    dict set scan_flops $name 1
    dict set roots [clock_root $last] 1
    incr length
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$last eq "" || ![reaches_port $net "scan_out\[$chain\]"]} {
    miss "chain $chain does not end on scan_out\[$chain\]"
  }
  if {[dict size $roots] != 1} {
    miss "chain $chain spans [dict size $roots] clock domains: [dict keys $roots]"
  }
  if {$last ne "" && [string match *.stage1* [$last getName]]} {
    miss "chain $chain ends on a synchronizer's first stage, [$last getName]"
  }
  dict lappend lengths [lindex [dict keys $roots] 0] $length
  puts "chain $chain: $length flops on [dict keys $roots]"
}
dict for {name on} $scan_flops {
  set spare [expr {$spare_area ne "" && [string match spare_* $name]}]
  if {$spare && $on} {
    miss "spare flop $name is on a chain"
  } elseif {$spare} {
    puts "off-chain: $name, a spare flop whose inputs stay tied until a metal change uses it"
  } elseif {!$on} {
    miss "scan flop $name is on no chain"
  }
}
set core_domain ""
set most 0
dict for {root counts} $lengths {
  set sum [tcl::mathop::+ {*}$counts]
  if {$sum > $most} {
    set most $sum
    set core_domain $root
  }
}
if {$core_domain ne ""} {
  set counts [dict get $lengths $core_domain]
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  puts "core chains: [llength $counts], [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] flops"
  if {$spread > 1} {
    miss "core chains differ by $spread flops"
  }
}

# SPARE CELLS
# One group for each square of SPARE_AREA um2 whose centre lies in the L core, numbered row by
# row from the south-west, within half a square of that centre. Every cell is fixed, every
# input but the flop's clock is on the group's tie cell, and the flop is clocked from the core
# root.
if {$spare_area ne ""} {
  set spare_contents {TIELOx1 1 NAND2x1 3 NOR2x1 3 INVx1 3 BUFx2 1 AO21x1 1 OAI21x1 1 SDFHx1 1}
  set pitch [expr {sqrt($spare_area) * $unit}]
  set grid_columns [expr {max(1, round([$core dx] / $pitch))}]
  set grid_rows [expr {max(1, round([$core dy] / $pitch))}]
  set targets {}
  for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $grid_columns} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $grid_columns}]
      set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $grid_rows}]
      if {$x < $notch_x - $margin || $y < $notch_y - $margin} {
        lappend targets [list $x $y]
      }
    }
  }

  set members {}
  foreach inst $cells {
    if {[regexp {^(spare_[0-9]+)\.} [$inst getName] -> group]} {
      dict lappend members $group $inst
    }
  }
  set spare_area_total 0.0
  set spare_count 0
  set farthest 0.0
  set index 0
  foreach target $targets {
    set group [format spare_%02d $index]
    incr index
    if {![dict exists $members $group]} {
      miss "spare group $group is missing"
      continue
    }
    set insts [dict get $members $group]
    dict unset members $group
    set found {}
    set tie ""
    set flop ""
    foreach inst $insts {
      set master [$inst getMaster]
      set kind [regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {}]
      dict incr found $kind
      incr spare_count
      set spare_area_total [expr {$spare_area_total + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        miss "spare cell [$inst getName] is not fixed"
      }
      switch $kind {
        TIELOx1 { set tie $inst }
        SDFHx1 { set flop $inst }
      }
    }
    if {[lsort -stride 2 $found] ne [lsort -stride 2 $spare_contents]} {
      miss "spare group $group holds $found, not $spare_contents"
    }
    set zero [expr {$tie eq "" ? "NULL" : [[$tie findITerm L] getNet]}]
    foreach inst $insts {
      foreach pin [$inst getITerms] {
        set pin_name [[$pin getMTerm] getName]
        if {![$pin isInputSignal] || ($inst eq $flop && $pin_name eq "CLK")} {
          continue
        }
        if {$zero eq "NULL" || [$pin getNet] ne $zero} {
          miss "spare input [$inst getName]/$pin_name is not on the tie cell of $group"
        }
      }
    }
    if {$flop ne "" && [clock_root $flop] ne $core_domain} {
      miss "spare flop [$flop getName] is clocked from [clock_root $flop], not $core_domain"
    }

    set xs {}
    set ys {}
    foreach inst $insts {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    lassign $target x y
    set dx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 - $x}]
    set dy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 - $y}]
    set distance [expr {hypot($dx, $dy) / $unit}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $pitch / $unit / 2} {
      miss [format "spare group %s lies %.1f um from its grid point" $group $distance]
    }
  }
  foreach group [dict keys $members] {
    miss "spare group $group is not on the grid"
  }
  puts [format "spare cells: %d groups on a %d x %d grid, at most %.1f um from their points;\
    %d of the %d cells and %.1f um2 of the cell area above" [llength $targets] $grid_columns $grid_rows \
    $farthest $spare_count [llength $cells] $spare_area_total]
}

# ROUTING LAYERS
# The flow's setting, and every signal wire already in the layout, stop at M7.
set setup [open flow/setup.tcl]
set text [read $setup]
close $setup
if {![regexp {set_routing_layers -signal M(\d+)-M(\d+)} $text -> bottom top]} {
  miss "flow/setup.tcl sets no signal routing layers"
} elseif {$top > $top_signal_layer} {
  miss "the flow routes signals up to M$top"
} else {
  puts "signal routing layers M$bottom to M$top"
}
set def [open $placed]
set in_nets 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {\m(M8|M9|Pad)\M} $line -> layer]} {
    miss "a signal net is routed on $layer: [string trim $line]"
    break
  }
}
close $def

if {[llength $failures]} {
  puts "check-floorplan: [llength $failures] misses"
  exit 1
}
puts "check-floorplan: pass"
