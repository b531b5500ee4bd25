# Placed timing, size and Vt mix of a flow database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VBR_REPORT_DB)
read_sdc $::env(VBR_REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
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
  set end [get_full_name [$path_end pin]]
  set start [get_full_name [lindex [$path pins] end]]
  if {$start eq $end} {
    set start [get_full_name [lindex [$path pins] 0]]
  }
  return "slack [format %.1f [expr {[$path_end slack] * 1e12}]] ps, [expr {[llength $cells] - 1}] cells: $start -> $end"
}

puts "\nWorst setup paths (slow corner), one per endpoint"
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 40 \
                    -endpoint_path_count 1 -sort_by_slack] {
  puts "  [path_summary $path_end]"
}

puts "\nAccumulate loop of each lane"
set accumulators [get_cells -quiet {g_lane*u_lane.acc*}]
if {[llength $accumulators] == 0} {
  puts "  no accumulator registers (g_lane*u_lane.acc*) in this netlist"
} else {
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 8 \
                      -endpoint_path_count 1 -sort_by_slack -from $accumulators -to $accumulators] {
    puts "  [path_summary $path_end]"
  }
  report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} \
    -from $accumulators -to $accumulators
}

puts "\nWorst setup path in full"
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
