set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory_master RM_IHPSG13_1P_256x32_c2_bm_bist

# DESIGN
set design $::env(DESIGN_DB)
if {[file extension $design] eq ".def"} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$memory_master.lef
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# FLOW SETTINGS
set channel [open $::env(FLOW_SETTINGS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    set setting($name) $value
  }
}
close $channel

set failures 0
proc check {passed message} {
  if {$passed} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

proc microns {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# ROUTING LAYERS
foreach {name expected} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
  set value [expr {[info exists setting($name)] ? $setting($name) : "unset"}]
  check [expr {$value eq $expected}] "$name is $value, target $expected"
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
  set actual [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  set wanted [expr {[info exists setting($name)] ? $setting($name) : {}}]
  set same [expr {[llength $wanted] == 4}]
  foreach a $actual w $wanted {
    if {$w eq "" || abs($a - $w) > 0.005} {
      set same 0
    }
  }
  check $same "$name is $actual, settings give {$wanted}"
}
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set aspect [expr {$core_width / $core_height}]
check [expr {abs($aspect - 1.4) <= 0.03}] "core aspect ratio [format %.3f $aspect], target 1.4"

# The target is the starting utilization, so buffers that placement added are counted apart
set cell_area 0.0
set added_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set leaf [lindex [split [$inst getName] /] end]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } elseif {[$master isFiller]} {
    continue
  } elseif {[regexp {^(fanout|wire|input|output|load_slew|max_cap|max_length|split|rebuffer|hold|clone)[0-9]+$} $leaf]} {
    set added_area [expr {$added_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $memory_area) / $core_area}]
set placed [expr {100.0 * ($cell_area + $added_area + $memory_area) / $core_area}]
check [expr {abs($utilization - 56.0) <= 3.0}] \
  "starting utilization [format %.1f $utilization]% (cells [format %.0f $cell_area] um2, memories [format %.0f $memory_area] um2), target 56% within 3"
puts "NOTE placed utilization [format %.1f $placed]% with [format %.0f $added_area] um2 of buffers from placement"

# MEMORIES
set roles {
  bank_0    {u_window[./]u_bank_0[./]u_macro$}    R0
  reference {u_ref_store[./]u_memory[./]u_macro$} R0
  bank_1    {u_window[./]u_bank_1[./]u_macro$}    R0
  bank_2    {u_window[./]u_bank_2[./]u_macro$}    MX
  bank_3    {u_window[./]u_bank_3[./]u_macro$}    MX
}
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $memory_master} {
    lappend memories $inst
  }
}
check [expr {[llength $memories] == 5}] "[llength $memories] instances of $memory_master, target 5"

foreach {role pattern orientation} $roles {
  foreach inst $memories {
    if {[regexp $pattern [$inst getName]]} {
      set memory($role) $inst
    }
  }
  if {![info exists memory($role)]} {
    check 0 "no memory matches $pattern"
    continue
  }
  set inst $memory($role)
  set box [$inst getBBox]
  set name [$inst getName]
  check [expr {[$inst getOrient] eq $orientation}] "$name orientation [$inst getOrient], target $orientation"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name placement status [$inst getPlacementStatus], target fixed"
  set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
  check $on_grid "$name at ([microns [$box xMin]], [microns [$box yMin]]) on the 0.005 um grid"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  check $inside "$name inside the core"
}
for {set i 0} {$i < [llength $memories]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $memories]} {incr j} {
    set a [lindex $memories $i]
    set b [lindex $memories $j]
    check [expr {![overlap [corners [$a getBBox]] [corners [$b getBBox]]]}] "[$a getName] clear of [$b getName]"
  }
}

# STRIPS
set row_height 3.78
set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
if {[array size memory] == 5} {
  foreach role {bank_0 reference bank_1} {
    set gap [expr {([$core yMax] - [[$memory($role) getBBox] yMax]) / $dbu}]
    check [expr {$gap >= 0 && $gap < $row_height}] "$role [format %.2f $gap] um below the core top, target within a row"
  }
  foreach role {bank_2 bank_3} {
    set gap [expr {([[$memory($role) getBBox] yMin] - [$core yMin]) / $dbu}]
    check [expr {$gap >= 0 && $gap < $row_height}] "$role [format %.2f $gap] um above the core bottom, target within a row"
  }
  foreach {west east} {bank_0 reference reference bank_1 bank_2 bank_3} {
    set width [expr {([[$memory($east) getBBox] xMin] - [[$memory($west) getBBox] xMax]) / $dbu}]
    check [expr {$width >= 39.995}] "channel between $west and $east [format %.2f $width] um, target 40"
  }
  set memory_width [expr {[[$memory(bank_0) getBBox] getDX] / double($dbu)}]
  set strip_minimum [expr {3 * $memory_width + 2 * 40.0}]
  check [expr {$core_width >= $strip_minimum}] \
    "core width [format %.2f $core_width] um, north strip minimum [format %.2f $strip_minimum] um"
  set south_middle [expr {([[$memory(bank_2) getBBox] xMax] + [[$memory(bank_3) getBBox] xMin]) / 2.0}]
  check [expr {abs($south_middle - $middle) <= $dbu}] "south channel centred on the core within 1 um"
  set north_middle [expr {([[$memory(reference) getBBox] xMin] + [[$memory(reference) getBBox] xMax]) / 2.0}]
  check [expr {abs($north_middle - $middle) <= $dbu}] "reference store centred on the core within 1 um"
}

