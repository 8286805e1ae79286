# MODES
# With the tree built, the port budgets count from a register at the mean clock arrival, so the
# constraints are read again once the wires are estimated. The flow constraints cover wlan and
# shift with scan_en and test_mode free. Cellular adds its own budgets, and shift its tester
# budgets on every port: there the sample inputs reach the FIFO macro's write pins with no
# register between. Every mode is timed at each corner of the stage.
#
# They are read unchecked here. With test_mode free, its input delay may count from a register
# whose clock passes a test mux that test_mode selects, and the timer warns of that loop, which
# ends only the mux select's own gating check. Every stage before the tree reads the flow
# constraints checked, and the stage reports read each sign-off mode checked, one to a session.
set ::clock_tree_built 1
set_mode flow
read_sdc constraints/flow.sdc
foreach mode {cellular shift} {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
  }
  read_sdc constraints/$mode.sdc
}
