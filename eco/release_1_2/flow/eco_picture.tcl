set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

# ECO AREA
# The box around the new cells, from the decoder by the address registers to the gates at the
# west edge, with 2 um around it.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set box {}
foreach inst [$block getInsts] {
  if {![string match u_ahb.u_regs.eco1_* [$inst getName]]
      && ![string match u_ahb.u_regs.g_revision* [$inst getName]]} {
    continue
  }
  set cell [$inst getBBox]
  if {$box eq {}} {
    set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  }
  set box [list [expr {min([lindex $box 0], [$cell xMin])}] [expr {min([lindex $box 1], [$cell yMin])}] \
    [expr {max([lindex $box 2], [$cell xMax])}] [expr {max([lindex $box 3], [$cell yMax])}]]
}
if {$box eq {}} {
  error "picture: no ECO cells in $::env(PICTURE_DEF)"
}
set area [lmap value $box sign {-1 -1 1 1} {expr {double($value) / $unit + 2.0 * $sign}}]
set zoom_png [file rootname $::env(PICTURE_PNG)]_zoom.png
if {[info exists ::env(PICTURE_ZOOM_PNG)]} {
  set zoom_png $::env(PICTURE_ZOOM_PNG)
}

# DRAWING
# Highlights need the viewer, so the drawing runs in one that opens without a window and closes
# when it is done. The new gates are in one colour, the tie pairs in another and the new nets
# in a third. Other wires are left out, since they would hide the cells.
proc draw {} {
  foreach inst [$::block getInsts] {
    if {[string match u_ahb.u_regs.eco1_* [$inst getName]]} {
      gui::highlight_inst [$inst getName] 0
    } elseif {[string match u_ahb.u_regs.g_revision* [$inst getName]]} {
      gui::highlight_inst [$inst getName] 1
    }
  }
  foreach net [$::block getNets] {
    if {[string match u_ahb.u_regs.eco1_* [$net getName]]} {
      gui::highlight_net [$net getName] 3
    }
  }
  set hidden {}
  foreach kind {Signal Clock Power Ground} {
    lappend hidden -display_option [list Nets/$kind false]
  }
  lassign $::area left bottom right top
  foreach {x0 y0 x1 y1} [list $left $bottom $right $bottom $right $bottom $right $top \
      $right $top $left $top $left $top $left $bottom] {
    gui::add_ruler $x0 $y0 $x1 $y1 "" "" 0
  }
  add_label -position [list $right $top] -anchor "bottom right" -color yellow -size 20 "ECO 1"
  save_image -resolution 0.08 {*}$hidden $::env(PICTURE_PNG)
  gui::clear_labels
  gui::clear_rulers
  save_image -area $::area -resolution 0.02 {*}$hidden $::zoom_png
}
gui::show draw false
