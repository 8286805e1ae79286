source flow/setup.tcl
read_db $build/11_final.odb

# BUMPS
# The chip's bumps land on the M9 straps: VDD on a 50 um grid, VSS on the same grid moved by half
# a pitch in x and y. Each bump is a 16 um square, and it feeds every strap of its rail under it,
# given as points every 2 um along the middle of the strap. A bump must lie wholly on the die and
# clear of the notch.
set pitch 50.0
set patch 16.0
set step 2.0
set origins {VDD {25.0 25.0} VSS {50.0 50.0}}
set output $::env(POWER_TOML)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $unit}]
set height [expr {double([$die yMax]) / $unit}]
set outline [[$block getDieAreaPolygon] getPoints]
set notch_x [expr {double([lindex [lsort -integer -unique [lmap point $outline {lindex $point 0}]] 1]) / $unit}]
set notch_y [expr {double([lindex [lsort -integer -unique [lmap point $outline {lindex $point 1}]] 1]) / $unit}]
set half [expr {$patch / 2}]

# M9 boxes of a supply net, in microns.
proc straps {name} {
  set found {}
  foreach wire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend found [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          expr {double($value) / $::unit}
        }]
      }
    }
  }
  return $found
}

set lines {}
dict for {net origin} $origins {
  lassign $origin x0 y0
  set boxes [straps $net]
  set points {}
  set bumps 0
  for {set x $x0} {$x + $half <= $width} {set x [expr {$x + $pitch}]} {
    for {set y $y0} {$y + $half <= $height} {set y [expr {$y + $pitch}]} {
      if {$x - $half < 0 || $y - $half < 0 || ($x + $half > $notch_x && $y + $half > $notch_y)} {
        continue
      }
      set fed 0
      foreach box $boxes {
        lassign $box left bottom right top
        set low [expr {max($bottom, $y - $half)}]
        set high [expr {min($top, $y + $half)}]
        set middle [expr {($left + $right) / 2}]
        if {$middle < $x - $half || $middle > $x + $half || $low > $high} {
          continue
        }
        for {set along $low} {$along <= $high + 1e-6} {set along [expr {$along + $step}]} {
          lappend points [format {["M9", %.3f, %.3f]} $middle $along]
        }
        incr fed
      }
      if {!$fed} {
        error "power sources: no $net strap on M9 under the bump at $x $y"
      }
      incr bumps
    }
  }
  puts "power sources: $net, $bumps bumps, [llength $points] points"
  lappend lines "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}

set file [open $output w]
puts $file "\[power\]"
puts $file [join $lines \n]
close $file
