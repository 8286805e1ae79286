set database $::env(CHECK_DB)
set slvt_limit 32.0

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "vt check: no design in $database"
}

# COUNT
# Every standard cell counts, clock tree, repair and tie cells included. Taps, fill and decap are
# left out because their number follows the rows and the free area, not the logic, so counting
# them would let empty space lower the share. Macros have no flavor.
set cells 0
set slvt 0
set left_out {}
set slvt_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr left_out macros
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr left_out taps
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    dict incr left_out "fill and decap"
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
    error "vt check: [$inst getName] is a $name, of no known flavor"
  }
  incr cells
  if {$flavor eq "SL"} {
    incr slvt
    if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
      lappend slvt_flops "[$inst getName] ($name)"
    }
  }
}
if {$cells == 0} {
  error "vt check: no standard cells in $database"
}

# REPORT
set share [expr {100.0 * $slvt / $cells}]
puts "vt check on $database"
puts [format "%-22s %8d" "standard cells" $cells]
puts [format "%-22s %8d  %5.1f%% (limit %.0f%%)" SLVT $slvt $share $slvt_limit]
puts [format "%-22s %8d" "SLVT flops and latches" [llength $slvt_flops]]
dict for {kind count} $left_out {
  puts [format "%-22s %8d" "left out: $kind" $count]
}
foreach flop [lrange $slvt_flops 0 19] {
  puts "SLVT register: $flop"
}

# The plan keeps every register off SLVT, so SLVT stays for late logic and the clock tree.
set failures {}
if {$share > $slvt_limit} {
  lappend failures [format "SLVT share %.1f%% is over %.0f%%" $share $slvt_limit]
}
if {[llength $slvt_flops]} {
  lappend failures "SLVT registers: [llength $slvt_flops]"
}
foreach failure $failures {
  puts "MISS: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "vt check: pass"
