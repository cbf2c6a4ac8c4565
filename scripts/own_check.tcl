proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# A file given for a test of a check adds its own constraints
proc read_extra_constraints {} {
  if {![info exists ::env(EXTRA_CONSTRAINTS)]} {
    return
  }
  if {![file exists $::env(EXTRA_CONSTRAINTS)]} {
    fail "no constraints at $::env(EXTRA_CONSTRAINTS)"
  }
  uplevel #0 [list source $::env(EXTRA_CONSTRAINTS)]
  puts "constraints added from $::env(EXTRA_CONSTRAINTS)"
}

# Parasitics from SPEF when one is given, else estimated from placement; returns their source
proc read_parasitics {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  if {![info exists ::env(SPEF)]} {
    estimate_parasitics -placement
    return "parasitics estimated from placement"
  }
  if {![file exists $::env(SPEF)]} {
    fail "no parasitics at $::env(SPEF)"
  }
  if {[catch {read_spef $::env(SPEF)} message]} {
    fail "cannot read $::env(SPEF): $message"
  }
  return "parasitics from $::env(SPEF)"
}
