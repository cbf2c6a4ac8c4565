source [file join [file dirname [info script]] own_check.tcl]

set check $::env(CHECK)
set views $::env(VIEWS)
set work $::env(WORK)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $work

# Port figures of the block and of its model may differ by this much. The bound and its reason
# are in the integration notes.
set bound 0.010

# Sides and layers of the statement of work
set edges {
  west  {clk rst_n s_axis_* wake}
  east  {corr_* irq}
  north {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr}
  south {scan_* test_mode bist_*}
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Every data port of the two clocks is compared. The resets and scan ports are timed under their
# exceptions, which a plain zero port delay does not repeat, so they are left out with the clocks
# and the static test controls.
set uncompared_ports {clk pclk rst_n presetn scan_en test_mode scan_in* scan_out*}

proc uncompared {name} {
  foreach pattern $::uncompared_ports {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Plain port timing: each data port at a zero delay from its clock's edge at the port
proc constrain_ports {} {
  create_clock -name clk -period 7.233 [get_ports clk]
  create_clock -name pclk -period 20.833 [get_ports pclk]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set_load 0.010 [all_outputs]
  set_load 0.020 [get_ports {corr_data* corr_valid irq}]
  foreach {clock patterns} {
    clk {s_axis_* wake corr_* irq bist_*}
    pclk {paddr* psel penable pwrite pwdata* prdata* pready pslverr}
  } {
    foreach port [get_ports $patterns] {
      if {[get_property $port direction] eq "input"} {
        set_input_delay 0.0 -clock $clock $port
      } else {
        set_output_delay 0.0 -clock $clock $port
      }
    }
  }
  set_propagated_clock [all_clocks]
}

proc port_slacks {} {
  set slacks {}
  foreach object [get_ports *] {
    set port [get_full_name $object]
    set direction [get_property $object direction]
    if {[uncompared $port] || $direction ni {input output}} continue

    # A port whose net meets no cell, as an unread address bit, has no slack
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {[llength [$net getITerms]] == 0} {
      dict set slacks $port [list $direction INF INF]
      continue
    }
    dict set slacks $port [list $direction [get_property $object slack_max] [get_property $object slack_min]]
  }
  return $slacks
}

# ABSTRACT
# The LEF is read as the chip would read it, with the kit's technology LEF
if {$check eq "abstract"} {
  read_lef $platform/lef/sg13g2_tech.lef
  if {[catch {read_lef $views/consett_sync.lef} message]} {
    fail "cannot read $views/consett_sync.lef: $message"
  }
  set master ""
  foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster consett_sync]
    if {$found ne "NULL"} {
      set master $found
    }
  }
  if {$master eq ""} {
    fail "$views/consett_sync.lef has no macro consett_sync"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  puts [format "macro consett_sync %.2f x %.2f um, class %s" [expr {double($width) / $dbu}] \
    [expr {double($height) / $dbu}] [$master getType]]
  set failures {}

  # Signal pins
  set signals 0
  set order {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr signals
    set wanted ""
    foreach {edge patterns} $edges {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set wanted $edge
        }
      }
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    if {[llength $boxes] != 1} {
      lappend failures "pin $name has [llength $boxes] shapes, not one"
      continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni $signal_layers} {
      lappend failures "pin $name is on $layer, not Metal1 to Metal5"
    }
    set found {}
    if {[$box xMin] == 0} {
      lappend found west
    }
    if {[$box xMax] == $width} {
      lappend found east
    }
    if {[$box yMax] == $height} {
      lappend found north
    }
    if {[$box yMin] == 0} {
      lappend found south
    }
    if {$wanted eq ""} {
      lappend failures "pin $name has no edge in the statement of work"
    } elseif {$found ne [list $wanted]} {
      lappend failures "pin $name is on the [expr {$found eq {} ? "no" : [join $found { and }]}] edge, not the $wanted"
    }
    set along [expr {$wanted in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    dict lappend order $wanted [list $along $name $layer]
  }
  puts "signal pins $signals"
  foreach edge {west east north south} {
    if {![dict exists $order $edge]} {
      lappend failures "no pin on the $edge edge"
      continue
    }
    set pins [lsort -integer -index 0 [dict get $order $edge]]
    set layers [lsort -unique [lmap pin $pins {lindex $pin 2}]]
    puts [format "%-5s %3d pins on %s, from %.2f to %.2f um" $edge [llength $pins] [join $layers ", "] \
      [expr {double([lindex $pins 0 0]) / $dbu}] [expr {double([lindex $pins end 0]) / $dbu}]]
    puts "      [join [lmap pin $pins {lindex $pin 1}]]"
  }

  # Supply pins
  foreach {supply use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL"} {
      lappend failures "no supply pin $supply"
      continue
    }
    if {[$mterm getSigType] ne $use} {
      lappend failures "pin $supply has use [$mterm getSigType], not $use"
    }
    set layers {}
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        incr shapes
      }
    }
    set layers [lsort -unique $layers]
    puts "$supply $shapes shapes on [join $layers {, }]"
    if {$layers ne {TopMetal1}} {
      lappend failures "supply pin $supply has shapes on [join $layers {, }], not on TopMetal1 alone"
    }
  }

  # TopMetal2 belongs to the chip
  set top_shapes 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr top_shapes [expr {[[$box getTechLayer] getName] eq "TopMetal2"}]
      }
    }
  }
  foreach box [$master getObstructions] {
    incr top_shapes [expr {[[$box getTechLayer] getName] eq "TopMetal2"}]
  }
  puts "TopMetal2 shapes $top_shapes"
  if {$top_shapes > 0} {
    lappend failures "$top_shapes TopMetal2 shapes in the abstract"
  }

  if {[llength $failures] > 0} {
    foreach failure $failures {
      puts "FAIL $failure"
    }
    exit 1
  }
  puts "PASS abstract: $signals signal pins on their edges and Metal1 to Metal5, supply pins on TopMetal1, no TopMetal2"
  exit
}

