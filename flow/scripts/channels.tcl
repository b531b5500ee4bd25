# SRAM pin channels: the strip of VBR_MACRO_CHANNEL um west of each SRAM, over its height, where its pins
# face. Only buffers, inverters, delay cells, taps, fill and decap may stand there (the floorplan check's
# rule), so that the pin buffers and the hold repair of the SRAM inputs find room.
#
#   vbr_channel_hold     before the tree (PRE_CTS_TCL): block the channels and fix the cells in them, so
#                        that the tree's legalization neither moves logic in nor the pin buffers out
#   vbr_channel_release  after the tree (POST_CTS_TCL): lift that, so that repair can buffer the pins
#   vbr_channel_clear    after a legalization (placement, tree repair, before global routing): move any
#                        other cell in a channel above its SRAM, legalize with the channels blocked, and
#                        stop with an error if a channel still holds one

# Channel boxes in database units: {macro xMin yMin xMax yMax}
proc vbr_channel_boxes {} {
  set block [ord::get_db_block]
  set width [expr {round($::env(VBR_MACRO_CHANNEL) * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list $inst [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]]
    }
  }
  if {![llength $boxes]} {
    utl::error FLW 1040 "No SRAM found for the pin channels"
  }
  return $boxes
}

# Cells that may stand in a channel
proc vbr_channel_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(BUF|INV|HB|TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Other cells whose centre lies in a channel, as {inst macro} pairs (the floorplan check's test)
proc vbr_channel_offenders {} {
  set found {}
  set boxes [vbr_channel_boxes]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[vbr_channel_cell $inst]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach box $boxes {
      lassign $box macro west south east north
      if {$x > $west && $x < $east && $y >= $south && $y <= $north} {
        lappend found [list $inst $macro]
      }
    }
  }
  return $found
}

proc vbr_channel_hold {} {
  set block [ord::get_db_block]
  set ::vbr_channel_blockages {}
  set ::vbr_channel_fixed {}
  set boxes [vbr_channel_boxes]
  foreach box $boxes {
    lassign $box macro west south east north
    lappend ::vbr_channel_blockages [odb::dbBlockage_create $block $west $south $east $north]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set cell [$inst getBBox]
    foreach box $boxes {
      lassign $box macro west south east north
      if {[$cell xMax] > $west && [$cell xMin] < $east && [$cell yMax] > $south && [$cell yMin] < $north} {
        $inst setPlacementStatus FIRM
        lappend ::vbr_channel_fixed $inst
        break
      }
    }
  }
  utl::info FLW 1041 "Pin channels blocked for legalization: [llength $boxes] channels,\
 [llength $::vbr_channel_fixed] cells in them fixed"
}

proc vbr_channel_release {} {
  if {![info exists ::vbr_channel_blockages]} {
    utl::error FLW 1042 "The pin channels were not blocked"
  }
  foreach blockage $::vbr_channel_blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $::vbr_channel_fixed {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 1043 "Pin channels released: [llength $::vbr_channel_blockages] blockages,\
 [llength $::vbr_channel_fixed] cells placed again"
  unset ::vbr_channel_blockages ::vbr_channel_fixed
}

proc vbr_channel_clear {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set offenders [vbr_channel_offenders]
  if {[llength $offenders]} {
    foreach pair $offenders {
      lassign $pair inst macro
      set cell [$inst getBBox]
      $inst setLocation [$cell xMin] [expr {[[$macro getBBox] yMax] + $dbu / 2}]
      utl::info FLW 1045 "Moved [$inst getName] ([[$inst getMaster] getName]) out of the pin channel of\
 [$macro getName]"
    }
    vbr_channel_hold
    detailed_placement
    vbr_channel_release
    check_placement
  }
  set offenders [vbr_channel_offenders]
  if {[llength $offenders]} {
    utl::error FLW 1046 "[llength $offenders] cells still in the pin channels, first\
 [[lindex $offenders 0 0] getName]"
  }
  utl::info FLW 1044 "Pin channels hold no other cell"
}
