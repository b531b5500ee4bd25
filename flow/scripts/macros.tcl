# SRAM row along the south edge of the long arm

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set channel $::env(VBR_MACRO_CHANNEL)

# Row order from the east edge: d and q saturation, sine A and B, parameters, state
set row_order {
  {^g_table\\?\[0\\?\]\.}
  {^g_table\\?\[1\\?\]\.}
  {^g_table\\?\[2\\?\]\.}
  {^g_table\\?\[3\\?\]\.}
  {^u_param_sram\.}
  {^u_state_sram\.}
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != [llength $row_order]} {
  utl::error FLW 910 "Expected [llength $row_order] SRAM macros, found [llength $macros]"
}

set ordered {}
foreach pattern $row_order {
  set found {}
  foreach inst $macros {
    if {[regexp -nocase $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "SRAM pattern $pattern matches [llength $found] macros"
  }
  lappend ordered [lindex $found 0]
}

# Mirrored top to bottom so that the read data pins face the logic, pins on the west side.
set east $core_right
foreach inst $ordered {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set west [expr {$east - $width}]
  place_macro -macro_name [$inst getName] -location [list $west $core_bottom] -orientation MX
  $inst setPlacementStatus FIRM
  set placed_west [expr {[lindex [$inst getLocation] 0] / double($dbu)}]

  # Pin channel, kept free of logic for buffers and hold repair. Repair releases the blockage
  # ahead of legalization, and logic that legalization moves into the channel is taken out again.
  set channel_box [list [expr {$placed_west - $channel}] $core_bottom $placed_west \
    [expr {$core_bottom + $height}]]
  set blockage [odb::dbBlockage_create $block \
    [expr {round([lindex $channel_box 0] * $dbu)}] [expr {round([lindex $channel_box 1] * $dbu)}] \
    [expr {round([lindex $channel_box 2] * $dbu)}] [expr {round([lindex $channel_box 3] * $dbu)}]]
  puts "Macro [$inst getName] at [format %.3f $placed_west] $core_bottom MX, channel to [format %.3f [lindex $channel_box 0]]"

  set east [expr {$placed_west - $channel}]
}
