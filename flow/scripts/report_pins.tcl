# Port places and supply straps of a routed database, by bus and edge

set database build/flow/results/asap7/vbr_engine/eco/6_final.odb
if {[info exists ::env(VBR_PINS_DB)]} {
  set database $::env(VBR_PINS_DB)
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Outline edges, named by where they lie
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend corners [list [$point getX] [$point getY]]
}
set xs [lmap corner $corners {lindex $corner 0}]
set ys [lmap corner $corners {lindex $corner 1}]
set edges {}
foreach start $corners end [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
  lassign $start x0 y0
  lassign $end x1 y1
  if {$x0 == $x1 && $y0 != $y1} {
    set name "notch, vertical"
    if {$x0 == [tcl::mathfunc::min {*}$xs]} { set name west }
    if {$x0 == [tcl::mathfunc::max {*}$xs]} { set name east }
    lappend edges [list $name vertical $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
  } elseif {$y0 == $y1 && $x0 != $x1} {
    set name "notch, horizontal"
    if {$y0 == [tcl::mathfunc::min {*}$ys]} { set name south }
    if {$y0 == [tcl::mathfunc::max {*}$ys]} { set name north }
    lappend edges [list $name horizontal $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
  }
}

# Signal ports, grouped by bus
set groups {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set bus [regsub {\[[0-9]+\]$} $name {}]
  set bit 0
  regexp {\[([0-9]+)\]$} $name -> bit
  set boxes [lmap pin [$term getBPins] {$pin getBoxes}]
  if {[llength $boxes] != 1 || [llength [lindex $boxes 0]] != 1} {
    utl::error FLW 990 "Port $name has [llength [join $boxes]] pin shapes, expected one"
  }
  set box [lindex $boxes 0 0]
  set layer [[$box getTechLayer] getName]
  set found ""
  foreach edge $edges {
    lassign $edge edge_name direction fixed low high
    if {$direction eq "vertical"} {
      set along [expr {([$box yMin] + [$box yMax]) / 2}]
      set touches [expr {[$box xMin] == $fixed || [$box xMax] == $fixed}]
    } else {
      set along [expr {([$box xMin] + [$box xMax]) / 2}]
      set touches [expr {[$box yMin] == $fixed || [$box yMax] == $fixed}]
    }
    if {$touches && $along >= $low && $along <= $high} {
      set found $edge_name
      break
    }
  }
  if {$found eq ""} {
    utl::error FLW 991 "Port $name lies on no edge of the outline"
  }
  dict lappend groups $bus [list $bit $found $layer [expr {$along / $dbu}] [$term getIoType]]
}

puts [format "%-18s %-6s %4s  %-18s %-7s %9s %9s %9s" port dir bits edge layers from to "bit 0 at"]
dict for {bus pins} $groups {
  set edge_names [lsort -unique [lmap pin $pins {lindex $pin 1}]]
  set layers [lsort -unique [lmap pin $pins {lindex $pin 2}]]
  set places [lmap pin $pins {lindex $pin 3}]
  set first [lindex [lsort -integer -index 0 $pins] 0 3]
  puts [format "%-18s %-6s %4d  %-18s %-7s %9.3f %9.3f %9.3f" $bus [lindex $pins 0 4] [llength $pins] \
    [join $edge_names /] [join $layers ,] [tcl::mathfunc::min {*}$places] [tcl::mathfunc::max {*}$places] $first]
}

# Supply pins, and the straps one layer below them
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts [format "pin   %-4s %-4s centre x %8.3f  width %5.3f  y %8.3f to %8.3f" [$term getName] \
        [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] \
        [expr {[$box getDX] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} {
        continue
      }
      puts [format "strap %-4s M8   centre y %8.3f  width %5.3f  x %8.3f to %8.3f" [$net getName] \
        [expr {([$wire yMin] + [$wire yMax]) / 2 / $dbu}] [expr {[$wire getDY] / $dbu}] \
        [expr {[$wire xMin] / $dbu}] [expr {[$wire xMax] / $dbu}]]
    }
  }
}
