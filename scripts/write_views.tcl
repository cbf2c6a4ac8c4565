set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# DESIGN AT ONE CORNER
lassign [dict get $libraries $corner] cells memory_corner
read_liberty $platform/lib/$cells.lib
read_liberty ${memory_lib}_$memory_corner.lib
read_db $::env(DESIGN_DB)
read_spef $::env(SPEF)

# The port delays count from the register nearest the mean clock arrival, which the SDC picks
# with the parasitics in place. Its loads reach the reduced nets only when the parasitics are
# read once more.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# CONSTRAINTS
# Each mode's are written once, from the slow corner
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/consett_sync_$mode.sdc
}
if {$mode ne "func"} {
  exit
}

# TIMING MODEL
write_timing_model -library_name consett_sync_$corner $views/consett_sync_$corner.lib

# ABSTRACT
# The same at either corner, so the slow session writes it
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/consett_sync.lef
}
