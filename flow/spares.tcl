set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

# GROUP
set spare_cells {
  tie TIELOx1
  nand_0 NAND2x1 nand_1 NAND2x1 nand_2 NAND2x1
  nor_0 NOR2x1 nor_1 NOR2x1 nor_2 NOR2x1
  inv_0 INVx1 inv_1 INVx1 inv_2 INVx1
  buf BUFx2
  ao21 AO21x1
  oai21 OAI21x1
  flop SDFHx1
}

# OBSTACLES
# Macros with their halos, taps, the fixed clock cells and the blockages. The spares take the
# threshold voltage that most of the logic has.
set flavors {R 0 L 0 SL 0}
set obstacles {}
set grow [expr {round($halo * $unit)}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} {
      dict incr flavors $flavor
    }
    continue
  }
  set box [$inst getBBox]
  set extra [expr {[[$inst getMaster] isBlock] ? $grow : 0}]
  lappend obstacles [list [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
    [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set flavor [lindex [lsort -stride 2 -index 1 -integer -decreasing $flavors] 0]

set masters {}
set group_width 0
foreach {name cell} $spare_cells {
  set master [$db findMaster ${cell}_ASAP7_75t_$flavor]
  if {$master eq "NULL"} {
    error "spares: no cell ${cell}_ASAP7_75t_$flavor"
  }
  dict set masters $name $master
  incr group_width [$master getWidth]
}

# The clock root is the output of the merge's last stage.
set merge [$block findInst u_clkctl.u_switch.u_merge.u_cell]
if {$merge eq "NULL"} {
  error "spares: no clock merge cell"
}
set clock_net [[$merge findITerm Y] getNet]
while 1 {
  set stage ""
  foreach pin [$clock_net getITerms] {
    if {[$pin isInputSignal] && [string match u_clkctl.u_switch.u_merge.* [[$pin getInst] getName]]} {
      set stage [$pin getInst]
    }
  }
  if {$stage eq ""} {
    break
  }
  set clock_net [[$stage findITerm Y] getNet]
}

# GRID
# Squares of SPARE_AREA um2 over the core box, one group at the centre of each square that
# falls in the L core.
set core_box [$block getCoreArea]
set die_points [[$block getDieAreaPolygon] getPoints]
set corner_x [lindex [lsort -integer -unique [lmap point $die_points {lindex $point 0}]] 1]
set corner_y [lindex [lsort -integer -unique [lmap point $die_points {lindex $point 1}]] 1]
set core_margin [expr {[$core_box xMin] - [[$block getDieArea] xMin]}]
set pitch [expr {sqrt($::env(SPARE_AREA)) * $unit}]
set grid_columns [expr {max(1, round([$core_box dx] / $pitch))}]
set grid_rows [expr {max(1, round([$core_box dy] / $pitch))}]
set targets {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {[$core_box xMin] + ($column + 0.5) * [$core_box dx] / $grid_columns}]
    set y [expr {[$core_box yMin] + ($row + 0.5) * [$core_box dy] / $grid_rows}]
    if {$x < $corner_x - $core_margin || $y < $corner_y - $core_margin} {
      lappend targets [list $x $y]
    }
  }
}

# PLACES
# Each group takes the nearest run of free sites in one row, measured from its grid point.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing] [$row getOrient]]
}

set places [open $build/spares.txt w]
puts $places "group x_um y_um width_um orientation"
set index 0
foreach target $targets {
  lassign $target x y
  set best ""
  set by_distance [lsort -real -index 0 [lmap row $rows {
    list [expr {abs(([lindex $row 1] + [lindex $row 3]) / 2.0 - $y)}] {*}$row
  }]]
  foreach entry $by_distance {
    lassign $entry dy x0 y0 x1 y1 site orient
    if {$best ne "" && $dy >= [lindex $best 0]} {
      break
    }
    set blocked {}
    foreach obstacle $obstacles {
      lassign $obstacle ox0 oy0 ox1 oy1
      if {$oy0 < $y1 && $oy1 > $y0 && $ox0 < $x1 && $ox1 > $x0} {
        lappend blocked [list $ox0 $ox1]
      }
    }
    set free_from $x0
    foreach interval [concat [lsort -integer -index 0 $blocked] [list [list $x1 $x1]]] {
      lassign $interval b0 b1
      set low [expr {$x0 + int(ceil(double($free_from - $x0) / $site)) * $site}]
      set high [expr {$x0 + int(floor(double($b0 - $group_width - $x0) / $site)) * $site}]
      if {$low <= $high} {
        set left [expr {$x0 + round(($x - $group_width / 2.0 - $x0) / $site) * $site}]
        set left [expr {min(max($left, $low), $high)}]
        set distance [expr {$dy + abs($left + $group_width / 2.0 - $x)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $left $y0 $orient]
        }
      }
      set free_from [expr {max($free_from, $b1)}]
    }
  }
  if {$best eq ""} {
    error "spares: no free sites for a group near ([expr {$x / $unit}], [expr {$y / $unit}])"
  }
  lassign $best distance left bottom orient

  # CELLS
  # Inputs go to the group's tie cell, outputs stay open. The flop hangs on the clock root, so
  # that the tree builder gives it the nearest leaf. It is not dont_touch, which would stop the
  # tree builder.
  set group [format spare_%02d $index]
  set zero [odb::dbNet_create $block $group.zero]
  set cell_x $left
  set held_cells {}
  dict for {name master} $masters {
    set inst [odb::dbInst_create $block $master $group.$name]
    $inst setOrient $orient
    $inst setLocation $cell_x $bottom
    $inst setPlacementStatus FIRM
    incr cell_x [$master getWidth]
    foreach pin [$inst getITerms] {
      set pin_name [[$pin getMTerm] getName]
      if {$name eq "tie"} {
        if {$pin_name eq "L"} {
          $pin connect $zero
        }
      } elseif {$pin_name eq "CLK"} {
        $pin connect $clock_net
      } elseif {[$pin isInputSignal]} {
        $pin connect $zero
      }
    }
    if {$name ne "flop"} {
      lappend held_cells $inst
    }
  }
  foreach inst $held_cells {
    $inst setDoNotTouch 1
  }
  lappend obstacles [list $left $bottom [expr {$left + $group_width}] [expr {$bottom + [[dict get $masters tie] getHeight]}]]

  puts $places [format "%s %.3f %.3f %.3f %s" $group [expr {double($left) / $unit}] \
    [expr {double($bottom) / $unit}] [expr {double($group_width) / $unit}] $orient]
  incr index
}
close $places

set group_area [expr {double($group_width) * [[dict get $masters tie] getHeight] / $unit / $unit}]
puts [format "spares: %d groups of %d cells (%s), %.3f um2 each and %.1f um2 in all, on a %d x %d grid,\
  flops on %s" $index [dict size $masters] $flavor $group_area [expr {$index * $group_area}] $grid_columns \
  $grid_rows [$clock_net getName]]
