source [file join [file dirname [info script]] own_check.tcl]

# REGISTER COPIES IN THE FINAL LAYOUT
# Each register copy that the flow made at placement (NAME_clone_N) is the same function of the
# same signals as its original: a flop of the same kind, whose data, reset, scan enable and
# clock come from the same source as the original's, through buffers, delay cells and inverter
# pairs alone, so that from the first clock edge on the copy holds the original's value. Scan
# data (SCD) is left out, since it is read only with the scan enable high and each copy sits at
# its own place in a chain.
#
# Environment: DESIGN_DB, the database to read; EDIT, an optional Tcl file that changes the
# database before the check, for a test of this check.
if {![info exists ::env(DESIGN_DB)] || ![file exists $::env(DESIGN_DB)]} {
  fail "no database at [expr {[info exists ::env(DESIGN_DB)] ? $::env(DESIGN_DB) : {(DESIGN_DB unset)}}]"
}
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
if {[info exists ::env(EDIT)]} {
  if {![file exists $::env(EDIT)]} {
    fail "no edit at $::env(EDIT)"
  }
  source $::env(EDIT)
  puts "database changed by $::env(EDIT)"
}

# A cell that passes its one input on unchanged, or inverted
proc pass_kind {master} {
  set name [$master getName]
  if {[regexp {^sg13g2_(buf|clkbuf|dlygate|dlyb)} $name]} {
    return buffer
  }
  if {[regexp {^sg13g2_(inv|clkinv)} $name]} {
    return inverter
  }
  return ""
}

# The source of the signal on an input pin: the first driver that is not a buffer or an
# inverter, a constant from a tie cell, or the block port, with the parity of inverters passed
proc source_of {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      return [list "unconnected" $inverted]
    }
    set drivers {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        lappend drivers $candidate
      }
    }
    if {[llength $drivers] == 0} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      if {[llength $ports] == 0} {
        return [list "undriven net [$net getName]" $inverted]
      }
      return [list "port [lindex $ports 0]" [expr {$inverted % 2}]]
    }
    if {[llength $drivers] > 1} {
      return [list "several drivers on [$net getName]" $inverted]
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set kind [pass_kind [$inst getMaster]]
    # every tie cell of a kind gives the same constant
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
      return [list "constant [expr {[[$inst getMaster] getName] eq {sg13g2_tiehi} ? 1 : 0}]" [expr {$inverted % 2}]]
    }
    if {$kind eq ""} {
      # a copy of a clock gate stands for its original, whose copies are checked below
      set name [$inst getName]
      if {[is_clock_gate $inst]} {
        regsub {_copy_[0-9]+$} $name "" name
      }
      return [list "$name/[[$driver getMTerm] getName]" [expr {$inverted % 2}]]
    }
    if {$kind eq "inverter"} {
      incr inverted
    }
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      return [list "[$inst getName] without an input" $inverted]
    }
    set net [$input getNet]
  }
  return [list "a chain over 200 cells long" $inverted]
}

proc is_clock_gate {inst} {
  return [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]
}

# Flop kind: the master without its drive strength
proc flop_kind {inst} {
  return [regsub {_[0-9]+$} [[$inst getMaster] getName] ""]
}

set copies 0
set failures 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*)_clone_[0-9]+(\$_[A-Z0-9_]+_)?$} $name -> register cell_type]} {
    continue
  }
  incr copies
  set original [$block findInst "$register$cell_type"]
  if {$original eq "NULL"} {
    puts "FAIL $name: no original $register$cell_type"
    incr failures
    continue
  }
  if {[flop_kind $inst] ne [flop_kind $original]} {
    puts "FAIL $name: a [[$inst getMaster] getName], its original a [[$original getMaster] getName]"
    incr failures
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} continue
    set original_iterm [$original findITerm $pin]
    set copy_source [source_of $iterm]
    set original_source [source_of $original_iterm]
    if {$copy_source ne $original_source} {
      puts "FAIL $name: $pin from [lindex $copy_source 0][expr {[lindex $copy_source 1] ? { inverted} : {}}],\
        the original's from [lindex $original_source 0][expr {[lindex $original_source 1] ? { inverted} : {}}]"
      incr failures
    } elseif {![regexp {/} [lindex $copy_source 0]] && ![regexp {^(port|constant) } [lindex $copy_source 0]]} {
      puts "FAIL $name: $pin from [lindex $copy_source 0]"
      incr failures
    }
  }
}

# CLOCK GATE COPIES
# Each copy that the clock tree stage made of a gate (NAME_copy_N) is the same cell on the same
# clock, enable and test enable sources as its original
set gate_copies 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_clock_gate $inst] || ![regexp {^(.*)_copy_[0-9]+$} $name -> gate]} {
    continue
  }
  incr gate_copies
  set original [$block findInst $gate]
  if {$original eq "NULL"} {
    puts "FAIL $name: no original $gate"
    incr failures
    continue
  }
  if {[[$inst getMaster] getName] ne [[$original getMaster] getName]} {
    puts "FAIL $name: a [[$inst getMaster] getName], its original a [[$original getMaster] getName]"
    incr failures
    continue
  }
  foreach pin {CLK GATE SCE} {
    set copy_source [source_of [$inst findITerm $pin]]
    set original_source [source_of [$original findITerm $pin]]
    if {$copy_source ne $original_source} {
      puts "FAIL $name: $pin from [lindex $copy_source 0][expr {[lindex $copy_source 1] ? { inverted} : {}}],\
        the original's from [lindex $original_source 0][expr {[lindex $original_source 1] ? { inverted} : {}}]"
      incr failures
    }
  }
}

if {$copies == 0} {
  fail "no register copy in $::env(DESIGN_DB)"
}
if {$gate_copies == 0} {
  fail "no clock gate copy in $::env(DESIGN_DB)"
}
if {$failures > 0} {
  puts "FAIL $failures differences between copies and their originals, over $copies register copies and $gate_copies clock gate copies"
  exit 1
}
puts "PASS $copies register copies, each a flop of its original's kind on the same data, reset, scan enable and clock sources"
puts "PASS $gate_copies clock gate copies, each its original's cell on the same clock, enable and test enable sources"
exit 0
