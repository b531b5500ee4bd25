# Metal-only change on the routed database: spare cells are connected as the change list gives, and only
# the nets whose pins changed are routed again. No cell is added, moved or resized.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VBR_CHANGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(VBR_FLOW_SDC)

set block [ord::get_db_block]
set start_time [clock seconds]

# Cells and places before the change
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Change list: cell, pin and net on each line
set rows {}
set list_file [open $::env(VBR_CHANGE_LIST)]
while {[gets $list_file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 3} {
    utl::error FLW 1000 "Change list: cannot read '$line'"
  }
  lappend rows $line
}
close $list_file
if {![llength $rows]} {
  utl::error FLW 1001 "Change list $::env(VBR_CHANGE_LIST) is empty"
}

# Spares leave their tie nets, and every listed pin moves to its net
set touched {}
set created {}
set used {}
foreach row $rows {
  lassign $row cell pin net_name
  set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
  if {$inst eq "NULL"} {
    utl::error FLW 1002 "Change list: no cell $cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1003 "Change list: $cell has no pin $pin"
  }
  # Spare gates are dont_touch, so that no repair took them; they stay so once connected
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[string match spare_* $cell]} {
    dict set used $cell 1
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      utl::error FLW 1004 "Change list: $cell/$pin is on $net_name already"
    }
    dict set touched [$old getName] 1
    set old_keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_keep
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    dict set created $net_name 1
  }
  set net_keep [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_keep
  $inst setDoNotTouch $keep
  dict set touched $net_name 1
}

# Every input of a used spare must be listed, so none stays on its tie net
foreach cell [dict keys $used] {
  set inst [$block findInst $cell]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_low [$net getName]] && [$iterm isInputSignal]} {
      utl::error FLW 1005 "Change list: $cell/[[$iterm getMTerm] getName] is still tied"
    }
  }
}

# Each new net has one driver, and each touched net that lost its driver is gone from the list
dict for {name -} $touched {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 && ![string match spare_*_low $name]} {
    utl::error FLW 1006 "Net $name has $drivers drivers after the change"
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    utl::error FLW 1007 "Net $name has no load after the change"
  }
}

# Nets whose wires lie on a pin that the change connects are routed again too (flow/spare_change.reroute)
set rerouted {}
if {[info exists ::env(VBR_CHANGE_REROUTE)] && $::env(VBR_CHANGE_REROUTE) ne ""} {
  set file [open $::env(VBR_CHANGE_REROUTE)]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength [split $line]] != 1 || [$block findNet $line] eq "NULL" || [dict exists $touched $line]} {
      utl::error FLW 1030 "Reroute list: '$line' is no untouched net of the database"
    }
    dict set touched $line 1
    dict set rerouted $line 1
  }
  close $file
}

# Held nets whose shapes the router must see as obstructions (flow/spare_change.obstruct). The router
# checks new wires against special wires for spacing but not for corner spacing, and checks them
# against obstructions fully. Each listed net was at a corner-spacing pair with a new wire in a run of
# the stage.
set obstructed {}
if {[info exists ::env(VBR_CHANGE_OBSTRUCT)] && $::env(VBR_CHANGE_OBSTRUCT) ne ""} {
  set file [open $::env(VBR_CHANGE_OBSTRUCT)]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set net [$block findNet $line]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $line]]
    }
    if {[llength [split $line]] != 1 || $net eq "NULL"} {
      utl::error FLW 1033 "Obstruction list: '$line' is no net of the database"
    }
    if {![dict exists $touched [$net getName]]} {
      dict set obstructed [$net getName] 1
    }
  }
  close $file
}

# Old wires of the touched nets go, so that they are routed again from their new pins
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setWireOrdered 0
}
puts "Change: [llength $rows] pins, [dict size $used] spare cells, [dict size $created] new nets,\
 [dict size $touched] nets to route"
puts "Touched nets: [lsort [dict keys $touched]]"

# Every other routed net is held while the touched nets are routed: it is made special, with its shapes
# from the start's DEF as special wires, so that the router neither moves it nor needs its pins. Its own
# wire stays in the database, and is compared afterwards.
set touched_file $::env(REPORTS_DIR)/change_touched_nets.txt
set file [open $touched_file w]
puts $file [join [dict keys $touched] \n]
close $file
set shapes_file $::env(REPORTS_DIR)/change_held_shapes.txt
exec $::env(PYTHON_EXE) $::env(VBR_FLOW)/scripts/held_shapes.py $::env(VBR_CHANGE_DEF) $::env(TECH_LEF) \
  $touched_file > $shapes_file 2>@ stderr
# Opcode count and coordinate sums of a wire, to show afterwards that a held net's wire did not change
proc wire_sum {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set count 0
  set sum_x 0
  set sum_y 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    incr count
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  return [list $count $sum_x $sum_y]
}

