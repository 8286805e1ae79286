# LIBRARIES
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef

foreach flavor {RVT LVT SLVT} {
  foreach group {SEQ AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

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

# Signals stay on M2 to M7, above the M1 cell pins. M8 and M9 carry power only.
proc routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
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
