source [file join [file dirname [info script]] own_check.tcl]

# DESIGN
if {![info exists ::env(DESIGN_DB)] || ![file exists $::env(DESIGN_DB)]} {
  fail "no database at [expr {[info exists ::env(DESIGN_DB)] ? $::env(DESIGN_DB) : {(DESIGN_DB unset)}}]"
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
foreach file [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${memory_lib}_slow_1p08V_125C.lib] {
  if {![file exists $file]} {
    fail "no Liberty at $file"
  }
  read_liberty $file
}
if {[catch {read_db $::env(DESIGN_DB)} message]} {
  fail "cannot read $::env(DESIGN_DB): $message"
}

# A test of this check changes the database first
if {[info exists ::env(EDIT)]} {
  if {![file exists $::env(EDIT)]} {
    fail "no edit at $::env(EDIT)"
  }
  source $::env(EDIT)
  puts "database changed by $::env(EDIT)"
}
set constraints constraints/consett_sync_func.sdc
if {[catch {read_sdc $constraints} message]} {
  fail "cannot read $constraints: $message"
}

# CLEAR ARCS
# Sign-off leaves the preset and clear arcs off, so it never times a register that the core's
# clear reaches from the clear's edge to what that register drives. They are enabled here.
if {[catch {set ::sta_preset_clear_arcs_enabled 1} message] || ![sta::preset_clr_arcs_enabled]} {
  fail "cannot enable the preset and clear arcs: $message"
}
puts "NOTE preset and clear arcs enabled in $::env(DESIGN_DB)"

# Registers by name, with each copy made at placement (NAME_clone_N) under its original's name
set registers {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  regsub {_clone_[0-9]+} $name "" name
  regsub {\$_[A-Z0-9_]+_$} $name "" name
  dict lappend registers $name $cell
}

proc registers_named {pattern} {
  set found {}
  dict for {name cells} $::registers {
    if {[string match $pattern $name]} {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

# PROTECTED PINS
set memories [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist"]
if {[llength $memories] != 5} {
  fail "[llength $memories] memories RM_IHPSG13_1P_256x32_c2_bm_bist, not 5"
}
set memory_enables [get_pins -of_objects $memories -filter "name == A_MEN || name == A_BIST_MEN"]
set reference_enable [get_pins -quiet u_ref_store/u_memory/u_macro/A_MEN]
if {[llength $reference_enable] != 1} {
  fail "no reference memory enable u_ref_store/u_memory/u_macro/A_MEN"
}

# The bridge's clk-side registers without reset. core_address bits 1:0 are never read, so
# they have no flop.
set bridge_expected {ack_toggle ack_error request_seen core_write}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend bridge_expected "ack_rdata\[$bit\]" "core_wdata\[$bit\]"
}
for {set bit 2} {$bit < 14} {incr bit} {
  lappend bridge_expected "core_address\[$bit\]"
}
set bridge_found {}
foreach pattern {ack_toggle ack_rdata* ack_error request_seen core_address* core_write core_wdata*} {
  foreach name [registers_named u_apb_bridge/$pattern] {
    lappend bridge_found [string range $name [string length u_apb_bridge/] end]
  }
}
set missing [lmap name $bridge_expected {if {$name in $bridge_found} continue; set name}]
set extra [lmap name $bridge_found {if {$name in $bridge_expected} continue; set name}]
if {[llength $missing] > 0 || [llength $extra] > 0} {
  fail "bridge registers [llength $bridge_found], not [llength $bridge_expected] (missing: $missing, extra: $extra)"
}

# Data and enable pins are protected. Scan data is read only while shifting, so SCD is reported
# apart. A live reset on one of these registers would make it one that the clear reaches.
set clock_pins [all_registers -clock_pins]
set async_pins [all_registers -async_pins]
set bridge_pins {}
set bridge_scan_pins {}
set bridge_cells 0
foreach name $bridge_found {
  foreach cell [dict get $registers u_apb_bridge/$name] {
    incr bridge_cells
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {$pin in $clock_pins} continue
      if {$pin in $async_pins} {
        if {[sta::pin_sim_logic_value $pin] ne "1"} {
          fail "[get_full_name $pin] is not tied inactive, but u_apb_bridge/$name has no reset in the RTL"
        }
        continue
      }
      if {[get_property $pin lib_pin_name] eq "SCD"} {
        lappend bridge_scan_pins $pin
      } else {
        lappend bridge_pins $pin
      }
    }
  }
}
set outputs [get_ports {s_axis_tready corr_valid irq}]
if {[llength $outputs] != 3} {
  fail "outputs s_axis_tready, corr_valid and irq not all found"
}
set protected [concat $memory_enables $bridge_pins $outputs]
puts "NOTE protected: [llength $memory_enables] memory enables of [llength $memories] memories,\
  [llength $bridge_pins] pins of [llength $bridge_found] bridge registers ($bridge_cells flops), [llength $outputs] outputs"

# Memory inputs that the kit's model checks only while A_MEN or A_BIST_MEN is high
set memory_other {}
foreach pin [get_pins -of_objects $memories -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] in {A_MEN A_BIST_MEN A_CLK A_BIST_CLK}} continue
  lappend memory_other $pin
}

# CLEAR PATHS
# Paths from rst_n or the synchronizer's flops that pass a preset or clear pin, one per
# endpoint. A path leaves such a pin only through the flop's clear arc.
set clear_sources [concat [get_ports rst_n] [get_cells u_core_reset/*]]

proc clear_paths {targets} {
  if {[llength $targets] == 0} {
    return {}
  }
  return [find_timing_paths -from $::clear_sources -through $::async_pins -to $targets \
    -path_delay max -unconstrained -endpoint_path_count 1 -group_path_count [llength $targets]]
}

proc endpoint_names {paths} {
  return [lsort -dictionary -unique [lmap path $paths {get_full_name [get_property $path endpoint]}]]
}

# Pins reached, counted by register or memory and pin, with bus bits together
proc summarize {paths} {
  set counts {}
  foreach name [endpoint_names $paths] {
    regsub {_clone_[0-9]+} $name "" group
    regsub {\$_[A-Z0-9_]+_/} $group "/" group
    regsub -all {\[[0-9]+\]} $group "" group
    dict incr counts $group
  }
  return $counts
}

# UNMASKED
set paths [clear_paths $protected]
set reached [endpoint_names $paths]
puts "NOTE without constants, clear paths reach [llength $reached] of [llength $protected] protected pins"
dict for {group count} [summarize $paths] {
  puts [format "  %-52s %4d" $group $count]
}
if {[get_full_name $reference_enable] ni $reached} {
  fail "no clear path reaches [get_full_name $reference_enable] without constants, so the analysis is not live"
}
set starts [lsort -unique [lmap path $paths {get_full_name [get_property $path startpoint]}]]
puts "NOTE clear paths start at $starts"

# CORE_LIVE LOW
set live_registers [registers_named u_core_reset/live_q]
set live_cells [expr {[llength $live_registers] == 1 ? [dict get $registers u_core_reset/live_q] : {}}]
if {[llength $live_cells] != 1} {
  fail "[llength $live_cells] flops of u_core_reset/live_q, not 1"
}

proc hold_outputs {cell value} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    switch [get_property $pin lib_pin_name] {
      Q {set_case_analysis $value $pin}
      Q_N {set_case_analysis [expr {!$value}] $pin}
      default {fail "[get_full_name $pin] is an output that this check cannot hold"}
    }
  }
}
hold_outputs $live_cells 0
puts "NOTE [get_full_name $live_cells] held at 0"

# The clock gate in front of a flop, or none when its clock comes from the port through the
# tree's buffers and inverters alone
proc clock_gate_of {cell} {
  set pin [lmap candidate [get_pins -of_objects $cell -filter "direction == input"] {
    if {$candidate ni $::clock_pins} continue
    set candidate
  }]
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]] > 0} {
      return ""
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      fail "clock of [get_full_name $cell] has [llength $drivers] drivers on [get_full_name $net]"
    }
    set driver [get_cells -of_objects $drivers]
    set master [get_property $driver ref_name]
    if {[string match sg13g2_slgcp* $master]} {
      return $driver
    }
    if {![regexp {^sg13g2_(buf|clkbuf|inv|clkinv)} $master]} {
      fail "clock of [get_full_name $cell] passes [get_full_name $driver] ($master), which this check cannot follow"
    }
    set pin [get_pins -of_objects $driver -filter "direction == input"]
  }
  fail "clock of [get_full_name $cell] is deeper than 100 cells"
}

# s_axis_tready, corr_valid and irq load 0 one edge before the clear while core_live is low,
# so the clear finds them at 0. That takes a D of constant 0 with the scan enable low, and a
# clock that runs while the flop holds 1.
foreach name {u_capture/s_axis_tready u_correction/corr_valid u_regs/irq} {
  if {![dict exists $registers $name]} {
    fail "no flop of $name"
  }
  foreach cell [dict get $registers $name] {
    set cell_name [get_full_name $cell]
    set data [sta::pin_sim_logic_value [get_pins $cell_name/D]]
    if {$data ne "0"} {
      fail "$cell_name/D is $data with core_live low, not 0"
    }
    set scan_enable [get_pins -quiet $cell_name/SCE]
    if {[llength $scan_enable] == 1 && [sta::pin_sim_logic_value $scan_enable] ne "0"} {
      fail "$cell_name/SCE is not 0 in mission mode"
    }
    set gate [clock_gate_of $cell]
    if {$gate ne ""} {
      hold_outputs $cell 1
      set enable [sta::pin_sim_logic_value [get_pins [get_full_name $gate]/GATE]]
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        unset_case_analysis $pin
      }
      if {$enable ne "1"} {
        fail "clock gate [get_full_name $gate] of $cell_name is $enable while the flop holds 1, not open"
      }
      puts "NOTE $cell_name/D is 0, clock gate [get_full_name $gate] open while it holds 1"
    } else {
      puts "NOTE $cell_name/D is 0, clock ungated"
    }
    hold_outputs $cell 0
  }
}

# MASKED
set paths [clear_paths $protected]
if {[llength $paths] > 0} {
  foreach path $paths {
    puts "clear path to [get_full_name [get_property $path endpoint]]:"
    foreach point [get_property $path points] {
      puts "    [get_full_name [get_property $point pin]]"
    }
  }
  fail "[llength $paths] of [llength $protected] protected pins reached by clear paths with core_live low: [join [endpoint_names $paths] {, }]"
}
puts "NOTE with core_live low, no clear path reaches any of the [llength $protected] protected pins"

# STILL REACHED
set paths [clear_paths $memory_other]
puts "NOTE with core_live low, clear paths still reach [llength $paths] of [llength $memory_other] other memory inputs"
dict for {group count} [summarize $paths] {
  puts [format "  %-52s %4d" $group $count]
}
set paths [clear_paths $bridge_scan_pins]
puts "NOTE with core_live low, clear paths still reach [llength $paths] of [llength $bridge_scan_pins] scan data pins of the bridge registers"

puts "PASS no path from the core's clear through a clear arc reaches a memory enable, a bridge register without reset or a core output while core_live is low"