set corner $::env(CORNER)

# BLOCK PORT TIMING
# The final database with this corner's parasitics and the mission mode's port drivers
if {$check eq "block"} {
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
  if {[catch {read_spef $::env(SPEF)} message]} {
    fail "cannot read $::env(SPEF): $message"
  }
  constrain_ports
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  read_spef $::env(SPEF)

  # The model writer sets the variation aside while it measures, so the model is held to the
  # block without it. With the variation the block is listed beside it.
  set nominal [port_slacks]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set derated [port_slacks]
  set file [open $work/block_$corner.txt w]
  dict for {port slacks} $nominal {
    puts $file [list $port {*}$slacks {*}[lrange [dict get $derated $port] 1 2]]
  }
  close $file
  puts "port timing of the block at $corner written to $work/block_$corner.txt"
  exit
}

# TIMING MODEL
# The model around a netlist of the block alone, held to the block's own figures
if {$check ne "model"} {
  fail "CHECK is abstract, block or model, not $check"
}
set liberty $::env(LIBERTY)
set reference $work/block_$corner.txt
if {![file exists $reference]} {
  fail "no port timing of the block at $reference"
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $views/consett_sync.lef
read_liberty $platform/lib/sg13g2_stdcell_[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].lib
if {[catch {read_liberty $liberty} message]} {
  fail "cannot read $liberty: $message"
}

# Wrapper netlist from the abstract's pins
set widths {}
foreach library [[ord::get_db] getLibs] {
  set master [$library findMaster consett_sync]
  if {$master eq "NULL"} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set index -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> name index
    set direction [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
    set width [expr {[dict exists $widths $name] ? max([lindex [dict get $widths $name] 1], $index + 1) : $index + 1}]
    dict set widths $name [list $direction $width]
  }
}
set declarations {}
set connections {}
dict for {name entry} $widths {
  lassign $entry direction width
  lappend declarations [expr {$width > 0 ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
  lappend connections "    .$name\($name\)"
}
set wrapper $work/consett_sync_wrapper.v
set file [open $wrapper w]
puts $file "module consett_sync_wrapper ([join [dict keys $widths] {, }]);"
puts $file [join $declarations \n]
puts $file "  consett_sync u_block (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file
read_verilog $wrapper
if {[catch {link_design consett_sync_wrapper} message]} {
  fail "cannot link the wrapper around $liberty: $message"
}
constrain_ports

# The model's arcs already hold the variation and the delay of the drivers at the block's ports,
# clock ports included, so the wrapper adds neither
set_input_transition 0.0 [all_inputs]

set block_slacks {}
set derated_slacks {}
set file [open $reference]
foreach line [split [string trim [read $file]] \n] {
  dict set block_slacks [lindex $line 0] [lrange $line 1 3]
  dict set derated_slacks [lindex $line 0] [lrange $line 4 5]
}
close $file

# Every port's slack, the model's against the block's. The model has one clock-to-output delay
# for each output, the latest, so the outputs' hold slack is listed and not compared.
set model_slacks [port_slacks]
set failures {}
set compared 0
set worst {setup {0.0 {}} hold {0.0 {}} "output hold" {0.0 {}}}
set optimism 0.0
dict for {port slacks} $model_slacks {
  if {![dict exists $block_slacks $port]} {
    lappend failures "port $port of the model is not a port of the block"
    continue
  }
  lassign $slacks direction model_setup model_hold
  lassign [dict get $block_slacks $port] block_direction block_setup block_hold
  if {$direction ne $block_direction} {
    lappend failures "port $port is an $direction of the model and an $block_direction of the block"
    continue
  }
  set sides [expr {$direction eq "input" ? {setup hold} : {setup "output hold"}}]
  set timed 0
  foreach side $sides model_slack [list $model_setup $model_hold] block_slack [list $block_setup $block_hold] {
    set model_timed [expr {[string is double -strict $model_slack] && abs($model_slack) < 1e6}]
    set block_timed [expr {[string is double -strict $block_slack] && abs($block_slack) < 1e6}]
    if {!$model_timed && !$block_timed} {
      continue
    }
    set timed 1
    if {!$model_timed || !$block_timed} {
      lappend failures "port $port has $side slack in the [expr {$model_timed ? "model" : "block"}] alone"
      continue
    }
    set difference [expr {$model_slack - $block_slack}]
    if {abs($difference) > abs([lindex [dict get $worst $side] 0])} {
      dict set worst $side [list $difference $port $model_slack $block_slack]
    }
    if {$side ne "output hold"} {
      set index [expr {$side eq "setup" ? 0 : 1}]
      set optimism [expr {max($optimism, $model_slack - [lindex [dict get $derated_slacks $port] $index])}]
    }
    if {$side ne "output hold" && abs($difference) > $bound} {
      lappend failures [format "port %s %s slack %.3f ns in the model, %.3f ns in the block, %+.3f ns apart" \
        $port $side $model_slack $block_slack $difference]
    }
  }
  incr compared $timed
}
foreach port [dict keys $block_slacks] {
  if {![dict exists $model_slacks $port]} {
    lappend failures "port $port of the block is not in the model"
  }
}
puts "timing model [file tail $liberty] at $corner: $compared ports compared with the block"
foreach side {setup hold "output hold"} {
  lassign [dict get $worst $side] difference port model_slack block_slack
  if {$port ne ""} {
    puts [format "  largest %s difference %+.3f ns at %s (model %.3f, block %.3f)" $side $difference $port \
      $model_slack $block_slack]
  }
}
puts [format "  the model reads up to %.3f ns better than the block with 5%% variation" $optimism]

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
  }
  if {[llength $failures] > 20} {
    puts "FAIL [expr {[llength $failures] - 20}] more differences"
  }
  exit 1
}
puts [format "PASS timing model at %s within %.3f ns of the block at every port" $corner $bound]
