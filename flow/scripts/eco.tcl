# Timing ECO on the routed database. Cells change only to another of the same footprint (another Vt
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

# Variant of a cell at another Vt with the same outline and pins, or "" if there is none or the flow's
# dont-use list holds it (every clock gate, for one)
proc vt_variant {inst steps} {
  set name [[$inst getMaster] getName]
  foreach {from to} $steps {
    if {![string match *_ASAP7_75t_$from $name]} {
      continue
    }
    set other [regsub "_ASAP7_75t_$from\$" $name "_ASAP7_75t_$to"]
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $other]} {
        return ""
      }
    }
    set master [[ord::get_db] findMaster $other]
    if {$master eq "NULL" || [footprint $master] ne [footprint [$inst getMaster]]} {
      return ""
    }
    return $master
  }
  return ""
}
proc faster_variant {inst} {
  return [vt_variant $inst {R L L SL}]
}
proc slower_variant {inst} {
  return [vt_variant $inst {SL L L R}]
}

# Register skew. make figures holds each clock's register skew at SS (latest minus earliest register
# arrival, clock gates and SRAMs left out) to 85 ps (specification, Timing budgets), and sign-off holds
# each port register within 5% of the period of the registers' mean arrival. The tree balances gated
# branches only coarsely, and detailed routing moves the skew by some ten picoseconds between two builds
# of one placement, so the ECO measures the skew on the routed database as make figures does and brings
# the registers within skew_target of each other and within late_limit after the mean.
# Each round takes every register outside that window and moves the clock cell nearest the root on its
# path whose registers all lie on its side of the mean and which has a variant of the same footprint:
# a late branch to the next faster Vt, an early one to the next slower. Each cell is tried once, and
# cells that clock an SRAM keep their Vt, since the tree sets the SRAMs' clock lead. A swap is taken back
# if it leaves the worst hold slack at either corner below hold_floor and below its value before.
source $::env(VBR_ROOT)/flow/scripts/clock_insertion.tcl
set skew_target 70.0
set late_limit 45.0
set hold_floor 10.0

# Clock cells from the clock port down to a clock pin: buffers, inverters and clock gates
proc clock_path {pin} {
  set cells {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } else {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $pin] != 1} {
        utl::error FLW 983 "Clock cell [get_full_name $cell] has [llength $pin] inputs"
      }
    }
    set cells [linsert $cells 0 [get_full_name $cell]]
  }
  return $cells
}

set register_pins [register_clock_pins]
set clock_paths {}
foreach pin $register_pins {
  dict set clock_paths [get_full_name $pin] [clock_path $pin]
}
set sram_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == clk"] {
      foreach cell [clock_path $pin] {
        dict set sram_cells $cell 1
      }
    }
  }
}

# Register arrivals, as a dict from {clock corner} to a dict from pin name to delay
proc register_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    dict for {key delay} [pin_insertion_delay $pin] {
      dict set arrivals $key [get_full_name $pin] $delay
    }
  }
  return $arrivals
}
proc skew_summary {arrivals} {
  set lines {}
  dict for {key delays} $arrivals {
    set values [dict values $delays]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "%s %s: %d registers, %.1f/%.1f/%.1f ps (min/mean/max), skew %.1f ps,\
 latest %.1f ps after the mean" {*}$key [llength $values] $low $mean $high [expr {$high - $low}] \
      [expr {$high - $mean}]]
  }
  return [join $lines "\n"]
}

sta::find_timing
set arrivals [register_arrivals $register_pins]
foreach clock [all_clocks] {
  if {![dict exists $arrivals [list [get_property $clock name] slow]]} {
    utl::error FLW 979 "No register is clocked by [get_property $clock name] at SS"
  }
}
utl::info FLW 980 "Register skew before the ECO:\n[skew_summary $arrivals]"
set skew_swaps 0
set settled {}
foreach round {1 2 3 4 5 6 7 8} {
  set swaps {}
  dict for {key delays} $arrivals {
    if {[lindex $key 1] ne "slow"} {
      continue
    }
    set values [dict values $delays]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$high - $low > $skew_target} {
      set late_bound [expr {min($mean + $late_limit, ($low + $high + $skew_target) / 2)}]
      set early_bound [expr {$late_bound - $skew_target}]
    } else {
      set late_bound [expr {$mean + $late_limit}]
      set early_bound [expr {$low - 1.0}]
    }
    # Earliest and latest register under each clock cell
    set below_min {}
    set below_max {}
    dict for {name delay} $delays {
      foreach cell [dict get $clock_paths $name] {
        if {![dict exists $below_min $cell] || $delay < [dict get $below_min $cell]} {
          dict set below_min $cell $delay
        }
        if {![dict exists $below_max $cell] || $delay > [dict get $below_max $cell]} {
          dict set below_max $cell $delay
        }
      }
    }
    dict for {name delay} $delays {
      if {$delay > $late_bound} {
        set side late
      } elseif {$delay < $early_bound} {
        set side early
      } else {
        continue
      }
      foreach cell [dict get $clock_paths $name] {
        if {[dict exists $swaps $cell]} {
          break
        }
        if {[dict exists $sram_cells $cell] || [dict exists $settled $cell]} {
          continue
        }
        if {$side eq "late" && [dict get $below_min $cell] <= $mean} {
          continue
        }
        if {$side eq "early" && [dict get $below_max $cell] >= $mean} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells $cell]]
        set master [expr {$side eq "late" ? [faster_variant $inst] : [slower_variant $inst]}]
        if {$master ne ""} {
          dict set swaps $cell [list $inst [$inst getMaster] $master]
          break
        }
      }
    }
  }
  if {![dict size $swaps]} {
    break
  }
  set kept {}
  set refused {}
  dict for {cell swap} [lsort -stride 2 -index 0 $swaps] {
    lassign $swap inst old_master new_master
    dict set settled $cell 1
    set hold_before [list [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
    $inst swapMaster $new_master
    set hold_after [list [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
    set held 1
    foreach was $hold_before now $hold_after {
      if {$now < min($was, $hold_floor)} {
        set held 0
      }
    }
    if {$held} {
      lappend kept $cell
    } else {
      $inst swapMaster $old_master
      lappend refused $cell
    }
  }
  incr skew_swaps [llength $kept]
  set arrivals [register_arrivals $register_pins]
  utl::info FLW 982 "Clock round $round: [llength $kept] clock cells moved to another Vt ([join $kept {, }]),\
 [llength $refused] kept for hold ([join $refused {, }])\n[skew_summary $arrivals]"
}
utl::info FLW 984 "Register skew after $skew_swaps clock cell swaps:\n[skew_summary $arrivals]"
dict for {key delays} $arrivals {
  set values [dict values $delays]
  set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  if {[lindex $key 1] eq "slow" && $skew > $skew_target} {
    utl::warn FLW 985 "[lindex $key 0] register skew at SS stays above $skew_target ps"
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
