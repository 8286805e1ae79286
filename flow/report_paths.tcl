set mode $::env(MODE)
set corner $::env(CORNER)
set corners [list $corner]
source flow/setup.tcl
set_thread_count 4

# FINAL DATABASE
# One mode at one corner on extracted wires, as the stage reports time it. The flow constraints
# only time the clock gates that no sign-off mode reaches.
set database [expr {[info exists ::env(PATHS_DB)] ? $::env(PATHS_DB) : "$build/11_final.odb"}]
set sdc [expr {[info exists ::env(PATHS_SDC)] ? $::env(PATHS_SDC) : "constraints/$mode.sdc"}]
set name ${mode}_$corner

read_db $database
wire_values
routing_layers
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_checked_sdc $sdc
set_propagated_clock [all_clocks]

# PATH REPORTS
# Every line of a full report is read. A line of another shape stops the script, so that a
# changed report can never pass as an empty one. Under the flow constraints test_mode is free
# and selects the clock at every root, so its paths into a root's select reach the scan clock's
# reference pin and the timer cuts that loop (STA-7710); test_mode is static in every mode, and
# the sign-off modes hold it by case analysis.
set plain_lines {^(|-+|No paths found\.|\s*Delay\s+Time\s+Description|\[WARNING STA-(9771|7710)\] .*)$}
set step_names {^(clock \S+ \((rise|fall) edge\)|clock network delay \(propagated\)|input external delay|output external delay|clock uncertainty|clock reconvergence pessimism|library \S+ time|max_delay|min_delay|data (arrival|required) time)$}

proc read_paths {text} {
  set paths {}
  set last ""
  foreach line [split $text \n] {
    set line [string trimright $line]
    if {[regexp {^Startpoint: (\S+)(?: \((.*)\))?$} $line -> pin kind]} {
      set path [dict create start $pin start_kind $kind bounded 0 steps {} origin 0.0]
      set last [expr {$kind eq "" ? "start_kind" : ""}]
    } elseif {[regexp {^Endpoint: (\S+)(?: \((.*)\))?$} $line -> pin kind]} {
      dict set path end $pin
      dict set path end_kind $kind
      set last [expr {$kind eq "" ? "end_kind" : ""}]
    } elseif {[regexp {^\s+\((.*)\)$} $line -> kind] && $last ne ""} {
      dict set path $last $kind
      set last ""
    } elseif {[regexp {^Path Group: (.+)$} $line -> group]} {
      dict set path group $group
    } elseif {[regexp {^Path Type: (max|min)$} $line]} {
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) [v^] (\S+) \((.+)\)$} $line -> delay time pin cell]} {
      if {![dict exists $path arrival]} {
        dict lappend path steps [list $pin $cell $delay $time]
      }
    } elseif {[regexp {^\s*(-?[0-9.]+) [v^] \S+ \(.+\)$} $line]} {
    } elseif {[regexp {^\s*(?:(-?[0-9.]+)\s+)?(-?[0-9.]+)\s+(?:[v^] )?(.+)$} $line -> delay time step]
              && [regexp $::step_names $step]} {
      if {$step in {max_delay min_delay}} {
        dict set path bounded 1
      } elseif {$step eq "data arrival time" && ![dict exists $path arrival]} {
        dict set path arrival $time
      } elseif {$step in {"input external delay" "clock network delay (propagated)"} && ![dict exists $path arrival]} {
        dict set path origin $time
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
      foreach key {start end group arrival} {
        if {![dict exists $path $key]} {
          error "paths: a path without its $key ended at slack $slack"
        }
      }
      dict set path slack $slack
      lappend paths $path
      set last ""
    } elseif {![regexp $::plain_lines $line]} {
      error "paths: unparsed report line '$line'"
    }
  }
  return $paths
}

