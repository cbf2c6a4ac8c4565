source [file join [file dirname [info script]] own_check.tcl]

# DESIGN AT THE SLOW CORNER
foreach name {DESIGN_DB SPEF STRUCTURE} {
  if {![info exists ::env($name)]} {
    fail "no $name given"
  }
}
foreach name {DESIGN_DB SPEF} {
  if {![file isfile $::env($name)]} {
    fail "no file at $::env($name) ($name)"
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set memory $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
read_liberty $cell_liberty
read_liberty ${memory}_slow_1p08V_125C.lib
if {[catch {read_db $::env(DESIGN_DB)} message]} {
  fail "cannot read $::env(DESIGN_DB): $message"
}
set block [ord::get_db_block]

# CLOCK GATE PINS
# Each integrated clock gate of the kit's Liberty, with its clock, enable and gated clock pins
set gate_pins {}
set file [open $cell_liberty]
while {[gets $file line] >= 0} {
  regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell_name
  regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin_name
  if {[regexp {^\s*clock_gate_(clock|enable|out)_pin\s*:\s*"?true} $line -> role]} {
    dict set gate_pins $cell_name $role $pin_name
  }
}
close $file
dict for {cell_name pins} $gate_pins {
  if {[dict size $pins] != 3} {
    fail "clock gate $cell_name has pins $pins in $cell_liberty, not a clock, enable and output pin"
  }
}
if {[dict size $gate_pins] == 0} {
  fail "no integrated clock gate in $cell_liberty"
}

# KIND OF EACH MASTER
# Masters other than core cells and memories, and core cells with no signal input (ties), count
# as other cells
proc master_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return memory
  }
  if {[$master getType] ne "CORE"} {
    return other
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  if {$inputs == 0} {
    return other
  }
  if {[dict exists $::gate_pins $name]} {
    return gate
  }
  set library_cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$library_cell eq ""} {
    fail "master $name has no Liberty cell"
  }
  if {[$library_cell is_buffer] || [$library_cell is_inverter]} {
    return buffer
  }
  if {[$master isSequential]} {
    return register
  }
  return logic
}

set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $kinds [$master getName]]} {
    dict set kinds [$master getName] [master_kind $master]
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_loads {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# CLOCK NETWORK
# Walked from each clock port through buffers, inverters and the clock pins of clock gates. A
# pin that is none of these is a sink of the cell that drives it.
set queue {}
foreach port {clk pclk} {
  set terminal [$block findBTerm $port]
  if {$terminal eq "NULL" || [$terminal getNet] eq "NULL"} {
    fail "no clock port $port in $::env(DESIGN_DB)"
  }
  lappend queue [list [$terminal getNet] $port 0 $port -]
}
set tree {}
set loads {}
set sinks {}
set gate_sinks {}
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net driver level clock gate
  set net_loads [input_loads $net]
  dict set loads $driver [llength $net_loads]
  foreach iterm $net_loads {
    set inst [$iterm getInst]
    set name [$inst getName]
    set kind [dict get $kinds [[$inst getMaster] getName]]
    set pin [[$iterm getMTerm] getName]
    set through [expr {$kind eq "buffer" || $kind eq "gate"
      && $pin eq [dict get $gate_pins [[$inst getMaster] getName] clock]}]
    if {!$through} {
      dict incr sinks $driver
      if {$gate ne "-"} {
        dict incr gate_sinks $gate [expr {$driver eq $gate ? 0 : 1}]
        dict incr gate_sinks "$gate direct" [expr {$driver eq $gate ? 1 : 0}]
      }
      continue
    }
    if {[dict exists $tree $name]} {
      fail "clock cell $name is reached twice"
    }
    set below [expr {$kind eq "gate" ? $name : $gate}]
    dict set tree $name [list $kind [expr {$level + 1}] $clock $gate]
    lappend queue [list [output_net $inst] $name [expr {$level + 1}] $clock $below]
  }
}
set gates [dict keys [dict filter $tree script {name info} {expr {[lindex $info 0] eq "gate"}}]]
if {[llength $gates] == 0} {
  fail "no clock gate on the clock network"
}
puts "clock network: [dict size $tree] cells, [llength $gates] clock gates"

# TIMING OF THE CLOCK GATES
# Timed as sign-off times it: the func constraints, propagated clocks and the corner's
# parasitics, read before and again after the SDC
set file [open $::env(SPEF)]
set header [read $file 2000]
close $file
if {![regexp -line {^\*DIVIDER (\S)} $header -> divider]} {
  fail "$::env(SPEF) has no divider line"
}
proc read_corner_parasitics {} {
  sta::set_path_divider $::divider
  if {[catch {read_spef $::env(SPEF)} message]} {
    fail "cannot read $::env(SPEF): $message"
  }
  sta::set_path_divider /
}
read_corner_parasitics
set ::clock_tree_built 1
if {[catch {read_sdc constraints/consett_sync_func.sdc} message]} {
  fail "cannot read constraints/consett_sync_func.sdc: $message"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_corner_parasitics

# The nets into each gate's clock and enable pins must have their parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^ (\S.*)$} $line -> name]} {
    dict set unannotated [string map {\\ {}} $name] 1
  }
}
foreach gate $gates {
  set pins [dict get $gate_pins [[[$block findInst $gate] getMaster] getName]]
  foreach role {clock enable} {
    set net [[[$block findInst $gate] findITerm [dict get $pins $role]] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set name [string map {\\ {}} [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {[dict exists $unannotated $name]} {
      fail "the net into the $role pin of clock gate $gate has no parasitics (driver $name)"
    }
  }
}

set timing {}
foreach gate $gates {
  set pins [dict get $gate_pins [[[$block findInst $gate] getMaster] getName]]
  set clock_pin [get_pins -quiet $gate/[dict get $pins clock]]
  set enable_pin [get_pins -quiet $gate/[dict get $pins enable]]
  if {[llength $clock_pin] != 1 || [llength $enable_pin] != 1} {
    fail "clock gate $gate has no clock or enable pin in the timing graph"
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  set slack [get_property $enable_pin slack_max]
  if {![string is double -strict $arrival] || ![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "clock gate $gate has no clock arrival or enable slack (arrival $arrival, slack $slack)"
  }
  dict set timing $gate [list $arrival $slack]
}

# STRUCTURE FILE
# One line per instance, one per top-level unit and one per clock gate, for report_power.py
set out [open $::env(STRUCTURE) w]
set top [$block getTopModule]
foreach child [$top getChildren] {
  puts $out "unit\t[$child getName]"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set kind [dict get $kinds $master]
  set unit -
  set module [$inst getModule]
  while {$module ne "NULL" && $module ne $top} {
    set unit [[$module getModInst] getName]
    set module [[$module getModInst] getParent]
  }
  set clock -
  set level 0
  set gate -
  set driven 0
  if {[dict exists $tree $name]} {
    lassign [dict get $tree $name] kind level clock gate
    set kind clock_$kind
    set driven [dict get $loads $name]
  } elseif {$kind eq "gate"} {
    set kind clock_gate
  }
  puts $out [join [list cell [string map {\\ {}} $name] $master $kind $unit $clock $level $driven \
    [string map {\\ {}} $gate]] \t]
}
foreach gate $gates {
  lassign [dict get $tree $gate] kind level clock
  set direct [expr {[dict exists $gate_sinks "$gate direct"] ? [dict get $gate_sinks "$gate direct"] : 0}]
  set through [expr {[dict exists $gate_sinks $gate] ? [dict get $gate_sinks $gate] : 0}]
  puts $out [join [list gate [string map {\\ {}} $gate] $clock $level $direct $through {*}[dict get $timing $gate]] \t]
}
puts $out end
close $out
puts "structure written to $::env(STRUCTURE)"
