# Targets of vbr_engine that sign-off does not measure, judged by scripts/check_figures

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(VBR_FIGURES_DB)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines [list "figures $database"]

# One key line: value, limit and verdict. A figure that could not be measured is "none" and fails.
proc figure {key value limit pass} {
  global lines
  if {[string match none* $value]} {
    set pass 0
  }
  lappend lines "$key $value $limit [expr {$pass ? {PASS} : {FAIL}}]"
}

proc detail {text} {
  global lines
  lappend lines "  $text"
}

# Parasitics
proc load_parasitics {} {
  global spef parasitics
  if {$spef ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    set parasitics "read from $spef at every corner"
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routing"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
}
set spef [expr {[info exists ::env(VBR_FIGURES_SPEF)] ? [string trim $::env(VBR_FIGURES_SPEF)] : ""}]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(VBR_ROOT)/flow/scripts/wire_rc.tcl
load_parasitics

# Clock tree present
# Before the tree, a clock port drives register clock pins and clock gates directly. The clocks then
# stay ideal, as in the flow, and every clock figure fails.
set tree_built 1
foreach clock {core_clk cfg_clk} {
  set buffers 0
  set sinks 0
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    } else {
      incr sinks
    }
  }
  if {$buffers == 0 || $sinks > 0} {
    set tree_built 0
  }
  detail "$clock port drives $buffers tree buffers and $sinks other pins"
}

# Functional constraints
# The parasitics are loaded again because OpenSTA times the SDC's port loads wrongly until they are.
set ::clock_tree_built $tree_built
source $::env(VBR_ROOT)/constraints/vbr_engine.func.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
load_parasitics
detail "parasitics $parasitics"
detail "clocks [expr {$tree_built ? {propagated through the tree} : {ideal, no clock tree in this database}}]"

# Drivers without parasitics
# A driver counts when its net is routed or has a load. The tree's dummy loads (clkload*) leave
# their outputs on no net, so they have nothing to annotate and are only listed.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set annotation_read 1
set reported 0
set listed 0
set missing {}
set idle [dict create]
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr reported $count
    continue
  }
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    set annotation_read 0
    detail "unparsed annotation line: $line"
    continue
  }
  incr listed
  set name [string map {\\ {}} $name]
  set slash [string last / $name]
  if {$slash < 0} {
    set term [$block findBTerm $name]
  } else {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
  }
  if {$term eq "NULL"} {
    set annotation_read 0
    detail "driver $name is not in the database"
    continue
  }
  set net [$term getNet]
  if {$net ne "NULL" && ([$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
    lappend missing "$name ([$net getName])"
  } else {
    dict incr idle [regsub {\d+(/.*)?$} $name *]
  }
}
if {$listed != $reported} {
  set annotation_read 0
  detail "report_parasitic_annotation gives $reported drivers and lists $listed"
}
figure unannotated_drivers [expr {$annotation_read ? [llength $missing] : "none"}] 0 \
  [expr {$annotation_read && [llength $missing] == 0}]
detail "[llength $missing] drivers of routed or loaded nets have no parasitics"
foreach row [lrange $missing 0 19] {
  detail "  $row"
}
set idle_count [tcl::mathop::+ 0 {*}[dict values $idle]]
set idle_names [join [lmap {stem count} $idle {string cat "$count $stem"}] {, }]
detail "not counted: $idle_count outputs on no net or on a net without wire or load[expr {$idle_count ? " ($idle_names)" : ""}]"

# Standard cells by threshold voltage
# Taps, fill, decap, end caps and antenna diodes are physical only and are not counted, by LEF
# class (CORE WELLTAP, CORE SPACER, CORE ANTENNACELL, ENDCAP).
set counts [dict create SL 0 L 0 R 0 other 0]
set physical 0
set unplaced 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$type ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    incr physical
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]

set slvt [dict get $counts SL]
set share [expr {100.0 * $slvt / max($cells, 1)}]
figure slvt_share [expr {$cells > 0 ? [format %.1f%% $share] : "none"}] <=25% [expr {$share <= 25.0}]
detail "SLVT $slvt, LVT [dict get $counts L], RVT [dict get $counts R], other [dict get $counts other]\
 of $cells placed standard cells"
detail "not counted: $physical physical-only cells (taps, fill, decap, diodes) and $unplaced unplaced cells"

figure cell_count $cells 40000..60000 [expr {$cells >= 40000 && $cells <= 60000}]
detail "[format %+.1f [expr {100.0 * ($cells - 50000) / 50000}]]% against the planned 50000"