# Class, logic depth, the share of the data path's delay spent in nets, and the share of the
# capacitance that the path's cells drive which is wire. Extracted nets add little delay of their
# own, so the wire share shows better how much the wires load the cells.
proc describe {path} {
  set block [ord::get_db_block]
  set macro 0
  foreach key {start end} {
    set inst [$block findInst [dict get $path $key]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      set macro 1
    }
  }
  if {[dict get $path bounded]} {
    set class "bounded crossing"
  } elseif {[string match "input port*" [dict get $path start_kind]]} {
    set class "input port"
  } elseif {[string match "output port*" [dict get $path end_kind]]} {
    set class "output port"
  } elseif {$macro} {
    set class "macro pin"
  } else {
    set class "register to register"
  }

  set start [dict get $path start]
  set cells {}
  set wire 0.0
  set wire_load 0.0
  set load 0.0
  foreach step [dict get $path steps] {
    lassign $step pin cell delay
    if {$cell eq "in"} {
      continue
    }
    set pin [get_pins -quiet $pin]
    if {$cell eq "out" || [get_property $pin direction] eq "input"} {
      set wire [expr {$wire + $delay}]
      continue
    }
    set net [get_nets -of_objects $pin]
    set wire_load [expr {$wire_load + [get_property $net wire_capacitance]}]
    set load [expr {$load + [get_property $net capacitance]}]
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {$inst ne $start} {
      dict set cells $inst 1
    }
  }
  set data [expr {[dict get $path arrival] - [dict get $path origin]}]
  set wire_delay [expr {$data > 0 ? 100.0 * $wire / $data : 0.0}]
  set wire_share [expr {$load > 0 ? 100.0 * $wire_load / $load : 0.0}]
  return [list $class [dict size $cells] $wire_delay $wire_share]
}

proc checks {kind args} {
  with_output_to_variable text {
    report_checks -path_delay $kind -fields {input_pins} -digits 1 {*}$args
  }
  read_paths $text
}

set report [open $build/paths_$name.rpt w]
set failures 0
proc slack_text {slack} {
  if {$slack < 0} {
    incr ::failures
    return [format "%.1f VIOLATED" $slack]
  }
  format "%.1f" $slack
}

# WORST PATHS
# Setup at the slow corner, hold at the fast one and both at the typical one.
set kinds [dict get {slow max typical {max min} fast min} $corner]
if {$mode eq "flow"} {
  set kinds {}
}
foreach kind $kinds {
  set paths [lsort -real -index end [lmap path [checks $kind -group_path_count 3] {
    list [dict get $path start] [dict get $path end] {*}[describe $path] [dict get $path slack]
  }]]
  if {[llength $paths] < 3} {
    error "paths: only [llength $paths] $kind paths in $name"
  }
  puts $report "$name: worst [dict get {max setup min hold} $kind] paths"
  puts $report [format "  %-16s %-20s %5s %5s %5s  %s" slack class depth nets wire "startpoint -> endpoint"]
  foreach path [lrange $paths 0 2] {
    lassign $path start end class depth wire_delay wire_share slack
    puts $report [format "  %-16s %-20s %5d %4.0f%% %4.0f%%  %s -> %s" [slack_text $slack] $class $depth \
      $wire_delay $wire_share $start $end]
  }
  puts $report ""
}

# INTERFACES
# Worst slack from each group of inputs and to each group of outputs. A group is untimed where
# case analysis holds every port, or, for hold, where its setup paths are all bounded
# crossings, which the constraints pair with a false hold path. Any other group without a path
# is a fault of the constraints.
set interfaces {
  "operation in"   from {op_valid op_data[*]}
  "operation out"  to   {op_ready}
  "symbols out"    to   {sym_valid sym_data[*]}
  "symbols in"     from {sym_ready}
  "AHB-Lite in"    from {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}
  "AHB-Lite out"   to   {hrdata[*] hreadyout hresp}
  "sample"         from {smp_valid smp_a_*[*] smp_b_*[*] smp_rst_n}
  "core reset"     from {core_rst_n}
  "scan in"        from {scan_in[*]}
  "scan enable"    from {scan_en}
  "test mode"      from {test_mode}
  "scan out"       to   {scan_out[*]}
}

# A port is reported by its name, a pin by its name on the instance.
proc constant {object} {
  with_output_to_variable text { report_constant $object }
  lassign [string trim $text] label value
  if {$label ne [get_name $object] || $value ni {0 1 X}} {
    error "paths: no logic value of [get_full_name $object] in '$text'"
  }
  expr {$value ne "X"}
}

set untimed "not timed in this mode"
if {$mode ne "flow"} {
  puts $report "$name: worst slack of each interface (ps)"
  puts $report [format "  %-14s %-24s %s" interface setup hold]
  foreach {interface side names} $interfaces {
    set ports [get_ports $names]
    if {![llength $ports]} {
      error "paths: no ports $names"
    }
    set held 1
    foreach port $ports {
      if {![constant $port]} {
        set held 0
      }
    }
    set cells {}
    set bounded 1
    foreach kind {max min} {
      set paths [checks $kind -$side $ports -group_path_count 1]
      if {[llength $paths]} {
        set worst [tcl::mathfunc::min {*}[lmap path $paths { dict get $path slack }]]
        lappend cells [slack_text $worst]
        foreach path $paths {
          if {![dict get $path bounded]} {
            set bounded 0
          }
        }
      } elseif {$held || ($kind eq "min" && $bounded && [llength $cells] && [lindex $cells 0] ne $untimed)} {
        lappend cells $untimed
      } else {
        error "paths: no [dict get {max setup min hold} $kind] path [dict get {from from to to} $side] $interface in $name"
      }
    }
    puts $report [format "  %-14s %-24s %s" $interface {*}$cells]
  }
  puts $report ""
}

