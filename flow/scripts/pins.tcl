# Pin placement by edge of the L outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline corners
set die_points $::env(DIE_AREA)
set xs {}
set ys {}
foreach {x y} $die_points {
  lappend xs $x
  lappend ys $y
}
set die_left [tcl::mathfunc::min {*}$xs]
set die_right [tcl::mathfunc::max {*}$xs]
set die_bottom [tcl::mathfunc::min {*}$ys]
set die_top [tcl::mathfunc::max {*}$ys]
set notch_x ""
set notch_y ""
foreach {x y} $die_points {
  if {$x != $die_left && $x != $die_right && $y != $die_bottom && $y != $die_top} {
    set notch_x $x
    set notch_y $y
  }
}
if {$notch_x eq ""} {
  utl::error FLW 901 "DIE_AREA has no inner corner: $die_points"
}

# Spreads pins evenly over [start, end] of one edge, alternating between two layers. Each pin is
# 0.4 um long, reaches inwards from the edge at `fixed` (direction +1 or -1) and sits on a track.
proc place_edge {pins edge fixed inward start end layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $pins]
  set step [expr {($end - $start) / double($count)}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$edge eq "vertical"} {
      lassign [$grid getGridPatternY 0] origin lines pitch
    } else {
      lassign [$grid getGridPatternX 0] origin lines pitch
    }
    set along [expr {$start + ($index + 0.5) * $step}]
    set track [expr {round(($along * $dbu - $origin) / double($pitch))}]
    set along [expr {($origin + $track * $pitch) / double($dbu)}]
    set across [expr {$fixed + $inward * 0.2}]
    if {$edge eq "vertical"} {
      place_pin -pin_name $pin -layer $layer -location [list $across $along] -pin_size {0.4 0.05}
    } else {
      place_pin -pin_name $pin -layer $layer -location [list $along $across] -pin_size {0.05 0.4}
    }
    incr index
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Network streams, west edge
set west_pins [concat \
  [port_names net_in_valid] [port_names net_in_ready] [port_names net_in_data*] \
  [port_names net_out_valid] [port_names net_out_ready] [port_names net_out_data*]]
place_edge $west_pins vertical $die_left 1 [expr {$die_bottom + 4}] [expr {$die_top - 4}] {M4 M6}

# Shaft ports, the notch's inner edges
set notch_vertical_pins [concat \
  [port_names shaft_in_valid] [port_names shaft_in_ready] [port_names shaft_in_data*] \
  [port_names shaft_out_valid] [port_names shaft_out_ready]]
place_edge $notch_vertical_pins vertical $notch_x -1 [expr {$notch_y + 3}] [expr {$die_top - 3}] {M4 M6}
place_edge [port_names shaft_out_data*] horizontal $notch_y -1 \
  [expr {$notch_x + 3}] [expr {$die_right - 3}] {M5 M7}

# Register port, clocks, resets and scan, south edge west of the macro row
set macro_width 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_width [expr {$macro_width + [$master getWidth] / double($dbu)}]
    incr macro_count
  }
}
set row_west [expr {$die_right - 2.16 - $macro_width - $macro_count * $::env(VBR_MACRO_CHANNEL)}]
set south_pins [concat \
  [port_names scan_in*] [port_names scan_out*] [port_names scan_en] [port_names scan_mode] \
  [port_names cfg_rst_n] [port_names cfg_clk] \
  [port_names reg_req] [port_names reg_we] [port_names reg_addr*] [port_names reg_wdata*] \
  [port_names reg_ack] [port_names reg_rdata*] \
  [port_names core_clk] [port_names core_rst_n]]
place_edge $south_pins horizontal $die_bottom 1 [expr {$die_left + 4}] [expr {$row_west - 2}] {M5 M7}

# Every port must have been placed above
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 902 "Port [$term getName] has no edge"
  }
}
