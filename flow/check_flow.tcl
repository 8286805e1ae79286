source flow/setup.tcl
load_stage 5_stitched

set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# load_stage has already stopped on a constraint that names or does nothing.
with_output_to_variable found { check_setup -unconstrained_endpoints -no_clock -verbose }
puts -nonewline $found
if {[string match "*Warning*" $found]} {
  lappend failures "unconstrained endpoints or unclocked registers under the flow constraints"
}

# MACROS
# Placed and fixed, in orientation N or FN, on the manufacturing grid, inside the core and clear
# of one another.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core_area [$block getCoreArea]
set die [$block getDieArea]
set corners [[$block getDieAreaPolygon] getPoints]
set notch_x [lindex [lsort -integer -unique [lmap point $corners {lindex $point 0}]] 1]
set notch_y [lindex [lsort -integer -unique [lmap point $corners {lindex $point 1}]] 1]
set margin [expr {[$core_area xMin] - [$die xMin]}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core_area xMin] || [$box yMin] < [$core_area yMin]
      || [$box xMax] > [$core_area xMax] || [$box yMax] > [$core_area yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$box xMax] > $notch_x - $margin && [$box yMax] > $notch_y - $margin} {
    lappend failures "macro $name reaches into the notch"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]
        && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 9} {
  lappend failures "found [llength $macros] macros, not 9"
}

# SUPPLIES
# Every supply pin on its net, and each net one connected grid.
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend failures "[$inst getName]/[[$pin getMTerm] getName] is not on $wanted"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  error "checks: [llength $failures] failures"
}
puts "checks: constraints, macros and supplies pass"