# Spare cells (spare_cells.tcl): clusters of an inverter, buffer, NAND2, NOR2, AOI22 and flop with a
# tie-low cell. Each must be whole and placed, every input on the cluster's tie net, every output open,
# and every gate and tie cell dont_touch; the flops are clocked by core_clk's tree.
# After a metal-only change, the cells that its change list names are in use: each of their inputs is
# off the tie net and each output drives a net.
set spare_kinds {inv buf nand2 nor2 aoi22 dff tie}
set spare_clusters [dict create]
set spare_faults {}
set spare_used [dict create]
if {[info exists ::env(VBR_FIGURES_CHANGE)] && $::env(VBR_FIGURES_CHANGE) ne ""} {
  set change [open $::env(VBR_FIGURES_CHANGE)]
  while {[gets $change line] >= 0} {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $words] == 0} {
      continue
    }
    if {[llength $words] != 3} {
      utl::error FLW 1020 "Change list: cannot read '$line'"
    }
    if {[string match spare_* [lindex $words 0]]} {
      dict set spare_used [lindex $words 0] 0
    }
  }
  close $change
}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_([a-z_]+?)_([0-9]+))_([a-z0-9]+)$} [$inst getName] -> cluster where number kind]} {
    continue
  }
  dict lappend spare_clusters $cluster $kind
  if {[dict exists $spare_used [$inst getName]]} {
    dict set spare_used [$inst getName] 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {$net eq "NULL" || [$net getName] eq "${cluster}_low"} {
        lappend spare_faults "used [$inst getName]/[[$iterm getMTerm] getName] is open or tied"
      }
    }
    continue
  }
  if {![$inst isPlaced]} {
    lappend spare_faults "[$inst getName] unplaced"
  }
  if {$kind ne "dff" && ![$inst isDoNotTouch]} {
    lappend spare_faults "[$inst getName] not dont_touch"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {$kind eq "tie" && ($net eq "NULL" || [$net getName] ne "${cluster}_low")} {
        lappend spare_faults "[$inst getName]/$pin is not on ${cluster}_low"
      } elseif {$kind ne "tie" && $net ne "NULL"} {
        lappend spare_faults "[$inst getName]/$pin drives [$net getName]"
      }
    } elseif {$kind eq "dff" && $pin eq "CLK"} {
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        lappend spare_faults "[$inst getName]/CLK is on no clock net"
      }
    } elseif {$net eq "NULL" || [$net getName] ne "${cluster}_low"} {
      lappend spare_faults "[$inst getName]/$pin is not tied low"
    }
  }
}
set spare_count 0
set spare_where [dict create]
dict for {cluster kinds} $spare_clusters {
  incr spare_count [llength $kinds]
  if {[lsort $kinds] ne [lsort $spare_kinds]} {
    lappend spare_faults "$cluster holds [lsort $kinds]"
  }
  regexp {^spare_([a-z_]+?)_[0-9]+$} $cluster -> where
  dict incr spare_where $where
}
set spare_share [expr {100.0 * $spare_count / max($cells, 1)}]
figure spare_cells [expr {$spare_count > 0 && ![llength $spare_faults] ? [format %.2f%% $spare_share] : "none"}] \
  0.8..1.5% [expr {$spare_share >= 0.8 && $spare_share <= 1.5 && ![llength $spare_faults]}]
detail "$spare_count spare cells in [dict size $spare_clusters] clusters ([join [lmap {where n} $spare_where {list $where $n}] {, }]),\
 [expr {$spare_count - [dict size $spare_clusters]}] gates and flops and [dict size $spare_clusters] tie cells;\
 [expr {$cells - $spare_count}] cells without them"
dict for {name found} $spare_used {
  if {!$found} {
    lappend spare_faults "the change list names $name, which the database does not hold"
  }
}
set spare_used_count [dict size $spare_used]
detail "spare gates and flops: $spare_used_count used, [expr {$spare_count - [dict size $spare_clusters] - $spare_used_count}] free"
foreach fault [lrange $spare_faults 0 9] {
  detail "spare fault: $fault"
}
foreach cluster [lsort -dictionary [dict keys $spare_clusters]] {
  set tie [$block findInst "${cluster}_tie"]
  if {$tie ne "NULL"} {
    lassign [$tie getLocation] x y
    detail "spare $cluster at [format %.1f [expr {$x / double($dbu)}]] [format %.1f [expr {$y / double($dbu)}]]"
  }
}

