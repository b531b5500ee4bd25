# Scan chains in clock-tree order, after the tree is built and before its timing repair (sourced by
# cts_finish.tcl).
#
# scan_stitch.tcl orders each chain by location in bands after global placement, before the tree
# exists, so neighbouring flops of a chain often hang on different clock gates and leaf buffers, whose
# arrivals differ by up to the tree's skew, and the hold repair buffers the scan hop. Here the flops of
# each clock are ordered by clock gate (or the clock root), then by leaf buffer under that gate, then by
# location under that leaf, each step to the nearest of what is left, and cut again into chains of equal
# length. The ports, the scan_out buffers and the chains' clocks stay as scan_stitch.tcl made them; a
# synchronizer's first stage stays directly ahead of the flop that it feeds, so that no chain ends on one.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc vbr_scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc vbr_scan_is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The scan flops whose SI a net reaches, through buffers
proc vbr_scan_si_loads {net {depth 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[vbr_scan_is_buffer $inst] && $depth < 20} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[vbr_scan_si_loads [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $loads
}

# The chain that starts at scan_in[index], as a list of flops
proc vbr_scan_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set loads [vbr_scan_si_loads $net]
  while {[llength $loads] == 1} {
    set inst [lindex $loads 0]
    if {[lsearch -exact $flops $inst] >= 0} {
      utl::error FLW 981 "Chain $index loops at [$inst getName]"
    }
    lappend flops $inst
    set loads [vbr_scan_si_loads [[$inst findITerm QN] getNet]]
  }
  if {[llength $loads] > 1} {
    utl::error FLW 982 "Chain $index forks after [llength $flops] flops"
  }
  return $flops
}

# The clock gate's output net (or the clock port's net) above a flop's leaf buffer
proc vbr_scan_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [vbr_scan_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return [$net getName]
    }
    set net $input
  }
  utl::error FLW 983 "No clock gate or root above [$inst getName]"
}

proc vbr_scan_leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc vbr_scan_place {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest-first order of items {x y payload} from a point; returns the payloads and the last point
proc vbr_scan_nearest {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 2]
    lassign $item x y
  }
  list $order $x $y
}

proc vbr_scan_centroid {places} {
  set sx 0.0
  set sy 0.0
  foreach place $places {
    set sx [expr {$sx + [lindex $place 0]}]
    set sy [expr {$sy + [lindex $place 1]}]
  }
  list [expr {$sx / [llength $places]}] [expr {$sy / [llength $places]}]
}

# Hops that share a leaf and summed Manhattan length of the hops, in um
proc vbr_scan_hops {chains} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set hops 0
  set shared 0
  set length 0.0
  foreach flops $chains {
    set previous ""
    foreach inst $flops {
      if {$previous ne ""} {
        incr hops
        if {[vbr_scan_leaf $previous] eq [vbr_scan_leaf $inst]} {
          incr shared
        }
        lassign [vbr_scan_place $previous] px py
        lassign [vbr_scan_place $inst] x y
        set length [expr {$length + (abs($x - $px) + abs($y - $py)) / double($dbu)}]
      }
      set previous $inst
    }
  }
  list $hops $shared $length
}

# Chains as scan_stitch.tcl made them: 0 to 6 on core_clk, 7 on cfg_clk
set vbr_scan_groups {{0 1 2 3 4 5 6} {7}}
set old_chains {}
foreach chains $vbr_scan_groups {
  foreach index $chains {
    lappend old_chains [vbr_scan_chain $index]
  }
}
lassign [vbr_scan_hops $old_chains] hops shared length
utl::info FLW 984 "Chains before: $hops hops, $shared on a shared leaf, [format %.0f $length] um"

