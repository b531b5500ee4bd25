# Timing ECO on the routed database. Cells change only to another of the same footprint (a faster Vt
# variant or a size of equal outline and pins), so no wire moves and only the GDS is written again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VBR_ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(VBR_FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics of the routed database, extracted by its final report. A Vt swap moves no wire, so they
# hold after the ECO too. Extracting here instead would drop the router's patch wires from the
# database that is written at the end.
read_spef $::env(VBR_ECO_SPEF)

puts "Before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns

# Outline and pin shapes of every cell, to prove afterwards that no wire needs to move
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getMaster]]
}

# Faster Vt variant of a cell with the same outline and pins, or ""
proc faster_variant {inst} {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_R $name]} {
    set faster [string map {_ASAP7_75t_R _ASAP7_75t_L} $name]
  } elseif {[string match *_ASAP7_75t_L $name]} {
    set faster [string map {_ASAP7_75t_L _ASAP7_75t_SL} $name]
  } else {
    return ""
  }
  set master [[ord::get_db] findMaster $faster]
  if {$master eq "NULL" || [footprint $master] ne [footprint [$inst getMaster]]} {
    return ""
  }
  return $master
}

# Late clock branches: sign-off bounds each port register's clock arrival to 5% of the period from the
# mean arrival of the registers at SS. Every register of a clock that arrives later than the mean by more
# than skew_limit (45 ps against sign-off's 55.6 ps, which leaves room for the gap between this estimate
# and sign-off's, 2 ps in run 16) has its
# leaf buffer and that buffer's driver moved to the faster Vt. The swaps are taken back if the worst hold
# slack at either corner falls, since each swap also launches the registers below it earlier.
proc clock_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
  }
  return $arrivals
}
proc latest_after_mean {arrivals} {
  set sum 0.0
  foreach item $arrivals {
    set sum [expr {$sum + [lindex $item 1]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set worst [lindex [lsort -real -decreasing -index 1 $arrivals] 0]
  return [list $mean [expr {[lindex $worst 1] - $mean}] [get_full_name [lindex $worst 0]]]
}
proc clock_driver {pin} {
  set net [get_nets -of_objects $pin]
  return [lindex [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]] 0]
}
set skew_limit 45.0
set hold_before [list [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
set skew_swaps {}
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  set arrivals [clock_arrivals $clock]
  if {![llength $arrivals]} {
    utl::error FLW 979 "No register is clocked by $clock_name"
  }
  lassign [latest_after_mean $arrivals] mean latest latest_pin
  utl::info FLW 980 "$clock_name: mean register arrival [format %.1f $mean] ps, latest\
 [format %.1f $latest] ps after it ($latest_pin)"
  foreach item $arrivals {
    lassign $item pin arrival
    if {$arrival - $mean <= $skew_limit} {
      continue
    }
    set leaf [clock_driver $pin]
    set parent [clock_driver [get_pins -of_objects $leaf -filter "direction == input"]]
    foreach cell [list $leaf $parent] {
      set inst [sta::sta_to_db_inst $cell]
      set master [faster_variant $inst]
      if {$master ne ""} {
        dict set skew_swaps $inst [list [$inst getMaster] $master]
      }
    }
  }
}
dict for {inst masters} $skew_swaps {
  $inst swapMaster [lindex $masters 1]
}
set hold_after [list [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
if {[lindex $hold_after 0] < [lindex $hold_before 0] || [lindex $hold_after 1] < [lindex $hold_before 1]} {
  utl::warn FLW 981 "Clock swaps took back: worst hold $hold_before ps before, $hold_after after"
  dict for {inst masters} $skew_swaps {
    $inst swapMaster [lindex $masters 0]
  }
} else {
  foreach clock [all_clocks] {
    lassign [latest_after_mean [clock_arrivals $clock]] mean latest latest_pin
    utl::info FLW 982 "[get_property $clock name]: [dict size $skew_swaps] clock buffers moved to a faster Vt\
 over all clocks; latest register [format %.1f $latest] ps after the mean ($latest_pin)"
  }
}

# Setup: every cell on a path short of the margin moves to the next faster Vt, unless a hold path
# through it has less than hold_guard to spare
set margin $::env(VBR_ECO_SETUP_MARGIN)
set hold_guard 25.0
foreach pass {1 2 3} {
  set chosen {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || ![$pin is_driver]} {
        continue
      }
      lappend chosen $pin
    }
  }

  # Hold slack is read for every cell before the first swap, since a swap retimes the design
  set swaps {}
  foreach pin [lsort -unique $chosen] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [faster_variant $inst]
    if {$master ne "" && [get_property $pin slack_min] > $hold_guard} {
      dict set swaps $inst $master
    }
  }
  dict for {inst master} $swaps {
    $inst swapMaster $master
  }
  utl::info FLW 978 "Setup pass $pass: [dict size $swaps] cells moved to a faster Vt,\
 worst slack [format %.1f [worst_slack -corner slow -max]] ps"
  if {![dict size $swaps]} {
    break
  }
}

# No cell may be added, removed, moved or given another outline or pin shapes
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 974 "The ECO added $name"
  }
  lassign [dict get $before $name] location master
  if {$location ne [$inst getLocation]} {
    utl::error FLW 975 "The ECO moved $name"
  }
  if {$master ne [$inst getMaster]} {
    if {[footprint $master] ne [footprint [$inst getMaster]]} {
      utl::error FLW 976 "The ECO changed the footprint of $name"
    }
    incr changed
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  utl::error FLW 977 "The ECO removed cells"
}
utl::info FLW 970 "ECO changed $changed cells within their footprint"

puts "After the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators

write_db $::env(VBR_ECO_OUT).odb
write_sdc -no_timestamp $::env(VBR_ECO_OUT).sdc
