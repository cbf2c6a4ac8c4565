set block [ord::get_db_block]
set clone_threshold 32
set loads_per_copy 32

proc register_slack {name} {
  set worst ""
  foreach pin_name {D Q} {
    set pin [sta::find_pin $name/$pin_name]
    set slack [get_property $pin slack_max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# K-means on the loads' places, seeded at evenly spaced loads in x order
proc cluster {points count} {
  set sorted [lsort -real -index 0 $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set round 0} {$round < 12} {incr round} {
    set members [lrepeat $count {}]
    set index 0
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      set k 0
      foreach centre $centres {
        lassign $centre centre_x centre_y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
        incr k
      }
      lset members $best [linsert [lindex $members $best] end $index]
      incr index
    }
    set moved {}
    foreach group $members centre $centres {
      if {[llength $group] == 0} {
        lappend moved $centre
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach index $group {
        lassign [lindex $points $index] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      lappend moved [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    set centres $moved
  }
  return [list $members $centres]
}

# BROADCAST REGISTERS
# Data loads only: clock, reset and scan pins do not count, and clock gates, latches, macros and
# crossing registers are never cloned
estimate_parasitics -placement
set broadcast {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {![regexp {^sg13g2_s?df} [$master getName]]} continue

  # Crossing registers stay single, where the crossing check finds them beside their synchronizer
  if {[regexp {_sync[./]|_reset[./]|request_|ack_} [$inst getName]]} continue
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    if {[[$iterm getMTerm] getName] in {RESET_B SCD SCE}} continue
    lappend loads $iterm
  }
  if {[llength $loads] > $clone_threshold} {
    lappend broadcast [list $inst $loads]
  }
}
utl::info FLW 910 "[llength $broadcast] registers drive more than $clone_threshold loads."

set slack_before {}
foreach entry $broadcast {
  set name [[lindex $entry 0] getName]
  dict set slack_before $name [register_slack $name]
}

# CLONES
# Each copy shares every input net of the original, the D net included, so a read-data
# register's copies stay on the memory's read path and repair buffers that net from the pin as
# one tree. The original keeps the cluster nearest to it.
set core [$block getCoreArea]
set copies {}
foreach entry $broadcast {
  lassign $entry inst loads
  set name [$inst getName]
  set master [$inst getMaster]
  set net [[$inst findITerm Q] getNet]
  set count [expr {int(ceil([llength $loads] / double($loads_per_copy)))}]
  lassign [cluster [lmap iterm $loads {centre [$iterm getInst]}] $count] members centres

  lassign [centre $inst] x y
  set kept 0
  set best_distance Inf
  set k 0
  foreach centre $centres group $members {
    lassign $centre centre_x centre_y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {[llength $group] > 0 && $distance < $best_distance} {
      set kept $k
      set best_distance $distance
    }
    incr k
  }

  set names [list $name]
  set largest [llength [lindex $members $kept]]
  set k 0
  set suffix 0
  foreach centre $centres group $members {
    if {$k == $kept || [llength $group] == 0} {
      incr k
      continue
    }
    incr suffix
    # The copy's name puts the suffix on the register's own name, ahead of the cell type that
    # synthesis appended, so that equivalence checks pair the copy with its original
    regexp {^(.*?)(\$_[A-Z0-9_]+_)?$} $name -> register cell_type
    set copy [odb::dbInst_create $block $master ${register}_clone_$suffix$cell_type]
    set copy_net [odb::dbNet_create $block [$net getName]_clone_$suffix]
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {$input_net eq "NULL" || ![$iterm isInputSignal]} continue
      [$copy findITerm [[$iterm getMTerm] getName]] connect $input_net
    }
    [$copy findITerm Q] connect $copy_net
    foreach index $group {
      set load [lindex $loads $index]
      $load disconnect
      $load connect $copy_net
    }
    lassign $centre centre_x centre_y
    set half_width [expr {[$master getWidth] / 2}]
    set half_height [expr {[$master getHeight] / 2}]
    set copy_x [expr {max([$core xMin], min([$core xMax] - 2 * $half_width, round($centre_x) - $half_width))}]
    set copy_y [expr {max([$core yMin], min([$core yMax] - 2 * $half_height, round($centre_y) - $half_height))}]
    $copy setLocation $copy_x $copy_y
    $copy setPlacementStatus PLACED
    lappend names [$copy getName]
    set largest [expr {max($largest, [llength $group])}]
    incr k
  }
  dict set copies $name [list [llength $loads] $names $largest]
}

# REPORT
# Both slacks are taken here, at global placement and before any repair buffers the nets, so
# they compare like with like. The placed slack of every copy is added after placement repair.
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/cloned_registers.txt w]
puts $report [format "%-56s %6s %7s %9s %11s %11s" register loads copies "max/copy" "before ns" "after ns"]
set total_copies 0
dict for {name entry} $copies {
  lassign $entry load_count names largest
  set after ""
  foreach copy $names {
    set slack [register_slack $copy]
    if {$after eq "" || $slack < $after} {
      set after $slack
    }
  }
  puts $report [format "%-56s %6d %7d %9d %11.3f %11.3f" $name $load_count [llength $names] $largest \
    [dict get $slack_before $name] $after]
  incr total_copies [expr {[llength $names] - 1}]
}
close $report
utl::info FLW 911 "[dict size $copies] registers cloned into $total_copies new copies."