# Utilization of the L-shaped core
set core_points $::env(CORE_AREA)
set twice_area 0.0
set count [expr {[llength $core_points] / 2}]
for {set index 0} {$index < $count} {incr index} {
  set next [expr {($index + 1) % $count}]
  lassign [lrange $core_points [expr {2 * $index}] [expr {2 * $index + 1}]] x1 y1
  lassign [lrange $core_points [expr {2 * $next}] [expr {2 * $next + 1}]] x2 y2
  set twice_area [expr {$twice_area + $x1 * $y2 - $x2 * $y1}]
}
set core_area [expr {abs($twice_area) / 2.0}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
figure utilization [format %.1f%% $utilization] <=75% [expr {$utilization <= 75.0}]
detail "cells and taps [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core polygon\
 [format %.0f $core_area] um2 (fill and decap are free space)"

# Clock insertion delay at register clock pins
sta::find_timing
source $::env(VBR_ROOT)/flow/scripts/clock_insertion.tcl

set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set gate_pins [get_pins -quiet -of_objects $gates -filter "lib_pin_name == CLK"]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [get_cells [$inst getName]]
  }
}
set sram_pins [get_pins -quiet -of_objects $srams -filter "lib_pin_name == clk"]
set register_pins [register_clock_pins]

set register_delays [insertion_delays $register_pins]
set gate_delays [insertion_delays $gate_pins]
set sram_delays [insertion_delays $sram_pins]

set clock_rows [dict create]
set clock_apart [dict create]
set worst_skew 0.0
set worst_insertion 0.0
set measured 0
foreach clock {core_clk cfg_clk} {
  foreach corner $::env(CORNERS) {
    set key [list $clock $corner]
    if {![dict exists $register_delays $key]} {
      dict set clock_rows $key "$clock $corner: no register clock pin reached"
      set measured -1
      continue
    }
    set values [dict get $register_delays $key]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$high - $low}]
    set worst_skew [expr {max($worst_skew, $skew)}]
    if {$corner eq "slow"} {
      set worst_insertion [expr {max($worst_insertion, $mean)}]
    }
    if {$measured == 0} {
      set measured 1
    }
    dict set clock_rows $key [format "%s %s: %d registers, insertion %.1f/%.1f/%.1f ps (min/mean/max), skew %.1f ps" \
      $clock $corner [llength $values] $low $mean $high $skew]
    foreach {label delays} [list "clock gates" $gate_delays SRAMs $sram_delays] {
      if {[dict exists $delays $key]} {
        set values [dict get $delays $key]
        dict lappend clock_apart $key [format "%s %s %s: %d, insertion %.1f/%.1f/%.1f ps" $clock $corner $label \
          [llength $values] [tcl::mathfunc::min {*}$values] \
          [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
      }
    }
  }
}
set clocks_measured [expr {$tree_built && $measured == 1}]

figure clock_skew [expr {$clocks_measured ? [format %.1fps $worst_skew] : "none"}] <=85ps \
  [expr {$tree_built && $worst_skew <= 85.0}]
if {!$tree_built} {
  set clock_rows [dict create ideal "clocks are ideal before the tree"]
}
foreach key [dict keys $clock_rows] {
  detail [dict get $clock_rows $key]
  if {[dict exists $clock_apart $key]} {
    foreach row [dict get $clock_apart $key] {
      detail $row
    }
  }
}

figure clock_insertion [expr {$clocks_measured ? [format %.1fps $worst_insertion] : "none"}] <=400ps \
  [expr {$tree_built && $worst_insertion <= 400.0}]
detail [expr {$tree_built ? "largest mean insertion delay of a clock at the slow corner" : "clocks are ideal before the tree"}]

