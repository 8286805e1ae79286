# LIBRARIES
# The slow corner, or the corners that a stage names in corners before it sources this file.
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
if {![info exists corners]} {
  set corners slow
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef

if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set libraries {}
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  # The kit has two fast RVT files of the simple gates; the first by name is of the same release
  # as the slow and typical ones.
  foreach flavor {RVT LVT SLVT} {
    foreach group {SEQ AO INVBUF OA SIMPLE} {
      dict lappend libraries $corner \
        [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_2*.lib*]] 0]
    }
  }
  dict lappend libraries $corner $platform/lib/NLDM/fakeram7_256x32.lib $platform/lib/NLDM/fakeregfile_64x64.lib
  foreach file [dict get $libraries $corner] {
    read_liberty {*}$scope $file
  }
}

source flow/cells.tcl
set_dont_use $dont_use_cells

# RUN
set_thread_count 8

# A constraint that names nothing, or does nothing, stops the flow.
proc read_checked_sdc {file} {
  with_output_to_variable messages { read_sdc $file }
  puts -nonewline $messages
  if {[string match "*WARNING*" $messages] || [string match "*ERROR*" $messages]} {
    error "constraints: $file does not read cleanly"
  }
}

# Signals stay on M2 to M7, above the M1 cell pins, and the clock trunks on M5 and M6; the
# nets into the clock pins route as signals do. M8 and M9 carry power only.
proc routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M5-M6
}

# The platform gives M8 and M9 no resistance, which stops any analysis of the grid: take the
# values of the extraction rules.
proc wire_values {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc load_stage {name} {
  read_db $::build/$name.odb
  read_checked_sdc constraints/flow.sdc
  wire_values
  routing_layers
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}
