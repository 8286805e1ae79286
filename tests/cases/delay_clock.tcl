# Deliberate fault: a database with a delay cell in front of one port register's clock pin
# (register), in the WLAN branch ahead of the clock switch's merge gate (branch), or in front of
# the clock root buffer (root), which clock-check refuses.
set kind $::env(FAULT)
set good $::env(GOOD_DB)
set bad $::env(BAD_DB)

read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*]
read_db $good

switch $kind {
  register {
    set load [get_pins {u_symout.sym_valid_q$_DFF_P_/CLK}]
  }
  branch {
    # The flow keeps the switch's cells untouched.
    unset_dont_touch [get_cells u_clkctl.u_switch.u_merge.u_cell]
    set load [get_pins u_clkctl.u_switch.u_merge.u_cell/A]
  }
  root {
    set merge [get_cells -quiet u_clkctl.u_switch.u_merge.u_out]
    if {![llength $merge]} {
      set merge [get_cells u_clkctl.u_switch.u_merge.u_cell]
    }
    set load [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $merge -filter "direction == output"]] \
      -filter "direction == input"]
    unset_dont_touch [get_cells -of_objects $load]
  }
  default {
    error "fault kind must be register, branch or root, not '$kind'"
  }
}
if {[llength $load] != 1} {
  error "no pin for the $kind fault in $good"
}

set block [ord::get_db_block]
set instance [$block findInst [get_full_name [get_cells -of_objects $load]]]
lassign [$instance getLocation] x y
set unit [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $load -buffer_name fault_delay \
  -net_name fault_clock -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]

write_db $bad
puts "wrote $bad with a delay cell in front of [get_full_name $load]"
