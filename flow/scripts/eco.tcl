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
