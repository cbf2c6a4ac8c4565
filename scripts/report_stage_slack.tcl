source [file join [file dirname [info script]] own_check.tcl]

set period 7.233
set unused_limit 0.35

# STAGES
# Each stage of the correlator and combiner pipelines is named by the registers that end it.
# Synthesis names the last word of the circulating sums after the lane's output, total_re and
# total_im.
set stages {
  "read path" {u_correlator/next_block* u_correlator/taps* u_correlator/current_pairs*}
  K1 {u_correlator/g_lane*.u_lane/partial_re* u_correlator/g_lane*.u_lane/partial_im*
      u_correlator/weight_re* u_correlator/weight_im*}
  K2 {u_correlator/g_lane*.u_lane/sum_re* u_correlator/g_lane*.u_lane/sum_im*}
  "holding register" {u_correlator/sums*}
  C1 {u_combiner/g_lane*.u_lane/product_re* u_combiner/g_lane*.u_lane/product_im*}
  C2 {u_combiner/g_lane*.u_lane/circulate_re* u_combiner/g_lane*.u_lane/circulate_im*
      u_combiner/g_lane*.u_lane/total_re* u_combiner/g_lane*.u_lane/total_im*
      u_peak/entry_select* u_peak/bypass*}
  C3 {u_peak/metric_sum* u_peak/metric_carry* u_peak/held* u_peak/c4_write*}
  C4 {u_peak/g_entry*.best* u_peak/g_entry*.second* u_peak/sec_a_* u_peak/sec_b_*}
}
set limits {}

# A file given for a test of this check adds stages, or its own limits, to the table
if {[info exists ::env(EXTRA_STAGES)]} {
  if {![file exists $::env(EXTRA_STAGES)]} {
    fail "no stage file at $::env(EXTRA_STAGES)"
  }
  source $::env(EXTRA_STAGES)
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
puts "parasitics from $::env(SPEF), capacitance $factor times the extracted"

set ::clock_tree_built 1
if {[catch {read_sdc constraints/consett_sync_func.sdc} message]} {
  fail "cannot read constraints/consett_sync_func.sdc: $message"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_corner_parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# UNANNOTATED DRIVERS
# Outputs with no load and unused input ports are counted; any other driver without parasitics
# is named. One on a path the table reports fails the check.
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (\w+)} $line -> kind]} {
    puts $line
  } elseif {[regexp {^ (\S.*)$} $line -> name]} {
    lappend [expr {$kind eq "partially" ? "partial" : "unannotated"}] $name
  }
}
set open_outputs {}
set unused_inputs {}
set other_drivers {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {[llength $pin] == 1} {
    set net [$pin net]
    if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter direction==input]] == 0
        && [llength [get_ports -quiet -of_objects $net]] == 0} {
      dict incr open_outputs [get_property [get_cells -of_objects $pin] ref_name]
      continue
    }
  } elseif {[llength $port] == 1 && [get_property $port direction] eq "input"} {
    set terminal [[ord::get_db_block] findBTerm $name]
    if {$terminal ne "NULL" && [llength [[$terminal getNet] getITerms]] == 0} {
      lappend unused_inputs $name
      continue
    }
  }
  lappend other_drivers $name
}
set open_count [tcl::mathop::+ 0 {*}[dict values $open_outputs]]
puts "unannotated drivers: $open_count open outputs of cells with no load, [llength $unused_inputs] unused input\
  ports, [llength $other_drivers] other"
dict for {cell count} $open_outputs {
  puts [format "    %-40s %5d open outputs" $cell $count]
}
foreach name $unused_inputs {
  puts "    unused input port $name"
}
foreach name $other_drivers {
  puts "    other $name"
}

# WORST PATH INTO EACH STAGE
# The path delay runs from the launching clock's arrival at its register to the data arrival,
# both derated
proc clock_arrival {start_pin} {
  foreach pin [get_pins -of_objects [get_cells -of_objects $start_pin]] {
    if {[get_property $pin lib_pin_name] in {CLK A_CLK}} {
      return [get_property $pin arrival_max_rise]
    }
  }
  fail "no clock pin found beside [get_full_name $start_pin]"
}

