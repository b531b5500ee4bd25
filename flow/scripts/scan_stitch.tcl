# Scan chains by location: chains 0 to 6 on core_clk, chain 7 on cfg_clk

set block [ord::get_db_block]
set core_chains 7

# Flops whose D a net reaches through at most `depth` gates
proc data_loads {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend loads $inst
      }
    } elseif {$depth > 1 && ![$master isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[data_loads [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $loads]
}

# Flops of one clock, each synchronizer first stage bound to the flop that it feeds
proc chain_units {clock} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set first_stages {}
  set units {}
  foreach inst $flops {
    if {[regexp {\.meta(\$|\\|\[|$)} [$inst getName]]} {
      lappend first_stages $inst
    }
  }
  set paired {}
  foreach inst $first_stages {
    set seconds [data_loads [[$inst findITerm QN] getNet] 2]
    if {[llength $seconds] != 1} {
      utl::error FLW 940 "Synchronizer flop [$inst getName] feeds [llength $seconds] flops"
    }
    dict set paired [lindex $seconds 0] $inst
  }
  foreach inst $flops {
    if {[lsearch $first_stages $inst] >= 0} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[dict exists $paired $inst]} {
      lappend units [list $x $y [list [dict get $paired $inst] $inst]]
    } else {
      lappend units [list $x $y [list $inst]]
    }
  }
  return $units
}

# Up the west half of a band and down its east half, so that both ends lie at the south edge
proc band_order {units} {
  set by_x [lsort -integer -index 0 $units]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  set order {}
  foreach unit [concat $up $down] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc stitch {index flops} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The output port leaves its tie cell for a buffer next to its pin, driven by the last flop of the
  # chain. The flop's QN also feeds logic, and a port must not load it directly.
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old_net [$bterm getNet]
  $bterm disconnect
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  utl::info FLW 941 "Chain $index: [llength $flops] flops"
}

# Core chains, one vertical band of flops each
set core_units [lsort -integer -index 0 [chain_units core_clk]]
set count [llength $core_units]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  stitch $chain [band_order [lrange $core_units $first $last]]
}

# Configuration chain
stitch $core_chains [band_order [chain_units cfg_clk]]

# Every scan flop must sit in a chain.
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_input [[$inst findITerm SI] getNet]
    if {$scan_input eq [[$inst findITerm QN] getNet]} {
      incr unchained
      puts "Not in a chain: [$inst getName]"
    }
  }
}
if {$unchained > 0} {
  utl::error FLW 942 "$unchained scan flops are in no chain"
}

