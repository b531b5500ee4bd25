# Supply pins of the cells that repair added
global_connect

# Logic that legalization pushed into a macro pin channel goes back above the macro, so that the
# channel keeps its room for pin buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [expr {round($::env(VBR_MACRO_CHANNEL) * $dbu)}]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(BUF|INV|HB|TAPCELL)} $name]} {
      continue
    }
    set cell [$inst getBBox]
    set center_x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set center_y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$center_x > [$box xMin] - $channel && $center_x < [$box xMin] &&
        $center_y >= [$box yMin] && $center_y <= [$box yMax]} {
      $inst setLocation [$cell xMin] [expr {[$box yMax] + $dbu / 2}]
      incr moved
    }
  }
}
if {$moved > 0} {
  utl::info FLW 950 "Moved $moved cells out of the macro pin channels"
  detailed_placement
  check_placement
}
