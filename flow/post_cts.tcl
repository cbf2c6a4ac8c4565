set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc memory_arrival {inst} {
  return [arrival [sta::find_pin [$inst getName]/A_CLK]]
}

# MEMORY CLOCKS
# Each memory gets a buffer of its own beside its clock pins, fed from the tree net whose
# arrival puts the memory closest to 0.7 ns ahead of the flops' mean at the slow corner. The
# offset lets the memory inputs meet hold without a buffer each, and its read path gets the
# same time back.
set memory_lead 0.7
set flop_arrivals [lmap pin [all_registers -clock clk -clock_pins -edge_triggered] {arrival $pin}]
set mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
set target [expr {$mean - $memory_lead}]
utl::info FLW 930 [format "Mean flop clock arrival %.3f ns at the slow corner; memory target %.3f ns." $mean $target]

# Branch nets of the clk tree: nets that drive only tree buffers, with their load counts
set branches {}
set level 0
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set leaf 0
    set loads 0
    set children {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|clkbuf)} [[$inst getMaster] getName]]} {
        # The tree builder's dummy loads are buffers with nothing on their output
        set child [[$inst findITerm X] getNet]
        if {$child ne "NULL"} {
          lappend children $child
        }
      } else {
        set leaf 1
      }
    }
    if {!$leaf && $level > 0} {
      dict set branches $net $loads
    }
    lappend next {*}$children
  }
  set nets $next
  incr level
}
utl::info FLW 931 "[dict size $branches] branch nets of clk above the leaf level."

# A memory's arrival is predicted from the arrival at its branch net's loads and the distance
# from the net's nearest pin to its buffer. The prediction's error on each trial corrects the
# next choice, and the best of four trials stays.
proc nearest_distance {net x y dbu} {
  set nearest Inf
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

proc predicted {net distance} {
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
      break
    }
  }
  set pin [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
  return [expr {[arrival $pin] + 0.2 + 0.0004 * $distance}]
}

# Only branch nets within this distance of the memory's buffer are offered. The placement
# estimate overstates a long clock wire: in run R09, bank 0 was fed over 1,033 um, which the
# estimate read at 0.54 ns from the branch's driver to the memory pin and the routed layout at
# 0.35 ns, so that the routed lead came out 0.19 ns over the estimate's. Feeds of 392 and 536 um
# came out within 0.05 ns of it.
set feed_reach 500

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set memory_index 0
set correction 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [[$inst findITerm A_CLK] getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set towards_core [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? -1 : 1}]
  set buffer_x $pin_x
  set buffer_y [expr {$pin_y + $towards_core * 15 * $dbu}]

  set buffer [odb::dbInst_create $block $buffer_master u_memory_clock_buffer_$memory_index]
  set memory_net [odb::dbNet_create $block memory_clock_$memory_index]
  [$buffer findITerm X] connect $memory_net
  foreach pin_name {A_CLK A_BIST_CLK} {
    [$inst findITerm $pin_name] connect $memory_net
  }
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  $memory_net setSigType CLOCK

  set guesses {}
  set far_guesses {}
  set distances {}
  dict for {net loads} $branches {
    if {$loads >= 8} continue
    set distance [nearest_distance $net $buffer_x $buffer_y $dbu]
    dict set distances $net $distance
    if {$distance <= $feed_reach} {
      dict set guesses $net [predicted $net $distance]
    } else {
      dict set far_guesses $net [predicted $net $distance]
    }
  }
  if {[dict size $guesses] == 0} {
    utl::warn FLW 933 "No branch net of clk within $feed_reach um of [$inst getName]'s clock buffer; all are offered."
    set guesses $far_guesses
  }
  set best ""
  set best_error Inf
  set tried {}
  for {set trial 0} {$trial < 4} {incr trial} {
    set choice ""
    set choice_error Inf
    dict for {net guess} $guesses {
      if {$net in $tried} continue
      set error [expr {abs($guess + $correction - $target)}]
      if {$error < $choice_error} {
        set choice $net
        set choice_error $error
      }
    }
    if {$choice eq ""} break
    lappend tried $choice
    [$buffer findITerm A] connect $choice
    estimate_parasitics -placement
    set measured [memory_arrival $inst]
    set correction [expr {$measured - [dict get $guesses $choice]}]
    set error [expr {abs($measured - $target)}]
    if {$error < $best_error} {
      set best $choice
      set best_error $error
    }
    [$buffer findITerm A] disconnect
    if {$error < 0.05} break
  }
  [$buffer findITerm A] connect $best
  dict incr branches $best
  estimate_parasitics -placement
  utl::info FLW 932 [format "%s clocked from %s, %.0f um away, at %.3f ns, %.3f ns ahead of the flops' mean." \
    [$inst getName] [$best getName] [dict get $distances $best] \
    [memory_arrival $inst] [expr {$mean - [memory_arrival $inst]}]]
  incr memory_index
}
global_connect

# CONSTRAINTS ON THE BUILT TREE
# Port budgets follow the registers' mean clock arrival, which the SDC reads again now
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Setup and hold at both corners. The flow SDC leaves scan_en free, so the shift paths get hold
# repair here too.
repair_timing_helper

# REBUFFER CHAINS
# Setup repair can string rebuffer cells in series on one net and then fail on that path: in
# run R15 at commit 618c058, 50 in a row in the correction unit's divider read -1.51 ns at
# global route. Chains of four or more are taken out, and setup is repaired again without
# buffering, then hold. remove_buffers finds no instance whose name holds an escaped bracket,
# so chains inside arrayed instances stay (R15: 51 of 82 cells removed, the 50 in a row among
# them, and chains of 4 to 10 in two correlator lanes left, as R14 had them).
proc rebuffer_cell {inst} {
  expr {[string match *rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}

proc next_in_chain {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [rebuffer_cell [lindex $loads 0]]} {
    return [lindex $loads 0]
  }
  return ""
}

proc rebuffer_chains {block min_length} {
  set followers {}
  foreach inst [$block getInsts] {
    if {[rebuffer_cell $inst]} {
      set next [next_in_chain $inst]
      if {$next ne ""} {
        dict set followers [$next getName] 1
      }
    }
  }
  set names {}
  set chains 0
  foreach inst [$block getInsts] {
    if {![rebuffer_cell $inst] || [dict exists $followers [$inst getName]]} continue
    set chain [list [$inst getName]]
    set current $inst
    while {[set next [next_in_chain $current]] ne ""} {
      lappend chain [$next getName]
      set current $next
    }
    if {[llength $chain] >= $min_length} {
      lappend names {*}$chain
      incr chains
    }
  }
  utl::info FLW 934 "[llength $names] rebuffer cells in $chains chains of $min_length or more."
  return $names
}

set chain_cells [rebuffer_chains $block 4]
# remove_buffers with no argument would strip every buffer, the clock tree too
if {[llength $chain_cells] > 0} {
  remove_buffers {*}$chain_cells
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_buffering
  repair_timing_helper -hold
  rebuffer_chains $block 4
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
