# Spare cells for later metal-only changes, after global placement (sourced by place_global.tcl).
#
# Clusters of one inverter, buffer, NAND2, NOR2, AOI22 and flop, with a tie-low cell for their inputs,
# are spread over the L on a grid, and more of them ring the register port, the sequencer and the
# saturation unit, where a late change is likeliest. Every input is tied low, every output left open.
# The gates and tie cells are dont_touch, so that no repair sizes or removes them; the flops are not,
# since the tree builder must be free to clock them (their clock pins are on core_clk). The flops are
# plain DFFHQN, not scan flops, and stay out of the chains. Detailed placement legalizes them. A
# cluster is named spare_WHERE_N (WHERE is grid, or the unit that it rings) and its cells
# spare_WHERE_N_KIND, its tie cell spare_WHERE_N_tie and their net spare_WHERE_N_low.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set vbr_spare_kinds {
  inv   INVx2_ASAP7_75t_R   {A}
  buf   BUFx2_ASAP7_75t_R   {A}
  nand2 NAND2x1_ASAP7_75t_R {A B}
  nor2  NOR2x1_ASAP7_75t_R  {A B}
  aoi22 AOI22x1_ASAP7_75t_R {A1 A2 B1 B2}
  dff   DFFHQNx1_ASAP7_75t_R {D}
}
set vbr_spare_tie TIELOx1_ASAP7_75t_R
set vbr_spare_pitch [expr {$::env(VBR_SPARE_PITCH) * $dbu}]
set vbr_spare_ring $::env(VBR_SPARE_RING)
set vbr_spare_radius [expr {$::env(VBR_SPARE_RADIUS) * $dbu}]

# Point inside the core's L, clear of every macro by a margin. ORFS sources this inside a procedure,
# so what the procedures below share lives in the global namespace.
set ::vbr_spare_dbu $dbu
set ::vbr_spare_core_points [[$block getCoreAreaPolygon] getPoints]
set core_points $::vbr_spare_core_points
proc vbr_spare_inside {x y points} {
  set count [$points size]
  set inside 0
  for {set index 0} {$index < $count} {incr index} {
    set first [$points get $index]
    set second [$points get [expr {($index + 1) % $count}]]
    lassign [list [$first getX] [$first getY] [$second getX] [$second getY]] x1 y1 x2 y2
    if {$x1 == $x2 && $x < $x1 && $y >= min($y1, $y2) && $y < max($y1, $y2)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}
set ::vbr_spare_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::vbr_spare_macro_boxes [$inst getBBox]
  }
}
proc vbr_spare_clear {x y} {
  set dbu $::vbr_spare_dbu
  set core_points $::vbr_spare_core_points
  set macro_boxes $::vbr_spare_macro_boxes
  set margin [expr {4 * $dbu}]
  set width [expr {6 * $dbu}]
  foreach {dx dy} [list 0 0 $width 0 0 $margin $width $margin] {
    if {![vbr_spare_inside [expr {$x + $dx}] [expr {$y + $dy}] $core_points]} {
      return 0
    }
  }
  foreach box $macro_boxes {
    if {$x + $width > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
        $y + $margin > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 0
    }
  }
  return 1
}

# Cluster places: a grid over the L, then rings around the centres of the named units' flops
set places {}
set core [$block getCoreArea]
for {set y [expr {[$core yMin] + $vbr_spare_pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $vbr_spare_pitch}]} {
  for {set x [expr {[$core xMin] + $vbr_spare_pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $vbr_spare_pitch}]} {
    if {[vbr_spare_clear $x $y]} {
      lappend places [list [expr {int($x)}] [expr {int($y)}] grid]
    }
  }
}
set pi 3.14159265358979
foreach unit {u_reg_port u_cfg_bridge u_sequencer u_saturation_unit} {
  set sx 0.0
  set sy 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]]} {
      lassign [$inst getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 993 "Spare cells: no instance of $unit"
  }
  set cx [expr {$sx / $count}]
  set cy [expr {$sy / $count}]
  for {set index 0} {$index < $vbr_spare_ring} {incr index} {
    set angle [expr {2 * $pi * $index / $vbr_spare_ring}]
    set x [expr {int($cx + $vbr_spare_radius * cos($angle))}]
    set y [expr {int($cy + $vbr_spare_radius * sin($angle))}]
    if {[vbr_spare_clear $x $y]} {
      lappend places [list $x $y $unit]
    }
  }
}

# The clusters
set clock_net [$block findNet core_clk]
if {$clock_net eq "NULL"} {
  utl::error FLW 994 "Spare cells: no core_clk net"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cluster 0
set cells 0
set untouchable {}
set tie_nets {}
foreach place $places {
  lassign $place x y where
  set name "spare_[string map {u_ {}} $where]_$cluster"
  set tie [odb::dbInst_create $block [$db findMaster $vbr_spare_tie] "${name}_tie"]
  set tie_net [odb::dbNet_create $block "${name}_low"]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend untouchable $tie
  incr cells
  set offset [[$tie getMaster] getWidth]
  foreach {kind master inputs} $vbr_spare_kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master] "${name}_$kind"]
    foreach pin $inputs {
      [$inst findITerm $pin] connect $tie_net
    }
    if {$kind eq "dff"} {
      [$inst findITerm CLK] connect $clock_net
    } else {
      lappend untouchable $inst
    }
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [[$inst getMaster] getWidth] + $site_width}]
    incr cells
  }
  lappend tie_nets $tie_net
  incr cluster
}
set rings [llength [lsearch -all -not -index 2 $places grid]]
# Supply pins onto VDD and VSS by the flow's global connections, which skip dont_touch cells, so the
# gates, tie cells and tie nets are made dont_touch only after
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

utl::info FLW 995 "Spare cells: $cluster clusters ([expr {$cluster - $rings}] on the grid, $rings in rings),\
 $cells cells with their tie cells"