# Clock-pin slew by corner
# The limit holds at TT on the clock pins of registers and clock gates. The SRAM clock pins are shown
# apart and not judged. A corner is named SS, TT or FF by the process of its Liberty files, and when
# no corner is TT the figure can't be measured.
proc worst_slew {pins scene} {
  set worst 0.0
  set worst_pin none
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set slew [expr {[sta::time_ui_sta [$vertex slew_scenes_string $edge $scene max 0 6]] * 1e12}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  return [list $worst $worst_pin]
}

set clock_pins [concat $register_pins $gate_pins]
set typical_slew none
set typical_loaded 0
set slew_rows {}
foreach corner $::env(CORNERS) {
  set processes [lsort -unique [regexp -all -inline {_(?:SS|TT|FF)_} $::env([string toupper $corner]_LIB_FILES)]]
  set process [expr {[llength $processes] == 1 ? [string trim [lindex $processes 0] _] : $corner}]
  set scene [list [sta::find_scene $corner]]
  lassign [worst_slew $clock_pins $scene] worst worst_pin
  if {$process eq "TT"} {
    set typical_loaded 1
    if {$worst_pin ne "none"} {
      set typical_slew $worst
    }
  }
  lassign [worst_slew $sram_pins $scene] sram_worst sram_pin
  lappend slew_rows [format "%s (%s): worst %.1f ps at %s of %d register and gate clock pins, SRAM clock pins %.1f ps at %s" \
    $process $corner $worst $worst_pin [llength $clock_pins] $sram_worst $sram_pin]
}
if {!$typical_loaded} {
  lappend slew_rows "no TT corner among the corners loaded ($::env(CORNERS))"
}
figure clock_pin_slew [expr {$tree_built && $typical_slew ne "none" ? [format %.1fps $typical_slew] : "none"}] <=60ps \
  [expr {$tree_built && $typical_slew ne "none" && $typical_slew <= 60.0}]
if {!$tree_built} {
  lappend slew_rows "clocks are ideal before the tree"
}
foreach row $slew_rows {
  detail $row
}

# Accumulate loop of each lane at the slow corner
# Every accumulator flop must end a constrained path from its own lane's accumulators, so a false path
# would show as a missing endpoint. OpenSTA lists a multicycle or path delay in the path's tag.
set accumulators [get_cells -quiet {g_lane*.u_lane.accumulator*}]
set lanes [lsort -unique [lmap cell $accumulators {regsub {\.u_lane\..*} [get_full_name $cell] {}}]]
set loop_slack none
set loop_rows {}
if {!$tree_built} {
  lappend loop_rows "clocks are ideal before the tree, so this slack is not judged"
}
set exceptions 0
foreach lane $lanes {
  set lane_cells [get_cells "[string map {[ ? ] ?} $lane].u_lane.accumulator*"]
  set data_pins [get_pins -of_objects $lane_cells -filter "lib_pin_name == D"]
  set ends [find_timing_paths -path_delay max -corner slow -from $lane_cells -to $data_pins \
    -group_path_count [llength $data_pins] -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set plain 0
  foreach path_end $ends {
    set tag [[$path_end path] tag]
    if {[$path_end is_check] && [$path_end check_role] eq "setup" && ![$path_end is_path_delay]
        && [get_name [$path_end target_clk]] eq "core_clk"
        && [regexp {^\S+ slow \S+ core_clk \^} $tag]
        && ![regexp {\m(False|FalsePath|Multicycle|PathDelay|Loop)\M} $tag]} {
      incr plain
    }
  }
  if {[llength $ends] == 0} {
    lappend loop_rows "$lane: no timed path between the accumulators"
    incr exceptions
    continue
  }
  set worst [lindex $ends 0]
  set slack [expr {[$worst slack] * 1e12}]
  set loop_slack [expr {$loop_slack eq "none" ? $slack : min($loop_slack, $slack)}]
  set start [get_full_name [[[$worst path] start_path] pin]]
  lappend loop_rows [format "%s: %d of %d flops end a plain single-cycle core_clk setup check, worst %.1f ps (%s -> %s)" \
    $lane $plain [llength $data_pins] $slack $start [get_full_name [$worst pin]]]
  if {$plain != [llength $data_pins] || [llength $ends] != [llength $data_pins]} {
    incr exceptions
  }
}
if {[llength $lanes] == 0} {
  lappend loop_rows "no accumulator flops (g_lane*.u_lane.accumulator*) in this netlist"
}

# Exceptions in the constraints as read that name an accumulator
close [file tempfile sdc_copy figures.sdc]
write_sdc -no_timestamp $sdc_copy
set channel [open $sdc_copy]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
file delete $sdc_copy
set named 0
set total 0
foreach command [split $text "\n"] {
  if {[regexp {^\s*set_(false_path|multicycle_path|max_delay|min_delay)\M} $command]} {
    incr total
    if {[string match *accumulator* $command]} {
      incr named
    }
  }
}
lappend loop_rows "$named of $total timing exceptions in the constraints name an accumulator flop"
set exceptions [expr {$exceptions + $named}]

figure accumulate_loop [expr {$loop_slack eq "none" ? "none" : [format %.1fps $loop_slack]}] >=0ps \
  [expr {$tree_built && $exceptions == 0 && $loop_slack ne "none" && $loop_slack >= 0}]
foreach row $loop_rows {
  detail $row
}

lappend lines "end of figures"

# Report file
# OpenROAD's stdout repeats about a dozen bytes at every 4 KB of one write, and two lines of run 16's
# figures came out garbled so. The section goes to a file of its own, and the log only names it.
set report [open $::env(VBR_FIGURES_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts "figures of $database written to $::env(VBR_FIGURES_REPORT)"
