source flow/setup.tcl

read_verilog $build/synth/synth.v
link_design bbrx
read_checked_sdc constraints/flow.sdc
wire_values

# OUTLINE
# An L with a 3:2 bounding box and the north-east quarter cut out, of the size that the
# configuration's settings give (DIE_WIDTH and DIE_HEIGHT, in um: the width a multiple of two
# sites, 0.108 um, and the height of two rows, 0.54 um, so that the notch's edges lie on the
# site and row grids too). The core keeps 1.08 um (four rows, twenty sites) from
# every edge, so that rows and sites start on the die's grid. For bbrx, sized from the first
# synthesis for 53% over the L core: 8,001 um2 of cells, 824 um2 more for 11,300 scan flops, 10%
# on both for repair and the clock tree, 3,043 um2 of macros by their LEF outlines and 80 um2 of
# taps need an L core of 24,208 um2; its 223.56 x 149.04 um die has 24,189 um2. The records of
# the runs give the derivation of each outline.
set margin 1.08
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]

set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core [list $margin $margin \
  [expr {$die_width - $margin}] $margin \
  [expr {$die_width - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$die_height - $margin}] \
  $margin [expr {$die_height - $margin}]]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl
routing_layers

# MACROS
# Corners on the site grid of the core, and on a row edge that is also an M4 track. The
# memories' pins are M4 bars a whole number of track pitches (48 nm) above their corner, and the
# router reaches them only on a track; every eighth row edge (2.16 um) is on both grids.
proc on_grid {x y} {
  set site 0.054
  set rows 2.16
  list [expr {$::margin + floor(($x - $::margin) / $site + 1e-6) * $site}] \
       [expr {floor($y / $rows + 1e-6) * $rows}]
}

set block [ord::get_db_block]
set banks {}
set fifo {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x32 { dict set banks [$inst getName] $inst }
    fakeregfile_64x64 { lappend fifo $inst }
  }
}
set banks [lmap name [lsort -dictionary [dict keys $banks]] {dict get $banks $name}]
if {[llength $banks] != 8 || [llength $fifo] != 1} {
  error "floorplan: expected 8 banks and 1 FIFO macro, found [llength $banks] and [llength $fifo]"
}

# Eight banks as a 2 x 4 block in the centre, west of the notch corner and across the line
# between the south band and the north-west arm. Each pair faces a shared channel (FN on the
# west with its pins east, N on the east with its pins west) that holds the bank registers and
# the rotate crossbar. The pairs stand back to back and abut exactly, since snapping each to the
# site grid left 10 nm between their obstructions, which breaks the spacing rules. The rows
# stand 0.48 um apart: abutting, the lowest pins of the upper row lay 48 nm above the lower
# row's obstruction, where the router could not reach them.
set bank_width 8.36
set bank_height 42.0
set row_gap 0.48
set channel 10.8
set block_width [expr {4 * $bank_width + 2 * $channel}]
set corner_gap 20.0
set block_east [expr {$notch_x - $margin - $corner_gap}]
set block_west [expr {$block_east - $block_width}]
set block_south [lindex [on_grid 0 [expr {$notch_y - $margin - $bank_height - $row_gap / 2}]] 1]
set west_pair [lindex [on_grid [expr {$block_west + $bank_width + $channel}] 0] 0]
set columns [list \
  [list [lindex [on_grid $block_west 0] 0] MY] \
  [list $west_pair R0] \
  [list [expr {$west_pair + $bank_width}] MY] \
  [list [lindex [on_grid [expr {$west_pair + 2 * $bank_width + $channel}] 0] 0] R0]]
set channels {}
foreach index {0 1 2 3 4 5 6 7} {
  lassign [lindex $columns [expr {$index % 4}]] x orientation
  set y [expr {$block_south + ($index / 4) * ($bank_height + $row_gap)}]
  place_macro -macro_name [[lindex $banks $index] getName] -location [list $x $y] -orientation $orientation -exact
  if {$index % 2 == 0 && $index < 4} {
    lappend channels [expr {$x + $bank_width}]
  }
}

# The FIFO macro under the notch's inner edge, next to the sample pins and east of the clock
# root at the corner, with its pins east toward the delay line.
set fifo_height 28.0
set halo 1.08
lassign [on_grid [expr {$notch_x + 6.0}] [expr {$notch_y - $margin - $halo - $fifo_height}]] x y
place_macro -macro_name [[lindex $fifo 0] getName] -location [list $x $y] -orientation MY -exact

