source flow/setup.tcl
load_stage 2_power

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and flavor, with the same name and the same
# QN polarity. The two masters differ in pins, so the flop is made anew rather than swapped.
# The clock switch's flops and the reset synchronizers (DFFASRHQN, which has no twin) stay
# plain. SE goes to scan_en now, SI waits for the stitching after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  if {[string match u_clkctl.* $name]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFH${drive}_ASAP7_75t_${flavor}]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin for $master"
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  $inst rename "$name.plain"
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped, $kept switch flops kept plain"

save_stage 3_scan
