# A bad input for scripts/check_clone_copies.tcl: the first register copy's data pin moved to
# its original's output, so the copy lags its original by a cycle
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![regexp {^(.*)_clone_[0-9]+(\$_[A-Z0-9_]+_)?$} [$inst getName] -> register cell_type]} continue
  set original [$block findInst "$register$cell_type"]
  set data [$inst findITerm D]
  $data disconnect
  $data connect [[$original findITerm Q] getNet]
  puts "data pin of [$inst getName] moved to [[[$original findITerm Q] getNet] getName]"
  break
}