# SWITCH CLOCK GATES
# The gate cell under each wrapper, and its enable input: the one input that is neither its
# clock nor tied off, since the wrappers tie the test enable. A gate that a sign-off mode leaves
# untimed must have its enable held there by case analysis.
puts $report "$name: clock gate enables of the switch (ps)"
puts $report [format "  %-12s %-44s %-24s %s" gate "enable pin" setup hold]
set gates {}
foreach wrapper {u_gate_wl u_gate_cl u_gate_scan} {
  set found [get_cells -filter "is_clock_gate" u_clkctl.u_switch.$wrapper.*]
  if {[llength $found] != 1} {
    error "paths: [llength $found] clock gates under u_clkctl.u_switch.$wrapper"
  }
  set enables {}
  foreach pin [get_pins -of_objects $found -filter "direction == input"] {
    if {[get_property [get_property $pin liberty_port] is_clock]} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1 && [get_property [get_property $driver liberty_port] function] in {0 1}} {
      continue
    }
    lappend enables $pin
  }
  if {[llength $enables] != 1} {
    error "paths: [llength $enables] enable inputs on [get_full_name $found]"
  }
  set enable [lindex $enables 0]

  set cells {}
  foreach kind {max min} {
    set paths [checks $kind -to $enable]
    if {[llength $paths]} {
      lappend cells [slack_text [tcl::mathfunc::min {*}[lmap path $paths { dict get $path slack }]]]
    } elseif {[constant $enable]} {
      lappend cells $untimed
    } else {
      error "paths: no [dict get {max setup min hold} $kind] check at [get_full_name $enable] in $name"
    }
  }
  puts $report [format "  %-12s %-44s %-24s %s" $wrapper [get_full_name $enable] {*}$cells]
  dict set gates $wrapper $cells
}
puts $report ""

set table [open $build/paths_$name.gates w]
dict for {wrapper cells} $gates {
  puts $table [join [list $wrapper {*}$cells] \t]
}
close $table

# PULSE WIDTH
# The narrowest high or low pulse at any clock pin against its cell's minimum. The propagated
# rise and fall delays of the tree are counted, so the low phase that the merge gate and the
# tree narrow is judged here.
with_output_to_variable text {
  report_check_types -min_pulse_width -format end
}
set widths 0
foreach line [split $text \n] {
  if {[regexp {^(\S+) \((high|low)\)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> pin level required actual slack]} {
    puts $report [format "%s: narrowest pulse %.1f ps %s at %s, %.1f ps required, slack %s" $name $actual $level \
      $pin $required [slack_text $slack]]
    incr widths
  }
}
if {$widths != 1} {
  error "paths: no pulse width check read in $name"
}
puts $report ""

# The flow session closes the corner. It names the modes that time each gate, and gives its own
# figures for a gate that none of them times.
if {$mode eq "flow"} {
  set timed {}
  foreach signoff_mode {wlan cellular shift} {
    set file $build/paths_${signoff_mode}_$corner.gates
    if {![file exists $file]} {
      error "paths: no $file; run the sign-off modes first"
    }
    set source [open $file]
    while {[gets $source line] >= 0} {
      lassign [split $line \t] wrapper setup hold
      if {$setup ne $untimed} {
        dict lappend timed $wrapper $signoff_mode
      }
    }
    close $source
  }
  dict for {wrapper cells} $gates {
    if {[dict exists $timed $wrapper]} {
      puts $report [format "%s: %s is timed in %s" $name $wrapper [join [dict get $timed $wrapper] ", "]]
    } elseif {[lindex $cells 0] eq $untimed} {
      error "paths: $wrapper is timed neither in a sign-off mode nor by the flow constraints"
    } else {
      puts $report [format "%s: %s is timed in no sign-off mode, where case analysis holds its enable; the flow constraints give setup %s, hold %s" \
        $name $wrapper {*}$cells]
    }
  }
}
close $report

if {$failures} {
  puts "paths: $failures negative slacks in $name"
  exit 1
}