foreach inst [concat $banks $fifo] {
  $inst setPlacementStatus FIRM
}

# CHANNEL MOUTHS
# Soft blockages over both ends of each bank channel keep the global placer from closing the
# mouths with logic that has no business there, so the channel's wires can leave it.
set block_top [expr {$block_south + 2 * $bank_height + $row_gap}]
set block_bottom $block_south
foreach west $channels {
  set east [expr {$west + $channel}]
  create_blockage -soft -region [list $west [expr {$block_bottom - 3.0}] $east [expr {$block_bottom + 3.0}]]
  create_blockage -soft -region [list $west [expr {$block_top - 3.0}] $east [expr {$block_top + 3.0}]]
}

# TAPS
# Rows stop 1.08 um short of every macro, which is the halo.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# Each interface on its own stretch of edge, bits in order, centred on routing tracks. Pins on
# the west edge and the notch's upright edge are on M4, those on the south edge and the notch's
# lower edge on M5; each shape lies inside the die and touches its edge.
proc edge_pins {ports edge from to} {
  set count [llength $ports]
  set step [expr {($to - $from) / max(1, $count - 1)}]
  set length 0.084
  set index 0
  foreach port $ports {
    set along [expr {$from + $index * $step}]
    switch $edge {
      west {
        set y [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $port -layer M4 -location [list [expr {$length / 2}] $y] -pin_size [list $length 0.024]
      }
      notch_upright {
        set y [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $port -layer M4 -location [list [expr {$::notch_x - $length / 2}] $y] -pin_size [list $length 0.024]
      }
      south {
        set x [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $port -layer M5 -location [list $x [expr {$length / 2}]] -pin_size [list 0.024 $length]
      }
      notch_lower {
        set x [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $port -layer M5 -location [list $x [expr {$::notch_y - $length / 2}]] -pin_size [list 0.024 $length]
      }
    }
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Synthesizer clocks side by side at the inner corner, the sample port east of them over the FIFO.
edge_pins {clk_wl clk_cl} notch_lower [expr {$notch_x + 0.6}] [expr {$notch_x + 1.2}]
set sample [concat clk_smp smp_rst_n smp_valid [bus smp_a_i 10] [bus smp_a_q 10] [bus smp_b_i 10] [bus smp_b_q 10]]
edge_pins $sample notch_lower [expr {$notch_x + 4.0}] [expr {$notch_x + 40.0}]

# Core reset and the test clock and mode on the notch's upright edge, just above the corner.
edge_pins {core_rst_n scan_clk test_mode} notch_upright [expr {$notch_y + 1.0}] [expr {$notch_y + 3.0}]

# Operation port on the south half of the west edge, AHB-Lite on the north half.
set operation [concat op_valid [bus op_data 64] op_ready]
edge_pins $operation west 12.0 [expr {$notch_y - 8.0}]
set host [concat hclk hresetn hsel [bus haddr 12] [bus htrans 2] hwrite [bus hsize 3] [bus hwdata 32] hready \
  [bus hrdata 32] hreadyout hresp]
edge_pins $host west [expr {$notch_y + 8.0}] [expr {$die_height - 8.0}]

# Soft symbols on the south edge below the slices, scan east of them.
set symbols [concat sym_valid [bus sym_data 32] sym_ready]
edge_pins $symbols south 6.0 40.0
set scan scan_en
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
edge_pins $scan south 46.0 76.0

# CLOCK ROOTS
# The switch's gates and merge sit right behind the synthesizer pins at the inner corner, so the
# way from either pin to the clk_core root stays short and alike. Each test mux sits behind its
# own clock pin. They are fixed before placement, on free sites of the nearest row.
proc pin_centre {port} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_behind {name port dx dy} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  lassign [pin_centre $port] x y
  set x [expr {$x + round($dx * $unit)}]
  set y [expr {$y + round($dy * $unit)}]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no instance $name"
  }
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    error "floorplan: no row near $port for $name"
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [$row getSpacing]
  set start [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  set found ""
  for {set step 0} {$step < 200 && $found eq ""} {incr step} {
    foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$left < [$box xMin] || $left + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach other [$block getInsts] {
        if {[$other getPlacementStatus] eq "NONE"} {
          continue
        }
        set them [$other getBBox]
        if {[$them yMin] < [$box yMax] && [$them yMax] > [$box yMin]
            && [$them xMin] < $left + $width && [$them xMax] > $left} {
          set free 0
          break
        }
      }
      if {$free} {
        set found $left
        break
      }
    }
  }
  if {$found eq ""} {
    error "floorplan: no free sites near $port for $name"
  }
  set left $found
  $inst setOrient [$row getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus FIRM
}

place_behind u_clkctl.u_switch.u_gate_wl.u_cell clk_wl 0 -1.5
place_behind u_clkctl.u_switch.u_gate_cl.u_cell clk_cl 0 -1.5
place_behind u_clkctl.u_switch.u_merge.u_cell clk_wl -0.5 -2.0
if {[$block findInst u_clkctl.u_switch.u_merge.u_out] ne "NULL"} {
  place_behind u_clkctl.u_switch.u_merge.u_out clk_wl -0.5 -2.0
  place_behind u_clkctl.u_switch.u_merge.u_low clk_wl -0.5 -2.0
}
place_behind u_clkctl.u_switch.u_gate_scan.u_cell scan_clk -1.5 0
place_behind u_clkctl.u_smp_mux.u_cell clk_smp 0 -1.5
place_behind u_clkctl.u_hclk_mux.u_cell hclk 1.5 0

# SPARE CELLS
if {[info exists ::env(SPARE_AREA)] && $::env(SPARE_AREA) ne ""} {
  source flow/spares.tcl
}

# SEEDS
# Global placement starts from the regions of the plan, each unit's cells strewn over its own,
# and then refines what the data flow gives. The matched filter and the ingest take the
# south-east quarter under the notch. The sixteen slices form a 4 x 4 array in the west between
# the banks and the edge, the operation decoder sits at the middle of that edge and the symbol
# collector at its south end. The AHB slave takes the north-west by its pins, and the bank
# registers, crossbar, trigger and store unit the centre around the banks.
set core_east [expr {$die_width - $margin}]
set core_north [expr {$die_height - $margin}]
set notch_west [expr {$notch_x - $margin}]
set notch_south [expr {$notch_y - $margin}]
set west_edge [expr {$block_west - $halo}]
set arm_south [expr {$block_top + $halo}]

set south_east [list $notch_west $margin $core_east $notch_south]
set seeds [dict create \
  u_mf $south_east \
  u_ingest $south_east \
  u_symout [list $margin $margin $west_edge 20.0] \
  u_opif [list $margin 50.0 12.0 80.0] \
  u_xchg [list $margin 20.0 $west_edge $arm_south] \
  u_ahb [list $margin $arm_south $block_west $core_north] \
  u_trig [list $block_east $block_bottom $notch_west $arm_south] \
  u_store [list $block_east $block_bottom $notch_west $arm_south]]
set slice_width [expr {($west_edge - $margin) / 4}]
set slice_height [expr {($arm_south - 20.0) / 4}]
for {set slice 0} {$slice < 16} {incr slice} {
  set x [expr {$margin + ($slice % 4) * $slice_width}]
  set y [expr {20.0 + ($slice / 4) * $slice_height}]
  dict set seeds "u_slice\[$slice\]" [list $x $y [expr {$x + $slice_width}] [expr {$y + $slice_height}]]
}
set centre [list $block_west $block_bottom $notch_west $arm_south]

expr {srand(1)}
set unit [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE"} {
    continue
  }
  set owner [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
  lassign $centre x0 y0 x1 y1
  if {[dict exists $seeds $owner]} {
    lassign [dict get $seeds $owner] x0 y0 x1 y1
  }
  $inst setLocation [expr {round(($x0 + rand() * ($x1 - $x0)) * $unit)}] \
    [expr {round(($y0 + rand() * ($y1 - $y0)) * $unit)}]
  $inst setPlacementStatus PLACED
}

# FENCE
# The seeds alone let the trigger drift into the quarter beside the filter's results, so the
# filter and the ingest are also fenced into it, and the trigger stays outside. The flops that
# the scan swap makes anew join the fence of the flop that they replace.
set fence [odb::dbRegion_create $block south_east]
$fence setRegionType INCLUSIVE
odb::dbBox_create $fence {*}[lmap value $south_east {expr {round($value * $unit)}}]
set group [odb::dbGroup_create $fence south_east]
foreach inst [$block getInsts] {
  set owner [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
  if {$owner in {u_mf u_ingest} && [$inst getPlacementStatus] ne "FIRM"} {
    $group addInst $inst
  }
}

save_stage 1_floorplan
