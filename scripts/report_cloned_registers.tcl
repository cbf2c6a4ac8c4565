source [file join [file dirname [info script]] own_check.tcl]

# CLONES AT PLACEMENT
# The flow's list has two tables: loads, copies and the worst slack before and after cloning at
# global placement, then the worst slack of each register with its copies after placement repair
set path $::env(CLONED_REGISTERS)
if {![file exists $path]} {
  fail "no list of cloned registers at $path"
}
set file [open $path]
set lines [split [read $file] \n]
close $file

set placed {}
set section global
set clones {}
foreach line $lines {
  if {[string match "After placement repair*" $line]} {
    set section repaired
    continue
  }

  # Split on blanks alone, since the names hold backslashes
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0 || [lindex $fields 0] eq "register"} continue
  if {$section eq "global" && [llength $fields] == 6} {
    lassign $fields name loads copies largest before after
    dict set clones $name [list $loads $copies $before $after]
  } elseif {$section eq "repaired" && [llength $fields] == 3} {
    dict set placed [lindex $fields 0] [lindex $fields 2]
  } else {
    fail "cannot read the line \"$line\" of $path"
  }
}
if {[dict size $clones] == 0} {
  fail "$path lists no cloned register"
}

# DESIGN AT THE SLOW CORNER
# Timed as sign-off times it: its exported database, its parasitics of the slow corner, whose
# unit line carries the corner's capacitance factor, read before and again after the SDC
if {![info exists ::env(DESIGN_DB)] || ![file exists $::env(DESIGN_DB)]} {
  fail "no database given in DESIGN_DB"
}
if {![info exists ::env(SPEF)] || ![file exists $::env(SPEF)]} {
  fail "no parasitics given in SPEF"
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty ${memory}_slow_1p08V_125C.lib
if {[catch {read_db $::env(DESIGN_DB)} message]} {
  fail "cannot read $::env(DESIGN_DB): $message"
}

# The SPEF names its own hierarchy divider, which the reader must be told
set file [open $::env(SPEF)]
set header [read $file 2000]
close $file
if {![regexp -line {^\*DIVIDER (\S)} $header -> divider] || ![regexp -line {^\*C_UNIT (\S+) PF} $header -> factor]} {
  fail "$::env(SPEF) has no divider or capacitance unit line"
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

# ROUTED SLACK
# The worst slack at the D and Q pins of the register and every copy, as the flow measured it
set block [ord::get_db_block]
set failures {}
set report {}
dict for {name entry} $clones {
  lassign $entry loads copies before after
  set names [list $name]
  # A copy carries its suffix ahead of the cell type that synthesis appended
  regexp {^(.*?)(\$_[A-Z0-9_]+_)?$} $name -> register cell_type
  for {set k 1} {$k < $copies} {incr k} {
    lappend names ${register}_clone_$k$cell_type
  }
  set routed ""
  foreach instance $names {
    if {[$block findInst $instance] eq "NULL"} {
      lappend failures "$instance is not in the routed database"
      continue
    }
    foreach pin_name {D Q} {
      set slack [get_property [sta::find_pin $instance/$pin_name] slack_max]
      if {$routed eq "" || $slack < $routed} {
        set routed $slack
      }
    }
  }
  set repaired [expr {[dict exists $placed $name] ? [dict get $placed $name] : "-"}]
  lappend report [list $name $loads $copies $before $after $repaired $routed]
}

puts "Registers cloned after global placement, worst slack over each register and its copies"
puts "before and after: at global placement; placed: after placement repair; routed: slow corner,"
puts "func mode, sign-off's parasitics at $factor times the extracted capacitance"
puts [format "%-56s %6s %7s %10s %10s %10s %10s" register loads copies "before ns" "after ns" "placed ns" "routed ns"]
foreach row [lsort -integer -decreasing -index 1 $report] {
  lassign $row name loads copies before after repaired routed
  set columns {}
  foreach slack [list $repaired $routed] {
    lappend columns [expr {[string is double -strict $slack] ? [format %.3f $slack] : "-"}]
  }
  puts [format "%-56s %6d %7d %10.3f %10.3f %10s %10s" $name $loads $copies $before $after {*}$columns]
}
set count [llength $report]
set negative [llength [lsearch -all -inline -not -exact [lmap row $report {expr {[lindex $row 6] < 0}}] 0]]
puts "$count registers cloned, $negative of them with negative routed slack"

# VERDICT
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS every cloned register and copy found in the routed database"
