# Clock sinks back onto a near leaf buffer, after the tree and before global routing
#
# Repair and legalization move flops after the tree is built, and a flop far from its leaf buffer gets
# a long clock wire and a slow edge (run 10: 67.4 ps at TT, 46 um from its leaf). Each sink beyond the
# reach is moved onto the nearest leaf buffer under the same clock gate or root, or onto a copy of its
# own leaf beside it, so that the gating of every flop stays as it was.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(VBR_CLOCK_SINK_REACH) * $dbu}]
set leaf_limit $::env(VBR_CLOCK_LEAF_SINKS)

proc vbr_is_tree_buffer {inst} {
  expr {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] &&
        ![string match sram_clock_buffer_* [$inst getName]]}
}

proc vbr_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net above the tree buffers (a clock gate's output or the clock port's net), with the number of
# buffers below it
proc vbr_branch_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [vbr_net_driver $net]
    if {$driver eq "" || ![vbr_is_tree_buffer [$driver getInst]]} {
      return [list [$net getName] $depth]
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return [list [$net getName] $depth]
    }
    set net $input
  }
  utl::error FLW 970 "No root above clock net [$net getName]"
}

proc vbr_pin_distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Tree buffers that drive sinks: register or clock-gate clock pins. A sink may move only onto a leaf
# (a buffer that drives sinks alone) of one branch at the same depth that drives the same kind of sink,
# since the builder balances the leaves of clock gates to an earlier arrival than those of flops. The
# builder's delay buffers also drive clock gates directly, up to 80 um away in run 11.
set drivers {}
set leaves [dict create]
set sink_count [dict create]
foreach inst [$block getInsts] {
  if {![vbr_is_tree_buffer $inst]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  set leaf 1
  set kind register
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[vbr_is_tree_buffer [$iterm getInst]] || [$master isBlock]} {
      set leaf 0
      continue
    }
    if {[string match ICG* [$master getName]]} {
      set kind gate
    }
    lappend sinks $iterm
  }
  if {![llength $sinks]} {
    continue
  }
  set branch [concat [vbr_branch_root [$output getNet]] $kind]
  lappend drivers [list $output $branch $sinks]
  if {$leaf} {
    dict lappend leaves $branch $output
    dict set sink_count $output [llength $sinks]
  }
}

# Far sinks
set moved 0
set copies 0
set serial 0
set worst_before 0
set worst_after 0
foreach driver $drivers {
  lassign $driver output branch sinks
  set outputs [expr {[dict exists $leaves $branch] ? [dict get $leaves $branch] : {}}]
  foreach iterm $sinks {
    set distance [vbr_pin_distance $iterm $output]
    set worst_before [expr {max($worst_before, $distance)}]
    if {$distance <= $reach} {
      set worst_after [expr {max($worst_after, $distance)}]
      continue
    }
    set best ""
    set best_distance $distance
    foreach candidate $outputs {
      if {$candidate eq $output || [dict get $sink_count $candidate] >= $leaf_limit} {
        continue
      }
      set candidate_distance [vbr_pin_distance $iterm $candidate]
      if {$candidate_distance < $best_distance} {
        set best $candidate
        set best_distance $candidate_distance
      }
    }
    # No leaf near enough: a copy of the sink's own driver, fed from the same net, is placed at the sink
    if {$best eq "" || $best_distance > $reach} {
      set leaf [$output getInst]
      set parent [[$leaf findITerm A] getNet]
      while {[$block findInst "clock_sink_leaf_$serial"] ne "NULL"} {
        incr serial
      }
      set copy [odb::dbInst_create $block [$leaf getMaster] "clock_sink_leaf_$serial"]
      set copy_net [odb::dbNet_create $block "clock_sink_net_$serial"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $parent
      [$copy findITerm Y] connect $copy_net
      lassign [$iterm getAvgXY] found x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      set best [$copy findITerm Y]
      set best_distance 0
      dict set sink_count $best 0
      dict lappend leaves $branch $best
      lappend outputs $best
      incr copies
    }
    $iterm disconnect
    $iterm connect [$best getNet]
    dict incr sink_count $best
    dict incr sink_count $output -1
    set worst_after [expr {max($worst_after, $best_distance)}]
    incr moved
  }
}
utl::info FLW 971 "Clock sinks beyond [format %.0f [expr {$reach / $dbu}]] um: $moved moved, $copies new\
 leaves; farthest sink [format %.1f [expr {$worst_before / double($dbu)}]] um before,\
 [format %.1f [expr {$worst_after / double($dbu)}]] um after"

# The new leaves need legal sites
if {$copies > 0} {
  detailed_placement
}
