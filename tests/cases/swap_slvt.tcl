# Deliberate fault: a database with logic cells swapped to SLVT up to two fifths of its instances
# (share), or with one scan flop swapped to SLVT (flop), which vt-check refuses.
set kind $::env(FAULT)
set good $::env(GOOD_DB)
set bad $::env(BAD_DB)
if {$kind ni {share flop}} {
  error "fault kind must be share or flop, not '$kind'"
}

read_db $good
set db [ord::get_db]
set block [ord::get_db_block]

proc swap {inst} {
  set name [[$inst getMaster] getName]
  set twin [$::db findMaster [regsub {_(R|L)$} $name _SL]]
  if {$twin eq "NULL"} {
    return 0
  }
  $inst swapMaster $twin
  return 1
}

set swapped 0
set wanted [expr {[llength [$block getInsts]] * 2 / 5}]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(R|L)$} $name] || [[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch]} {
    continue
  }
  set sequential [regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]
  if {$kind eq "share" && !$sequential && $swapped < $wanted} {
    incr swapped [swap $inst]
  } elseif {$kind eq "flop" && [string match SDF* $name]} {
    incr swapped [swap $inst]
    break
  }
}
if {$swapped == 0} {
  error "no cell to swap in $good"
}

write_db $bad
puts "wrote $bad with $swapped cells swapped to SLVT"
