source [file join [file dirname [info script]] own_check.tcl]

# CORNER AND MODE
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![info exists ::env(CORNER)] || ![dict exists $libraries $::env(CORNER)]} {
  fail "CORNER must be slow or fast"
}
set corner $::env(CORNER)
if {![info exists ::env(MODE)] || $::env(MODE) ni {func shift}} {
  fail "MODE must be func or shift"
}
set mode $::env(MODE)
if {![info exists ::env(DESIGN_DB)] || ![file exists $::env(DESIGN_DB)]} {
  fail "no database given in DESIGN_DB"
}

# DESIGN
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
lassign [dict get $libraries $corner] cells memory_corner
set liberty_files [list $platform/lib/$cells.lib ${memory_lib}_$memory_corner.lib]
foreach file $liberty_files {
  read_liberty $file
}
if {[catch {read_db $::env(DESIGN_DB)} message]} {
  fail "cannot read $::env(DESIGN_DB): $message"
}
set tree_buffers [llength [get_cells -quiet clkbuf_*]]
if {$tree_buffers == 0} {
  fail "no clock tree in $::env(DESIGN_DB): the clocks are ideal, so the tree's slews do not exist yet"
}

set ::clock_tree_built 1
set constraints constraints/consett_sync_$mode.sdc
if {[catch {read_sdc $constraints} message]} {
  fail "cannot read $constraints: $message"
}
read_extra_constraints
set_propagated_clock [all_clocks]

puts "$corner $mode: [read_parasitics], $tree_buffers tree buffers"

# LIBERTY LIMITS
# A pin's limit is its own max_transition, else its bus's, else its library's
# default_max_transition, which every cell of the library is given here
proc read_liberty_limits {path} {
  set groups {}
  set default ""
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    set opens [regexp -all {\{} $line]
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{} $line -> group name]} {
      lappend groups [list $group $name]
      incr opens -1
      if {$group eq "cell"} {
        if {$default eq ""} {
          fail "$path gives no default_max_transition before its first cell"
        }
        dict set ::slew_limits $name $default
      }
    }
    for {set i 0} {$i < $opens} {incr i} {
      lappend groups {}
    }
    if {[regexp {^\s*default_max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
      set default $value
    } elseif {[regexp {^\s*max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
      lassign [lindex $groups end] group name
      set cell [lindex [lsearch -inline -index 0 $groups cell] 1]
      if {$group in {pin bus} && $cell ne ""} {
        dict set ::slew_limits $cell/$name $value
      }
    }
    set closes [regexp -all {\}} $line]
    set groups [lrange $groups 0 end-$closes]
  }
  close $channel
}

set slew_limits {}
foreach file $liberty_files {
  read_liberty_limits $file
}

proc liberty_limit {cell pin} {
  foreach key [list $cell/$pin $cell/[regsub {\[.*$} $pin ""] $cell] {
    if {[dict exists $::slew_limits $key]} {
      return [dict get $::slew_limits $key]
    }
  }
  fail "no Liberty slew limit for $cell/$pin"
}

# LIMITS FROM THE CONSTRAINTS
# OpenSTA has no query for a slew limit set on a clock, so the constraints are written back out
# and their set_max_transition lines read. A limit on the design holds every pin, a clock-path
# limit every pin of that clock.
set written [file tempfile written_sdc]
close $written
write_sdc $written_sdc
set channel [open $written_sdc]
set sdc_lines [split [read $channel] \n]
close $channel
file delete $written_sdc

set design_limit ""
set clock_limits {}
foreach line $sdc_lines {
  if {![string match set_max_transition* $line]} continue
  if {![regexp {^set_max_transition\s+((?:-\w+\s+)*)([0-9.eE+-]+)\s+\[(\w+)\s*\{?([^\]\}]*)\}?\]$} $line -> options value kind names]} {
    fail "cannot read '$line' from the constraints"
  }
  if {[string match *-data_path* $options]} continue
  switch $kind {
    current_design {
      set design_limit [expr {$design_limit eq "" ? $value : min($design_limit, $value)}]
    }
    get_clocks {
      foreach clock $names {
        set old [expr {[dict exists $clock_limits $clock] ? [dict get $clock_limits $clock] : $value}]
        dict set clock_limits $clock [expr {min($old, $value)}]
      }
    }
    default {
      fail "'$line' limits the slew of $kind, which this check does not read"
    }
  }
}
if {$design_limit eq "" && [dict size $clock_limits] == 0} {
  puts "$corner $mode: $constraints sets no max transition on the clock paths, so every clock pin is held to its Liberty max_transition"
} else {
  puts "$corner $mode: limits from $constraints, design [expr {$design_limit eq "" ? "none" : "$design_limit ns"}], clock paths [expr {[dict size $clock_limits] ? $clock_limits : "none"}], and each pin's Liberty max_transition"
}

# SLEW AT EVERY CLOCK PIN
# Every pin of a cell on the clock network: tree buffers and inverters, clock gates, the lockup
# latch, memory clocks and register clock pins
set checked 0
set over {}
set counts {}
set worst {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set limit [liberty_limit $cell $name]
  if {$design_limit ne ""} {
    set limit [expr {min($limit, $design_limit)}]
  }
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    if {[dict exists $clock_limits $clock_name]} {
      set limit [expr {min($limit, [dict get $clock_limits $clock_name])}]
    }
  }
  incr checked
  if {$slew > $limit} {
    lappend over [list [get_full_name $pin] $slew $limit]
  }

  set key $cell/$name
  dict incr counts $key
  if {![dict exists $worst $key] || $slew - $limit > [tcl::mathop::- {*}[lrange [dict get $worst $key] 0 1]]} {
    dict set worst $key [list $slew $limit [get_full_name $pin]]
  }
  if {![info exists tightest] || $slew - $limit > [lindex $tightest 0] - [lindex $tightest 1]} {
    set tightest [list $slew $limit [get_full_name $pin]]
  }
}
if {$checked == 0} {
  fail "no pin found on the clock network"
}

puts [format "\n%-42s %6s %9s %9s  %s" "cell/pin" pins "worst ns" "limit ns" "worst pin"]
foreach key [lsort [dict keys $counts]] {
  lassign [dict get $worst $key] slew limit pin
  puts [format "%-42s %6d %9.3f %9.3f  %s" $key [dict get $counts $key] $slew $limit $pin]
}

# VERDICT
if {[llength $over] > 0} {
  puts ""
  foreach violation [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
    lassign $violation pin slew limit
    puts [format "  %-60s slew %.3f ns, limit %.3f ns" $pin $slew $limit]
  }
  puts [format "FAIL %d of %d clock pins over their slew limit at %s in %s, worst %.3f ns against %.3f ns at %s" \
    [llength $over] $checked $corner $mode {*}$tightest]
  exit 1
}
puts [format "PASS all %d clock pins within their slew limit at %s in %s, closest %.3f ns against %.3f ns at %s" \
  $checked $corner $mode {*}$tightest]
