# A bad input for scripts/check_clone_copies.tcl: the first clock gate copy's enable moved to
# its original's clock, so the copy's flops load in every cycle
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} continue
  if {![regexp {^(.*)_copy_[0-9]+$} [$inst getName] -> gate]} continue
  set original [$block findInst $gate]
  set enable [$inst findITerm GATE]
  $enable disconnect
  $enable connect [[$original findITerm CLK] getNet]
  puts "enable pin of [$inst getName] moved to [[[$original findITerm CLK] getNet] getName]"
  break
}