# KEEP-OUTS
lassign [expr {[info exists setting(MACRO_PLACE_HALO)] ? $setting(MACRO_PLACE_HALO) : {0 0}}] halo_x halo_y
check [expr {$halo_x > 0 && $halo_y > 0}] "MACRO_PLACE_HALO is {$halo_x $halo_y}"
set keepouts {}
foreach inst $memories {
  set halo [$inst getHalo]
  set has_halo [expr {$halo ne "NULL"}]
  if {$has_halo} {
    set has_halo [expr {[$halo xMin] == round($halo_x * $dbu) && [$halo yMin] == round($halo_y * $dbu)}]
  }
  check $has_halo "[$inst getName] has a halo of $halo_x by $halo_y um"
  set box [$inst getBBox]
  lappend keepouts [list \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}
set crossing_rows 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlap [corners [$row getBBox]] $keepout]} {
      incr crossing_rows
    }
  }
}
check [expr {$crossing_rows == 0}] "$crossing_rows rows reach into a memory halo"
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  foreach keepout $keepouts {
    if {[overlap [corners [$inst getBBox]] $keepout]} {
      lappend intruders [$inst getName]
    }
  }
}
check [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside memory halos [lrange $intruders 0 4]"
if {[array size memory] == 5} {
  foreach {west east} {bank_0 reference reference bank_1 bank_2 bank_3} {
    set left [[$memory($west) getBBox] xMax]
    set right [[$memory($east) getBBox] xMin]
    set bottom [[$memory($west) getBBox] yMin]
    set top [[$memory($west) getBBox] yMax]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] <= $left && [$box xMax] >= $right \
        && [$box yMin] <= $bottom && [$box yMax] >= $top} {
        set covered 1
      }
    }
    check $covered "hard blockage over the channel between $west and $east"
  }
}

# PINS
set edges {
  west  {clk rst_n s_axis_* wake}
  east  {corr_* irq}
  north {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr}
  south {scan_* test_mode bist_*}
}
set misplaced 0
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  set port [regsub {\[[0-9]+\]$} $name ""]
  set wanted ""
  foreach {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set wanted $edge
      }
    }
  }
  set placed [expr {[llength [$bterm getBPins]] > 0}]
  if {!$placed} {
    check 0 "pin $name has no shape"
    incr misplaced
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set found inside
  if {[$box xMin] <= [$die xMin]} {
    set found west
  } elseif {[$box xMax] >= [$die xMax]} {
    set found east
  } elseif {[$box yMax] >= [$die yMax]} {
    set found north
  } elseif {[$box yMin] <= [$die yMin]} {
    set found south
  }
  if {$found ne $wanted} {
    check 0 "pin $name is on the $found edge, not the $wanted"
    incr misplaced
  }
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    check 0 "pin $name on $layer, outside Metal2 to Metal5"
    incr misplaced
  }
  if {$found in {north south}} {
    foreach inst $memories {
      set span [$inst getBBox]
      set strip [expr {[$span yMin] > ([$core yMin] + [$core yMax]) / 2 ? "north" : "south"}]
      if {$strip eq $found && [$box xMin] < [$span xMax] && [$box xMax] > [$span xMin]} {
        check 0 "pin $name lies along [$inst getName] instead of a channel"
        incr misplaced
      }
    }
  }
}
check [expr {$misplaced == 0 && $pins > 0}] "$pins signal pins, $misplaced placed against the floorplan"

# SCAN
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $cell]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $cell]} {
    lappend plain_flops [$inst getName]
  }
}
check [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
  "$scan_flops scan flip-flops, [llength $plain_flops] left without scan [lrange $plain_flops 0 4]"

# SUPPLY
set top_metal_2 0
set signal_top_metal_1 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal_2
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer eq "TopMetal2"} {
          incr top_metal_2
        }
        if {$layer eq "TopMetal1" && [$net getSigType] ni {POWER GROUND}} {
          incr signal_top_metal_1
        }
      }
    }
  }
}
check [expr {$top_metal_2 == 0}] "$top_metal_2 shapes on TopMetal2, which belongs to the chip"
check [expr {$signal_top_metal_1 == 0}] "$signal_top_metal_1 signal pins on TopMetal1"

foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    check 0 "no $supply net"
    continue
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  check [expr {[llength $pin_layers] > 0 && [lsort -unique $pin_layers] eq "TopMetal1"}] \
    "$supply block pins on [lsort -unique $pin_layers], target TopMetal1"
  set connected [expr {![catch {check_power_grid -net $supply} message]}]
  check $connected "$supply passes check_power_grid"
}
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check [expr {[llength $loose] == 0}] "[llength $loose] supply pins off VDD and VSS [lrange $loose 0 4]"

# VERDICT
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
