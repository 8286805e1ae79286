set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]

# LIBRARIES
# Slow corner only. Every flavor is offered, and the dont-use list keeps flops and clock gates
# off SLVT. The macros come last, since the first library sets the units.
set platform $::env(PLATFORM_DIR)
set libraries {}
foreach flavor {RVT LVT SLVT} {
  foreach group {SEQ AO INVBUF OA SIMPLE} {
    lappend libraries [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib*]
  }
}
lappend libraries $platform/lib/NLDM/fakeram7_256x32.lib $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty {*}$libraries

source flow/cells.tcl
set_dont_use $dont_use_cells

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

set_thread_count 8

# REGISTERS
# Every register of the RTL keeps its name and polarity, constant and equal ones too, so that
# the checks against the RTL find each of them by name and scan reaches all of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# The units above 1,000 gates stay modules while logic is optimised across their borders, so
# that their gates carry the unit's name in the flat netlist, for the floorplan and the reports.
# The correlator length of the configuration, as the build gives it.
read_rtl -top bbrx -define BBRX_TAPS=$::env(TAPS) {*}$sources
set_keep_hierarchy -all -across -min_size 1000
read_sdc -read_dir /opt/signoff $sdc

# The clock cells behind the wrappers stay as written: gates, test muxes and the switch merge.
set_dont_touch [get_cells *.u_cell]

synthesize -effort high -stages $out/stages

# RESULTS
write_netlist -flat -paths $out/synth.v
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -group_path_count 3 > $out/synth_paths.txt
report_self_check > $out/synth_check.txt
