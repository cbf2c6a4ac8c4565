# The stage reads the platform's nominal estimate after loading, so the corner factors are set again
source [file join [file dirname [info script]] set_rc.tcl]

# Buffers and ties from repair join the supply nets
global_connect

# SETUP REPAIR
# Both corners are loaded, so the placed database is judged after repair at either
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# CLONED REGISTERS, PLACED
set copies {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*)_clone_[0-9]+(\$_[A-Z0-9_]+_)?$} $name -> register cell_type]} continue
  set original $register$cell_type
  dict lappend copies $original $name
}

# A rerun of this stage replaces the section that an earlier run added
set path $::env(REPORTS_DIR)/cloned_registers.txt
set file [open $path]
set text [read $file]
close $file
set cut [string first "\nAfter placement repair" $text]
if {$cut >= 0} {
  set text [string range $text 0 [expr {$cut - 1}]]
}
set report [open $path w]
puts -nonewline $report $text
puts $report "\nAfter placement repair, worst slack over each register and its copies, both corners"
puts $report [format "%-56s %7s %11s" register copies "placed ns"]
dict for {original names} $copies {
  set worst ""
  foreach name [concat [list $original] $names] {
    foreach pin_name {D Q} {
      set slack [get_property [sta::find_pin $name/$pin_name] slack_max]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  puts $report [format "%-56s %7d %11.3f" $original [expr {[llength $names] + 1}] $worst]
}
close $report
