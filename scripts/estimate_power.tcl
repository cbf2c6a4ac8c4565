source [file join [file dirname [info script]] own_check.tcl]

# POWER ESTIMATE BEFORE ROUTING
# Typical corner, placement parasitics and the pin activity of an earlier sign-off run
# (ACTIVITY, the activity.tcl in its activity folder), so that clock tree ideas can be compared
# at the tree stage. A clock gate copy (NAME_copy_N) takes its original's activity. Pins of cells
# that the earlier layout did not have are left to the tool's default activity, so the figure
# is an estimate for comparison, not a sign-off figure.
foreach name {DESIGN_DB ACTIVITY} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name names no file"
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty ${memory_lib}_typ_1p20V_25C.lib
read_db $::env(DESIGN_DB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints consett_sync_func.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ACTIVITY
namespace eval ::so {}
set file [open $::env(ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\(} $line]} {
    eval $line
  }
}
close $file
set annotated 0
set copied 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    incr annotated
    continue
  }
  if {[regsub {_copy_[0-9]+(\.[A-Z]+)$} $name {\1} original] && [info exists ::so::activity($original)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($original)
    incr copied
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}
puts "activity: $annotated pins from $::env(ACTIVITY), $copied clock gate copy pins from their originals"

# CLOCK NETWORK
# Buffers, inverters and gates reached from the clock ports
set block [ord::get_db_block]
set clock_cells {}
set nets [list [[$block findBTerm clk] getNet] [[$block findBTerm pclk] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set key [string map {\\ {}} [$inst getName]]
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)} [[$inst getMaster] getName]]} continue
      if {[dict exists $clock_cells $key]} continue
      dict set clock_cells $key 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}

# POWER BY KIND
set kinds {clock_buffers clock_gates flops memories data_buffers logic}
foreach kind $kinds {
  set count($kind) 0
  set watts($kind) 0.0
}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set name [string map {\\ {}} [get_full_name $inst]]
  if {[regexp {^sg13g2_s?lgcp_} $cell]} {
    set kind clock_gates
  } elseif {[regexp {^sg13g2_(s?dfr|dl[hl])} $cell]} {
    set kind flops
  } elseif {[string match RM_* $cell]} {
    set kind memories
  } elseif {[regexp {^sg13g2_(buf|inv)} $cell]} {
    set kind [expr {[dict exists $clock_cells $name] ? "clock_buffers" : "data_buffers"}]
  } else {
    set kind logic
  }
  incr count($kind)
  set watts($kind) [expr {$watts($kind) + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
set total 0.0
foreach kind $kinds {
  set total [expr {$total + $watts($kind)}]
  puts [format "%-14s %6d cells %8.3f mW" $kind $count($kind) [expr {1e3 * $watts($kind)}]]
}
puts [format "total estimate %.3f mW" [expr {1e3 * $total}]]
