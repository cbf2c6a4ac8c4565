source [file join [file dirname [info script]] clock_gates.tcl]

# MEMORY CLOCKS
# The tree builder would balance the memories with the flops, and it ignores set_clock_latency
# on pins. Their clock pins leave the clock net here and are hung on an upper branch once the
# tree is built.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {A_CLK A_BIST_CLK} {
    [$inst findITerm $pin_name] disconnect
  }
}