# Read the worst path end in full before any other timing query. Each query, the pin arrival in
# clock_arrival too, first deletes the path ends of the last find_timing_paths, and a path end
# read after that crashed OpenSTA in Path::vertex.
proc worst_path {pins} {
  set path_ends [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $path_ends] == 0} {
    return {}
  }
  set path_end [lindex $path_ends 0]
  set path_pins {}
  foreach point [get_property $path_end points] {
    lappend path_pins [get_property $point pin]
  }
  set arrival [get_property $point arrival]
  return [list [get_property $path_end slack] $arrival $path_pins [get_property $path_end endpoint]]
}

set failures {}
set misses {}
set reported_pins {}
puts "\nSlack by pipeline stage, func mode, slow corner, period $period ns"
puts [format "%-18s %9s %10s %10s %8s %8s  %s" stage endpoints "slack ns" "path ns" unused limit verdict]
dict for {stage patterns} $stages {
  set stage_pins {}
  set counts {}
  foreach pattern $patterns {
    set pins [get_pins -quiet $pattern/D]
    dict set counts $pattern [llength $pins]
    if {[llength $pins] == 0} {
      lappend failures "stage $stage: pattern $pattern matches no register"
    }
    lappend stage_pins {*}$pins
  }
  set limit [expr {[dict exists $limits $stage] ? [dict get $limits $stage] : $unused_limit}]
  set worst [expr {[llength $stage_pins] > 0 ? [worst_path $stage_pins] : {}}]
  if {$worst eq {}} {
    puts [format "%-18s %9d %10s %10s %8s %7.0f%%  no path" $stage [llength $stage_pins] - - - [expr {100 * $limit}]]
    lappend failures "stage $stage: no timed path ends at its registers"
    continue
  }
  lassign $worst slack arrival path_pins end
  set start [lindex $path_pins 0]
  set delay [expr {$arrival - [clock_arrival $start]}]
  lappend reported_pins {*}$path_pins
  set unused [expr {$slack / $period}]
  set verdict pass

  # Setup is sign-off's own check, so a miss is listed here and judged there
  if {$slack < 0} {
    set verdict "pass, misses setup"
    lappend misses [format "stage %s misses setup by %.3f ns" $stage [expr {-$slack}]]
  } elseif {$unused > $limit} {
    set verdict "too short"
    lappend failures [format "stage %s leaves %.1f%% of the period unused, over %.0f%%" $stage \
      [expr {100 * $unused}] [expr {100 * $limit}]]
  }
  puts [format "%-18s %9d %10.3f %10.3f %7.1f%% %7.0f%%  %s" $stage [llength $stage_pins] $slack $delay \
    [expr {100 * $unused}] [expr {100 * $limit}] $verdict]
  puts "    worst from [get_full_name $start] to [get_full_name $end]"
  foreach pattern $patterns {
    set pins [get_pins -quiet $pattern/D]
    if {[llength $pins] == 0} {
      puts [format "    %-56s %5d" $pattern 0]
      continue
    }
    set worst [worst_path $pins]
    if {$worst eq {}} {
      puts [format "    %-56s %5d %10s" $pattern [llength $pins] "no path"]
      continue
    }
    lassign $worst slack arrival path_pins
    lappend reported_pins {*}$path_pins
    puts [format "    %-56s %5d %10.3f" $pattern [llength $pins] $slack]
  }
}

# UNANNOTATED DRIVERS ON REPORTED PATHS
set reported_names {}
foreach pin $reported_pins {
  dict set reported_names [get_full_name $pin] 1
}
set on_paths 0
foreach name [concat $unannotated $partial] {
  if {[dict exists $reported_names $name]} {
    incr on_paths
    lappend failures "unannotated driver $name on a reported path"
  }
}
puts "\n$on_paths of [llength [concat $unannotated $partial]] unannotated drivers on the\
  [dict size $reported_names] pins of the reported paths"

# VERDICT
foreach miss $misses {
  puts "NOTE $miss"
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS every stage uses at least [expr {round(100 * (1 - $unused_limit))}]% of the period"
