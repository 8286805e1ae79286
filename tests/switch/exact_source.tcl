lassign $argv source copy

set file [open $source]
set text [read $file]
close $file

# EXACT CLK_WL HALVES
# The testbench rounds each half of clk_wl up to the picosecond. The copy keeps the period of
# +period_ns as given and hands its odd femtosecond to the high phase, so 0.909091 ns runs as
# 454.546 ps high and 454.545 ps low.
set changes {
  "  realtime half_wl = 0.455;\n"
  "  realtime half_wl = 0.455;\n  realtime high_wl = 0.455;\n"

  "      // Both phases are rounded up to the picosecond so that no phase falls below half the period.\n"
  "      // The high phase takes the odd femtosecond.\n"

  "      half_wl = \$ceil(period * 1000.0 / 2.0) / 1000.0;\n"
  "      half_wl = period / 2.0;\n      high_wl = \$ceil(period * 1.0e6 / 2.0) / 1.0e6;\n"

  "      #(half_wl);\n      clk_wl = wl_run"
  "      #(clk_wl ? high_wl : 2.0 * half_wl - high_wl);\n      clk_wl = wl_run"
}
foreach {old new} [subst -nocommands -novariables $changes] {
  set count [regexp -all "***=$old" $text]
  if {$count != 1} {
    error "exact source: [string trim [lindex [split $old \n] 0]] found $count times in $source"
  }
  set text [string map [list $old $new] $text]
}

set file [open $copy w]
puts -nonewline $file $text
close $file
