source [file join [file dirname [info script]] own_check.tcl]

# Memory clock lead over the mean flop arrival, in ns. The plan sets 0.7 at slow and 0.3 at
# fast. Less lead hands the memory inputs' hold to repair buffers, more takes it from their
# setup and from the memory-to-flop hold, so each band is the plan's figure within 30%.
set lead_bands {
  slow {0.49 0.91}
  fast {0.21 0.39}
}

# CORNER
if {![info exists ::env(CORNER)] || ![dict exists $lead_bands $::env(CORNER)]} {
  fail "CORNER must be slow or fast"
}
set corner $::env(CORNER)
if {![info exists ::env(DESIGN_DB)] || ![file exists $::env(DESIGN_DB)]} {
  fail "no database given in DESIGN_DB"
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cells memory_corner
read_liberty $platform/lib/$cells.lib
read_liberty ${memory_lib}_$memory_corner.lib
if {[catch {read_db $::env(DESIGN_DB)} message]} {
  fail "cannot read $::env(DESIGN_DB): $message"
}

# UTILIZATION
sta::redirect_string_begin
report_design_area
set area_report [sta::redirect_string_end]
if {![regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area_report -> design_area utilization]} {
  fail "cannot read report_design_area: $area_report"
}
puts [format "utilization %.1f%%, cells and macros %.0f um2" $utilization $design_area]

# CLOCK TREE
# A tree built by the flow has clkbuf cells; on an earlier database the clocks are ideal
set tree_buffers [llength [get_cells -quiet clkbuf_*]]
if {$tree_buffers == 0} {
  fail "no clock tree in $::env(DESIGN_DB): the clocks are ideal, so no insertion delay, skew or memory offset exists"
}
set ::clock_tree_built 1
if {[catch {read_sdc constraints/consett_sync_func.sdc} message]} {
  fail "cannot read constraints/consett_sync_func.sdc: $message"
}
read_extra_constraints
set_propagated_clock [all_clocks]
puts "$corner: [read_parasitics], $tree_buffers tree buffers"

# INSERTION DELAY AND SKEW
# Late arrival of the rising edge at each flip-flop's clock pin, derated as the SDC sets
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

foreach clock {clk pclk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    fail "no flip-flop clocked by $clock"
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set flop_mean($clock) [mean $arrivals]
  puts [format "%s %-4s %5d flops  insertion min %.3f mean %.3f max %.3f ns  skew %.3f ns" $corner $clock \
    [llength $arrivals] $low $flop_mean($clock) $high [expr {$high - $low}]]
}

# MEMORY CLOCK OFFSET
lassign [dict get $lead_bands $corner] least most
set failures {}
set memories 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr memories
  set arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
  set offset [expr {$arrival - $flop_mean(clk)}]
  set verdict pass
  if {-$offset < $least || -$offset > $most} {
    set verdict fail
    lappend failures [format "%s leads the flops by %.3f ns at %s, outside %.2f to %.2f ns" [$inst getName] \
      [expr {-$offset}] $corner $least $most]
  }
  puts [format "%s memory %-36s clock %.3f ns  offset %+.3f ns  %s" $corner [$inst getName] $arrival $offset \
    $verdict]
}
if {$memories != 5} {
  lappend failures "$memories memories found, not 5"
}

# VERDICT
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts [format "PASS every memory leads the mean flop arrival by %.2f to %.2f ns at %s" $least $most $corner]
