# CORNER PARASITICS
# Sign-off times the slow corner at 1.12 times the extracted capacitance and the fast corner at
# 0.88 times. The platform's estimate is taken again for each corner with the same factors, so
# that every repair in the flow aims at the figures that sign-off reads.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file

foreach {rc_corner rc_factor} {slow 1.12 fast 0.88} {
  foreach line $rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
    set scaled {}
    set scale_next 0
    foreach word $arguments {
      if {$scale_next} {
        set word [expr {$word * $rc_factor}]
      }
      set scale_next [expr {$word eq "-capacitance"}]
      lappend scaled $word
    }
    $command {*}$scaled -corner $rc_corner
  }
}