set new_chains {}
set core [$block getCoreArea]
foreach chains $vbr_scan_groups {
  # Units: a flop, or a synchronizer's first stage with the flop after it
  set units {}
  foreach index $chains {
    set flops [lindex $old_chains $index]
    for {set i 0} {$i < [llength $flops]} {incr i} {
      set inst [lindex $flops $i]
      if {[regexp {\.meta(\$|\\|\[|$)} [$inst getName]]} {
        incr i
        lappend units [list $inst [lindex $flops $i]]
      } else {
        lappend units [list $inst]
      }
    }
  }

  # Units by leaf, leaves by gate
  set leaf_units [dict create]
  set leaf_gate [dict create]
  foreach unit $units {
    set first [lindex $unit 0]
    set leaf [vbr_scan_leaf $first]
    dict lappend leaf_units $leaf $unit
    dict set leaf_gate $leaf [vbr_scan_gate $first]
  }
  set gate_leaves [dict create]
  set leaf_place [dict create]
  dict for {leaf members} $leaf_units {
    dict lappend gate_leaves [dict get $leaf_gate $leaf] $leaf
    dict set leaf_place $leaf [vbr_scan_centroid [lmap unit $members {vbr_scan_place [lindex $unit 0]}]]
  }
  set gate_items {}
  dict for {gate leaves} $gate_leaves {
    lappend gate_items [list {*}[vbr_scan_centroid [lmap leaf $leaves {dict get $leaf_place $leaf}]] $gate]
  }

  # Gates from the core's south-west corner, each to the nearest left; leaves and flops alike
  set x [$core xMin]
  set y [$core yMin]
  lassign [vbr_scan_nearest $gate_items $x $y] gates
  set sequence {}
  foreach gate $gates {
    set leaf_items [lmap leaf [dict get $gate_leaves $gate] {list {*}[dict get $leaf_place $leaf] $leaf}]
    lassign [vbr_scan_nearest $leaf_items $x $y] leaves x y
    foreach leaf $leaves {
      set unit_items [lmap unit [dict get $leaf_units $leaf] {list {*}[vbr_scan_place [lindex $unit 0]] $unit}]
      lassign [vbr_scan_nearest $unit_items $x $y] ordered x y
      lappend sequence {*}$ordered
    }
  }

  # Cut into chains of equal length, counted in flops
  set total 0
  foreach unit $sequence {
    incr total [llength $unit]
  }
  set count [llength $chains]
  set part 0
  set taken 0
  set current {}
  foreach unit $sequence {
    lappend current {*}$unit
    incr taken [llength $unit]
    if {$part < $count - 1 && $taken >= ($part + 1) * $total / double($count)} {
      lappend new_chains $current
      set current {}
      incr part
    }
  }
  lappend new_chains $current
}

# Stitch: each chain's head net (the scan_in port's, or its buffer's) to the first SI, each QN to the
# next SI, and the last QN to the chain's scan_out buffer
set heads [lmap old $old_chains {[[lindex $old 0] findITerm SI] getNet}]
set left_nets {}
foreach old $old_chains {
  foreach inst $old {
    lappend left_nets [[$inst findITerm SI] getNet]
    [$inst findITerm SI] disconnect
  }
}
set index 0
foreach flops $new_chains head $heads {
  set tail [[$block findInst "scan_out_buffer_$index"] findITerm A]
  set previous $head
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  lappend left_nets [$tail getNet]
  $tail disconnect
  $tail connect $previous
  utl::info FLW 985 "Chain $index: [llength $flops] flops"
  incr index
}

# Buffers that served only an old scan hop now drive nothing: remove them, and their nets, upwards
set removed 0
set left_nets [lsort -unique $left_nets]
set gone [dict create]
while {[llength $left_nets]} {
  set net [lindex $left_nets 0]
  set left_nets [lrange $left_nets 1 end]
  if {$net eq "" || $net eq "NULL" || [dict exists $gone $net] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "" || ![vbr_scan_is_buffer $driver] ||
      [string match scan_out_buffer_* [$driver getName]]} {
    continue
  }
  set above ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set above [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  dict set gone $net 1
  lappend left_nets $above
  incr removed
}

# Every scan flop in exactly one chain, and the chains as long as before
set chained 0
for {set index 0} {$index < [llength $old_chains]} {incr index} {
  set flops [vbr_scan_chain $index]
  if {[llength $flops] != [llength [lindex $new_chains $index]]} {
    utl::error FLW 986 "Chain $index reads [llength $flops] flops after stitching, not [llength [lindex $new_chains $index]]"
  }
  incr chained [llength $flops]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  utl::error FLW 987 "$chained of $scan_flops scan flops are in a chain"
}
lassign [vbr_scan_hops $new_chains] hops shared length
utl::info FLW 988 "Chains after: $hops hops, $shared on a shared leaf, [format %.0f $length] um;\
 $removed buffers left without a load removed"
