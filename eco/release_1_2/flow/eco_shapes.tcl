source flow/setup.tcl

# SHAPES OF THE ECO
# The boxes of the cells that the ECO added and of every wire and via of the nets that it added
# or rerouted, as its report names them, in um, for the count of the DRC windows that they touch.
read_db $build/11_final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set output [open $::env(SHAPES) w]

proc box_line {kind name box} {
  set values [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [expr {double($value) / $::units}]
  }]
  return [join [concat $kind [list $name] $values] \t]
}

# CELLS
set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_ahb.u_regs.eco1_* $name] || [string match u_ahb.u_regs.g_revision* $name]} {
    puts $output [box_line cell $name [$inst getBBox]]
    incr cells
  }
}

# NETS
set report [open $build/eco.rpt]
set names {}
foreach line [split [read $report] \n] {
  if {[regexp {^eco: (rerouted|new): (.*)$} $line -> kind list]} {
    lappend names {*}$list
  }
}
close $report
if {$cells == 0 || [llength $names] == 0} {
  error "eco shapes: no ECO cells or no changed nets in $build"
}

set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco shapes: net $name has no wire"
  }
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      puts $output [box_line wire $name [$path_shape cget -shape]]
      incr shapes
    }
  }
}
close $output
puts "eco shapes: $cells cells, [llength $names] nets with $shapes wire and via shapes"
