source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 6_0_routed.sdc

# ROUTED TIMING
# The flow's SDC is read again on the built tree, as after the clock tree, and each corner takes
# the routed layout's parasitics at its own capacitance (flow/eco_extract.tcl)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
proc read_routed_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_INPUT)_$corner.spef
  }
}
read_routed_parasitics

proc slack_summary {label} {
  set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
  set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
  set tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
  utl::info FLW 950 [format "%s: worst setup slack %.3f ns, worst hold slack %.3f ns, setup TNS %.3f ns" \
    $label $setup $hold $tns]
  return [list $setup $hold]
}
lassign [slack_summary "routed"] setup_before hold_before
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CELLS AND NETS BEFORE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# REPAIR
# Small margins only: the extracted layout is what sign-off reads, and each repaired net is routed
# again. Repaired nets are estimated from the stored global routes, and every other net keeps its
# extracted parasitics. Global routing is not run afresh, so the untouched nets keep the guides
# they were routed on.
remove_fillers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
# Electrical repair stops at the first net whose stored guides miss a pin (RSZ-0074), which in
# R15 left a fanout violation behind on another net in both rounds. The last round (ECO_LAST = 1)
# estimates repaired nets from their placement instead, which needs no guides.
if {[info exists ::env(ECO_LAST)] && $::env(ECO_LAST) == 1} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
read_routed_parasitics

# The memory read-data buffers were kept from sizing and removal until routing; here electrical
# repair may size them and buffer their loads like any other net
foreach inst [$block getInsts] {
  if {[string match *_read_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# In the last round, a driver still over its capacitance or slew limit on the routed extraction
# is sized up to the next drive strength of its kind. In R15 repair_design's estimate passed
# input3863, an sg13g2_buf_1 at 0.31 pF against 0.30 on the routed extraction, in every round.
if {[info exists ::env(ECO_LAST)] && $::env(ECO_LAST) == 1} {
  with_output_to_variable checks {
    report_check_types -max_capacitance -max_slew -violators
  }
  foreach line [split $checks \n] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)\s*$} $line -> name pin]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> stem drive]} continue
    foreach stronger {2 4 8 16} {
      if {$stronger > $drive && [[ord::get_db] findMaster $stem$stronger] ne "NULL"} {
        replace_cell $name $stem$stronger
        utl::info FLW 959 "$name sized from $master to $stem$stronger for its routed load."
        break
      }
    }
  }
  # A replaced cell leaves the estimator's state stale (EST-0104), so the parasitics are set again
  estimate_parasitics -placement
  read_routed_parasitics
}

# Electrical repair comes first, with margins for the repaired nets' estimates
if {[catch {repair_design -slew_margin 10 -cap_margin 10 -verbose} message]} {
  utl::warn FLW 956 "Electrical repair stopped ($message)."
}

# Buffer removal under incremental global routing broke its edge usage count (GRT-0228), and
# rebuffering stopped on a net whose stored guides missed a pin (RSZ-0074), both in trials on an
# earlier routed database. Removal stays off, and a stopped repair runs again without buffering.
set repair_args {-setup -hold -setup_margin 0.05 -hold_margin 0.02 -skip_buffer_removal -verbose}
if {[catch {repair_timing {*}$repair_args} message]} {
  utl::warn FLW 955 "Repair stopped ($message); repairing again without buffering."
  repair_timing {*}$repair_args -skip_buffering
}

# In the last round, every net that repair made or changed and that ends with eight loads or
# more, the kit's fanout limit, has the half of its loads with the most setup slack moved to a
# new sg13g2_buf_4 among them, antenna diodes kept, and setup is repaired again by sizing alone.
# Antenna repair can add a diode to a net that is routed again: in R15 a buffer that repair left
# with 8 loads ended each round with 9. Moving the loads furthest east instead put a buffer on
# the critical path (-0.195 ns).
if {[info exists ::env(ECO_LAST)] && $::env(ECO_LAST) == 1} {
  set crowded {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} continue
    set loads {}
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr count
      if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack]} {
        set slack 1e30
      }
      lappend loads [list $iterm $x $y $slack]
    }
    if {$count >= 8 && [llength [$net getBTerms]] == 0} {
      lappend crowded [list $net $loads]
    }
  }
  set splits 0
  foreach entry $crowded {
    lassign $entry net loads
    set loads [lsort -real -index 3 $loads]
    set moved [lrange $loads [expr {[llength $loads] - [llength $loads] / 2}] end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_split_$splits]
    set split_net [odb::dbNet_create $block eco_split_net_$splits]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split_net
    set sum_x 0
    set sum_y 0
    foreach load $moved {
      lassign $load iterm x y slack
      $iterm disconnect
      $iterm connect $split_net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 960 "[llength $moved] of [llength $loads] loads of net [$net getName] moved to eco_split_$splits."
    incr splits
  }
  if {$splits > 0} {
    global_connect
    estimate_parasitics -placement
    read_routed_parasitics
    repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_buffer_removal -verbose
  }
}

slack_summary "after repair, repaired nets estimated"
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::info FLW 951 "[expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added by repair."

# LEGALIZATION
# Cells that repair left alone stay where they are; only new and resized cells move
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend changed_cells $inst
    continue
  }
  lassign [dict get $cells_before $name] master location status
  if {[[$inst getMaster] getName] ne $master} {
    lappend changed_cells $inst
  } elseif {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
utl::info FLW 952 "[llength $changed_cells] cells new or resized."

# REROUTED NETS
# Every net whose pins changed, or that reaches a cell that was new, resized or moved, loses its
# wires and is routed again
set reroute {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set reroute $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  lassign [dict get $cells_before $name] master location
  if {[$inst getLocation] eq $location && [[$inst getMaster] getName] eq $master} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 953 "[dict size $reroute] nets routed again."
# The incremental global route counts the detailed wires of every net against the global
# router's capacities, which the layer adjustments above cut to 35% of Metal2's tracks. In run
# R10 the first round's 32 nets found no path free of overflow there (GRT-0116) and the ECO
# stopped. The detailed router routes them on the real tracks, and its violation count and
# sign-off's DRC judge the result. The report file named below was not written in R10: the
# incremental global route writes no congestion report, so none is read from a round.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_congestion.rpt
global_connect

# DETAILED ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 954 "The design has unrouted nets after the ECO."
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
# The next round, or the final report, extracts the new layout and times it
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
