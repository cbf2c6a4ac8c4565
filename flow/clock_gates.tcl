# CLOCK GATE COPIES
# A gate sits next to its flops, with one buffer below it, so that its clock arrives nearly as
# late as the flops' own and its enable keeps the time (specification, clock tree). A gate with
# more than 8 sinks, or with sinks spread wider than the reach below, is copied, and each copy is
# placed at the middle of its group. The groups come from halving the sinks along the longer side
# of their spread until each holds 8 or fewer within the reach, which splits only the widest
# groups.
set gate_fanout 8
set gate_reach [expr {$::env(CLOCK_GATE_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
set block [ord::get_db_block]

proc sink_location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

proc split_sinks {sinks limit reach} {
  set xs [lmap sink $sinks {lindex [sink_location $sink] 0}]
  set ys [lmap sink $sinks {lindex [sink_location $sink] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $sinks]
  if {$count <= $limit && $width + $height <= $reach || $count == 1} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list compare_axis $axis] $sinks]

  set groups [expr {max(2, ($count + $limit - 1) / $limit)}]
  set first_groups [expr {$groups / 2}]
  set second_groups [expr {$groups - $first_groups}]
  set first_count [expr {round(double($count) * $first_groups / $groups)}]
  set first_count [expr {min($first_count, $limit * $first_groups)}]
  set first_count [expr {max($first_count, $count - $limit * $second_groups, 1)}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$first_count - 1}]] $limit $reach] \
    [split_sinks [lrange $sorted $first_count end] $limit $reach]]
}

proc compare_axis {axis a b} {
  set first [lindex [sink_location $a] $axis]
  set second [lindex [sink_location $b] $axis]
  if {$first < $second} {
    return -1
  }
  if {$first > $second} {
    return 1
  }
  return [string compare [[$a getInst] getName] [[$b getInst] getName]]
}

proc place_at_middle {inst sinks} {
  set xs [lmap sink $sinks {lindex [sink_location $sink] 0}]
  set ys [lmap sink $sinks {lindex [sink_location $sink] 1}]
  set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
  set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
set gated_nets {}
foreach gate $gates {
  set output_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set parts [split_sinks $sinks $gate_fanout $gate_reach]
  place_at_middle $gate [lindex $parts 0]
  lappend gated_nets $output_net

  for {set index 1} {$index < [llength $parts]} {incr index} {
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$index]
    set copy_net [odb::dbNet_create $block [$output_net getName]_copy_$index]
    $copy_net setSigType CLOCK
    foreach pin_name {CLK GATE SCE} {
      [$copy findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    foreach sink [lindex $parts $index] {
      $sink disconnect
      $sink connect $copy_net
    }
    place_at_middle $copy [lindex $parts $index]
    lappend gated_nets $copy_net
    incr copies
  }
}

# GATE BUFFERS
# The kit's gate has a single, weak drive: in R13 a gate driving 7 or 8 flops gave them clock
# slews of 140 to 509 ps at the typical corner, against sign-off's 150 ps. Each gate and copy
# therefore drives one sg13g2_buf_4 beside it, which drives the group, and that one buffer is
# the only level below a gate.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set leaf_nets {}
foreach net $gated_nets {
  set gate_pin ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate_pin $iterm
    } else {
      lappend sinks $iterm
    }
  }
  set gate [$gate_pin getInst]
  set buffer [odb::dbInst_create $block $buffer_master [$gate getName]_buffer]
  set leaf_net [odb::dbNet_create $block [$net getName]_buffer]
  $leaf_net setSigType CLOCK
  foreach sink $sinks {
    $sink disconnect
    $sink connect $leaf_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf_net
  place_at_middle $buffer $sinks
  lappend leaf_nets $leaf_net
}
set gated_nets [concat $gated_nets $leaf_nets]

global_connect
utl::info FLW 940 "[llength $gates] clock gates, $copies copies added; each drives one buffer for at most $gate_fanout sinks within $::env(CLOCK_GATE_REACH) um."

# The tree builder balances each gate as a sink of its parent tree and builds nothing below it.
# set_cts_config -skip_nets stops on a misspelt command in this OpenROAD, so the nets are
# handed over one by one.
foreach net $gated_nets {
  cts::set_skip_clock_nets $net
}

# ENABLE FANOUT
# Each enable now reaches every copy of its gate
estimate_parasitics -placement
repair_design_helper
