set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

# CLOCK ENTRY
# The box around the merge's cells and the root buffers, with 3 um around it.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set merge_cells {}
set spare_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_clkctl.u_switch.u_merge.* $name] || [string match clock_root* $name]} {
    lappend merge_cells $inst
  } elseif {[string match spare_* $name]} {
    lappend spare_cells $inst
  }
}
if {![llength $merge_cells] || ![llength $spare_cells]} {
  error "picture: no merge cells or no spare cells in $::env(PICTURE_DEF)"
}
set box {}
foreach inst $merge_cells {
  set cell [$inst getBBox]
  if {$box eq {}} {
    set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  }
  set box [list [expr {min([lindex $box 0], [$cell xMin])}] [expr {min([lindex $box 1], [$cell yMin])}] \
    [expr {max([lindex $box 2], [$cell xMax])}] [expr {max([lindex $box 3], [$cell yMax])}]]
}
set area [lmap value $box sign {-1 -1 1 1} {expr {double($value) / $unit + 3.0 * $sign}}]

# SPARE GROUPS
# Each group's cells with 1.5 um around them, so that a group shows at the scale of the die.
set spare_boxes {}
foreach inst $spare_cells {
  set group [lindex [split [$inst getName] .] 0]
  set cell [$inst getBBox]
  set found [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  if {[dict exists $spare_boxes $group]} {
    lassign [dict get $spare_boxes $group] x0 y0 x1 y1
    set found [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
      [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
  }
  dict set spare_boxes $group $found
}
dict for {group found} $spare_boxes {
  dict set spare_boxes $group [lmap value $found sign {-1 -1 1 1} {expr {double($value) / $unit + 1.5 * $sign}}]
}

proc box {area} {
  lassign $area left bottom right top
  foreach {x0 y0 x1 y1} [list $left $bottom $right $bottom $right $bottom $right $top \
      $right $top $left $top $left $top $left $bottom] {
    gui::add_ruler $x0 $y0 $x1 $y1 "" "" 0
  }
}

# DRAWING
# Highlights need the viewer, which opens here without a window. The spare groups are in one
# colour and the merge and root buffers in another, with each group's name beside it. Wires are
# left out, since they would hide the cells.
proc draw {} {
  foreach inst $::spare_cells {
    gui::highlight_inst [$inst getName] 0
  }
  foreach inst $::merge_cells {
    gui::highlight_inst [$inst getName] 1
  }
  set hidden {}
  foreach kind {Signal Clock Power Ground} {
    lappend hidden -display_option [list Nets/$kind false]
  }
  dict for {group area} $::spare_boxes {
    box $area
    lassign $area left bottom right top
    add_label -position [list $left $top] -anchor "bottom left" -color yellow -size 14 $group
  }
  box $::area
  lassign $::area left bottom right top
  add_label -position [list $right $top] -anchor "bottom left" -color cyan -size 16 "clock merge"
  save_image -resolution 0.08 {*}$hidden $::env(PICTURE_PNG)
  gui::clear_labels
  gui::clear_rulers
  save_image -area $::area -resolution 0.01 {*}$hidden $::env(PICTURE_ZOOM_PNG)
}
gui::show draw false
