# Placed timing, size and Vt mix of a flow database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VBR_REPORT_DB)
read_sdc $::env(VBR_REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(VBR_ROOT)/flow/scripts/wire_rc.tcl
estimate_parasitics -placement

# Slack by corner
foreach corner {slow fast} {
  puts "corner $corner: setup WNS [format %.1f [worst_slack -corner $corner -max]] ps,\
 TNS [format %.1f [total_negative_slack -corner $corner -max]] ps,\
 hold WNS [format %.1f [worst_slack -corner $corner -min]] ps"
}

# Worst paths with their logic depth
proc path_summary {path_end} {
  set path [$path_end path]
  set cells {}
  foreach pin [$path pins] {
    set inst [$pin instance]
    if {$inst ne "NULL" && [lsearch $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  set pins [$path pins]
  set end [get_full_name [$path_end pin]]
  if {[get_full_name [lindex $pins 0]] eq $end} {
    set pins [lreverse $pins]
  }
  # A register path starts at the last clock pin of its clock network, not at the clock source.
  set start [get_full_name [lindex $pins 0]]
  foreach pin $pins {
    if {[regexp {/(CLK|clk)$} [get_full_name $pin]]} {
      set start [get_full_name $pin]
    }
  }
  return "slack [format %.1f [expr {[$path_end slack] * 1e12}]] ps, [expr {[llength $cells] - 1}] cells: $start -> $end"
}

puts "\nWorst setup paths (slow corner), one per endpoint"
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 40 \
                    -endpoint_path_count 1 -sort_by_slack] {
  puts "  [path_summary $path_end]"
}

puts "\nAccumulate loop of each lane"
set loops 0
foreach lane {0 1 2 3} {
  set accumulators [get_cells -quiet "g_lane?$lane?.u_lane.accumulator*"]
  if {[llength $accumulators] == 0} {
    continue
  }
  incr loops
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1 \
                      -sort_by_slack -from $accumulators -to $accumulators] {
    puts "  lane $lane: [path_summary $path_end]"
  }
}
if {$loops == 0} {
  puts "  no accumulator registers (g_lane*.u_lane.accumulator*) in this netlist"
} else {
  set accumulators [get_cells {g_lane*.u_lane.accumulator*}]
  report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} \
    -from $accumulators -to $accumulators
}

puts "\nWorst setup path of each group in full"
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew}

puts "\nWorst hold path in full"
report_checks -path_delay min -format full_clock_expanded

# Size and Vt mix
set counts {}
set area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    set kind physical
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    set kind $vt
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  } else {
    set kind other
  }
  dict incr counts $kind
}
set logic 0
foreach vt {L R SL} {
  if {[dict exists $counts $vt]} {
    incr logic [dict get $counts $vt]
  }
}
puts "\ncells $logic (LVT [expr {[dict exists $counts L] ? [dict get $counts L] : 0}],\
 RVT [expr {[dict exists $counts R] ? [dict get $counts R] : 0}],\
 SLVT [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]), cell area [format %.0f $area] um2,\
 SLVT share [format %.1f [expr {100.0 * ([dict exists $counts SL] ? [dict get $counts SL] : 0) / max($logic, 1)}]]%"
puts "other instances: $counts"
