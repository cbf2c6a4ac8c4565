source [file join [file dirname [info script]] own_check.tcl]

# FLOW TIMING AGAINST SIGN-OFF
# The worst setup endpoints of sign-off's slow corner in the main mode, timed again on the same
# database as the flow times them: from the flow's own extraction at the slow corner's factor,
# or from the wire estimate after placement or global routing
set count 20
foreach name {DESIGN_DB SIGNOFF_TIMING VIEW} {
  if {![info exists ::env($name)]} {
    fail "no $name given"
  }
}
foreach name {DESIGN_DB SIGNOFF_TIMING} {
  if {![file exists $::env($name)]} {
    fail "no file at $::env($name)"
  }
}

# SIGN-OFF'S ENDPOINTS
set endpoints {}
set file [open $::env(SIGNOFF_TIMING)]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[lrange $fields 0 2] ne {slack max setup}} continue
  lappend endpoints [list [lindex $fields 5] [lindex $fields 4]]
}
close $file
if {[llength $endpoints] < $count} {
  fail "[llength $endpoints] setup endpoints in $::env(SIGNOFF_TIMING), fewer than $count"
}
set endpoints [lrange [lsort -real -index 1 $endpoints] 0 [expr {$count - 1}]]

# DESIGN AT THE SLOW CORNER
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${memory}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${memory}_fast_1p32V_m55C.lib
if {[catch {read_db $::env(DESIGN_DB)} message]} {
  fail "cannot read $::env(DESIGN_DB): $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc constraints/consett_sync_func.sdc} message]} {
  fail "cannot read constraints/consett_sync_func.sdc: $message"
}
set_propagated_clock [all_clocks]
set ::env(PLATFORM_DIR) $platform

# PARASITICS
switch $::env(VIEW) {
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    adjust_rc -cc_factor 1.12 -gndc_factor 1.12
    set spef [file rootname $::env(OUT)].spef
    write_spef $spef
    read_spef $spef
  }
  placement -
  global_routing {
    source flow/set_rc.tcl
    if {$::env(VIEW) eq "global_routing"} {
      set_global_routing_layer_adjustment Metal2 0.65
      set_global_routing_layer_adjustment Metal3 0.5
      set_global_routing_layer_adjustment Metal4-Metal5 0.15
      set_routing_layers -signal Metal2-Metal5
      global_route
    }
    estimate_parasitics -$::env(VIEW)
  }
  default {
    fail "unknown VIEW $::env(VIEW)"
  }
}

# TABLE
set report [open $::env(OUT) w]
puts $report "Setup slack at the slow corner, func mode, on [file tail $::env(DESIGN_DB)]: sign-off against the flow ($::env(VIEW))"
puts $report "skew: the launching clock's arrival less the capturing clock's on the flow's worst path"
puts $report [format "%-56s %9s %9s %9s %9s" endpoint "signoff" "flow" "flow-so" "skew"]
set differences {}
foreach entry $endpoints {
  lassign $entry name signoff
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "no pin $name in the database"
  }
  set slack [get_property $pin slack_max]
  set difference [expr {$slack - $signoff}]
  lappend differences $difference
  set path_end [lindex [find_timing_paths -to $pin -path_delay max] 0]
  set skew [expr {1e9 * [$path_end clk_skew]}]
  puts $report [format "%-56s %9.3f %9.3f %9.3f %9.3f" $name $signoff $slack $difference $skew]
}
set mean [expr {[tcl::mathop::+ {*}$differences] / double($count)}]
set largest [tcl::mathfunc::max {*}[lmap value $differences {expr {abs($value)}}]]
puts $report [format "mean difference %.3f ns, largest %.3f ns, over %d endpoints" $mean $largest $count]
close $report
puts [format "mean difference %.3f ns, largest %.3f ns, over %d endpoints" $mean $largest $count]
