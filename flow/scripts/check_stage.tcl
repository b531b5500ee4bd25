# Stage checks: constraints, macros and supplies of a flow database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VBR_CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Every name in the constraints must match an object.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::vbr_unchecked_$command
  proc ::$command {args} [format {
    set result [::vbr_unchecked_%1$s {*}$args]
    if {[llength $result] == 0} {
      fail "%1$s $args matches nothing"
    }
    return $result
  } $command]
}
foreach sdc $::env(VBR_CHECK_SDC) {
  puts "Constraints: $sdc"
  read_sdc $sdc
}

# Clocks propagated, as sign-off times them. OpenSTA then passes no clock through a clock gate whose
# test enable is held at 1 (with ideal clocks it does), so a mode that holds scan_en at 1 leaves the
# gated flops unclocked and fails the test below.
set_propagated_clock [all_clocks]

# No unconstrained endpoint, unclocked register or input without a delay, in every mode.
set setup_checks {-no_clock -no_input_delay -loops -generated_clocks -unconstrained_endpoints}
# The report is captured here rather than by the flow's with_output_to_variable, which evaluates its
# body in its own scope and swallows the error, so that a check_setup that fails to run fails here.
sta::redirect_string_begin
set setup_status [catch {check_setup -verbose {*}$setup_checks} setup_message]
set setup_report [sta::redirect_string_end]
puts $setup_report
if {$setup_status} {
  fail "check_setup did not run: $setup_message"
}
if {[string match *Warning* $setup_report]} {
  fail "check_setup reports missing constraints"
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
      fail "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# Point inside a rectilinear polygon, edges included
proc inside_polygon {x y points} {
  set count [$points size]
  set inside 0
  for {set index 0} {$index < $count} {incr index} {
    set first [$points get $index]
    set second [$points get [expr {($index + 1) % $count}]]
    lassign [list [$first getX] [$first getY] [$second getX] [$second getY]] x1 y1 x2 y2
    if {$x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
      return 1
    }
    if {$y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)} {
      return 1
    }
    if {$x1 == $x2 && $x < $x1 && $y >= min($y1, $y2) && $y < max($y1, $y2)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# Macros: placed, inside the core, on the grid and apart
set core_points [[$block getCoreAreaPolygon] getPoints]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "Macro $name is not placed"
    continue
  }
  set box [$inst getBBox]
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMin] \
                   [$box xMin] [$box yMax] [$box xMax] [$box yMax]] {
    if {![inside_polygon $x $y $core_points]} {
      fail "Macro $name reaches outside the core at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    }
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "Macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "Macros $name and $other overlap"
    }
  }
  lappend macro_boxes $name $box
}

if {$failures > 0} {
  utl::error FLW 931 "$failures stage checks failed"
}
utl::info FLW 930 "Stage checks passed"