set tech [[ord::get_db] getTech]
set held {}
set obstructions {}
set obstruction_shapes {}
set shape_count 0
set file [open $shapes_file]
while {[gets $file line] >= 0} {
  lassign [split $line " "] name kind a b c d e
  incr shape_count
  if {![dict exists $held $name]} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net isSpecial]} {
      utl::error FLW 1008 "Held net $name is not a routed signal net of the database"
    }
    dict set held $name [list [odb::dbSWire_create $net ROUTED] [wire_sum [$net getWire]]]
  }
  set swire [lindex [dict get $held $name] 0]
  if {$kind ne "rect" && ![info exists via_object($a)]} {
    set via [$tech findVia $a]
    if {$via eq "NULL"} {
      set via [$block findVia $a]
    }
    if {$via eq "NULL"} {
      utl::error FLW 1009 "Held net $name: no via $a"
    }
    set via_object($a) $via
  }
  if {[dict exists $obstructed $name]} {
    if {$kind eq "rect"} {
      set boxes [list [list [$tech findLayer $a] $b $c $d $e]]
    } else {
      set boxes {}
      foreach box [$via_object($a) getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr {$b + [$box xMin]}] [expr {$c + [$box yMin]}] \
          [expr {$b + [$box xMax]}] [expr {$c + [$box yMax]}]]
      }
    }
    foreach box $boxes {
      lappend obstructions [odb::dbObstruction_create $block {*}$box]
      lappend obstruction_shapes [list [[lindex $box 0] getName] {*}[lrange $box 1 4] $name]
    }
  } elseif {$kind eq "rect"} {
    odb::dbSBox_create $swire [$tech findLayer $a] $b $c $d $e NONE
  } else {
    odb::dbSBox_create $swire $via_object($a) $b $c NONE
  }
}
close $file
puts "Held as obstructions: [llength $obstructions] shapes of [dict size $obstructed] nets"
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && ![dict exists $touched $name] && ![dict exists $held $name] &&
      [$net getWire] ne "NULL"} {
    utl::error FLW 1010 "Routed net $name is neither touched nor held"
  }
}

# Their stored route guides go too, or the router reads them as nets to route, and their wires are
# detached, or the router writes its own copy of the special shapes over them
dict for {name entry} $held {
  set net [$block findNet $name]
  set wire [$net getWire]
  $wire detach
  dict set held $name [linsert $entry end $wire]
  $net clearGuides
  $net setSpecial
}
puts "Held: [dict size $held] nets with $shape_count shapes"

# Routing, with the held nets fixed. A marker on a held net means that its wire lies where a touched
# net must go: the stage stops and names it for the reroute list.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Access points for the pins as they are now connected, as the flow's global route makes them. The
# stored ones go first: with them and the held nets special, the router crashes in writing its own back.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    for {set index 0} {$index < 8} {incr index} {
      catch {$master clearPinAccess $index}
    }
  }
}
pin_access

set report $::env(REPORTS_DIR)/change_route_drc.rpt
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_change.rpt
detailed_route -output_drc $report -droute_end_iter $::env(VBR_CHANGE_ROUTE_ITER) -verbose 1
set markers 0
set named {}
set file [open $report]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
    set on_obstruction 0
  }
  foreach source [regexp -all -inline {net:\S+} $line] {
    set name [string range $source 4 end]
    if {[dict exists $held $name]} {
      dict set named $name 1
    }
  }
  if {[string match "*obstruction:*" $line]} {
    set on_obstruction 1
  }
  # A marker on an obstruction names the held nets whose shapes lie within 20 nm of it
  if {$on_obstruction && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $line - x1 y1 x2 y2 layer]} {
    set units [$block getDbUnitsPerMicron]
    set x1 [expr {round($x1 * $units) - 20}]
    set y1 [expr {round($y1 * $units) - 20}]
    set x2 [expr {round($x2 * $units) + 20}]
    set y2 [expr {round($y2 * $units) + 20}]
    foreach shape $obstruction_shapes {
      lassign $shape shape_layer sx1 sy1 sx2 sy2 name
      if {$shape_layer eq $layer && $sx1 <= $x2 && $sx2 >= $x1 && $sy1 <= $y2 && $sy2 >= $y1} {
        dict set named $name 1
      }
    }
  }
}
close $file
if {$markers > 0} {
  set file [open $::env(REPORTS_DIR)/change_reroute_more.txt w]
  puts -nonewline $file [join [lsort [dict keys $named]] \n]
  close $file
  utl::error FLW 1031 "$markers routing markers after the change ($report); held nets among them:\
 [lsort [dict keys $named]]"
}

# Held nets back to what they were, with their wires untouched
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
set overwritten 0
dict for {name entry} $held {
  set net [$block findNet $name]
  odb::dbSWire_destroy [lindex $entry 0]
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr overwritten
  }
  set wire [lindex $entry 2]
  $wire attach $net
  if {[wire_sum $wire] ne [lindex $entry 1]} {
    utl::error FLW 1012 "Held net $name changed in routing"
  }
}
puts "Held nets restored: [dict size $held], of which $overwritten had a wire written by the router"

# Antenna repair would add diodes, which a metal-only change cannot
if {[check_antennas -report_file $::env(REPORTS_DIR)/change_antennas.log]} {
  utl::error FLW 1013 "Antenna violations after the change"
}
if {![design_is_routed]} {
  utl::error FLW 1014 "Unrouted nets after the change"
}

# No cell moved, resized, added or removed
set after 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 1015 "Cell $name was added"
  }
  if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    utl::error FLW 1016 "Cell $name moved or changed"
  }
  incr after
}
if {$after != [dict size $before]} {
  utl::error FLW 1017 "[expr {[dict size $before] - $after}] cells were removed"
}

puts "Rerouted nets: [dict size $touched], of which [dict size $rerouted] from the reroute list"
puts "Change stage: [expr {[clock seconds] - $start_time}] s"
write_db $::env(VBR_CHANGE_OUT).odb
write_sdc -no_timestamp $::env(VBR_CHANGE_OUT).sdc
