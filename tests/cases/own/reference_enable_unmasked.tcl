# A bad input for scripts/check_reset_clear_paths.tcl: the gate in front of the reference
# memory's A_MEN takes mem_quiet in place of memory_quiet, so core_live no longer masks that
# enable, as before the core reset was taken at clk edges
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The source net of an input, through buffers
proc source_net {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[lindex [lmap input [[$driver getInst] getITerms] {
      if {![$input isInputSignal]} continue
      set input
    }] 0] getNet]
  }
  return $net
}

set enable [[$block findInst u_ref_store/u_memory/u_macro] findITerm A_MEN]
set gate [[driver_of [source_net $enable]] getInst]
set quiet [$block findNet mem_quiet]
if {$quiet eq "NULL"} {
  fail "edit: no net mem_quiet"
}
set moved 0
foreach input [$gate getITerms] {
  if {![$input isInputSignal] || [[source_net $input] getName] ne "memory_quiet"} continue
  $input disconnect
  $input connect $quiet
  puts "edit: [$gate getName]/[[$input getMTerm] getName] moved from memory_quiet to mem_quiet"
  incr moved
}
if {$moved != 1} {
  fail "edit: [$gate getName] has $moved inputs on memory_quiet, not 1"
}
