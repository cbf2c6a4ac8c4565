# MEMORY READ-DATA BUFFERS
# Each read-data pin drives a buffer placed at the pin, just outside the memory's halo, so that
# the long run to the broadcast registers is driven by a cell and the pin sees one short net.
# The buffers are fixed in place and kept from sizing, so that repair buffers their outputs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set buffer_width [$buffer_master getWidth]
set row_orient {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set row_orient $row_y [$row getOrient]
}

set buffers 0
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [[$inst getHalo] yMin]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {![regexp {^A_DOUT\[} [[$iterm getMTerm] getName]]} continue

    # First free row beyond the halo, on the side the pins face
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$pin_y < ([$box yMin] + [$box yMax]) / 2} {
      set rows [expr {([$box yMin] - $halo - [$core yMin]) / $row_height}]
      set y [expr {[$core yMin] + ($rows - 1) * $row_height}]
    } else {
      set rows [expr {([$box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height}]
      set y [expr {[$core yMin] + $rows * $row_height}]
    }
    set sites [expr {round(double($pin_x - $buffer_width / 2 - [$core xMin]) / $site_width)}]
    set x [expr {[$core xMin] + $sites * $site_width}]

    set buffer [odb::dbInst_create $block $buffer_master [$inst getName]_read_buffer_$buffers]
    set buffered [odb::dbNet_create $block [$net getName]_buffered]
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst} continue
      $load disconnect
      $load connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffer setOrient [dict get $row_orient $y]
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    lappend placed $buffer
    incr buffers
  }
}

# Supplies join before the buffers are held, since global_connect leaves a held cell alone
global_connect
foreach buffer $placed {
  $buffer setDoNotTouch 1
}
utl::info FLW 950 "$buffers memory read-data buffers placed at their pins."
