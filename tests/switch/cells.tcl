lassign $argv models folder

# CELL MODELS WITH TIMING
# The kit models only the R flavor, and the L and SL cells behave alike, so each flavor gets a
# renamed copy. The kit's clock gate stays, because its specify block carries the gate's delays.
#
# Every clock net is unknown at time zero until the tree's delay has passed, and the kit's flop
# tables turn a flop unknown when its data moves under an unknown clock or its clock settles
# from unknown to low. That wipes the random start before the first real edge, so the copies
# keep the state in those two cases. A real rising edge is treated as in the kit.
set rows {
  altos_dff {"? (x0) ? ? : ? : -;" "?  x   * ? : ? : -;"}
  altos_dff_sr_0 {"? (x0) ? 0 0 ? : ? : -;" "?  x   * 0 0 ? : ? : -;"}
  altos_dff_sr_1 {"? (x0) ? 0 0 ? : ? : -;" "?  x   * 0 0 ? : ? : -;"}
}

file mkdir $folder
foreach model [lsort [glob $models/asap7sc7p5t_*.v $models/empty.v]] {
  set file [open $model]
  set text [read $file]
  close $file

  set added 0
  set lines {}
  set primitive ""
  foreach line [split $text \n] {
    regexp {^primitive (\w+) } $line -> primitive
    lappend lines $line
    if {$line eq "\ttable" && [dict exists $rows $primitive]} {
      foreach row [dict get $rows $primitive] {
        lappend lines "\t\t$row"
      }
      incr added
    }
    if {[string match endprimitive* $line]} {
      set primitive ""
    }
  }
  set text [join $lines \n]

  foreach flavor {R L SL} {
    set file [open $folder/${flavor}_[file tail $model] w]
    puts -nonewline $file [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$flavor]
    close $file
  }
  if {$added} {
    puts "cells: [file tail $model], $added flop tables changed"
  }
}
