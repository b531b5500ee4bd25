# Shift-mode timing with scan_en free, at every loaded corner
#
# Sign-off holds scan_en at 1 in shift, and OpenSTA then passes no clock edge through a clock gate,
# so the scan hops behind the lane, register-file and unit gates go untimed there. Here we read the
# shift constraints, release scan_en and time setup and hold again. Any violation, or any scan flop
# that no clock reaches, fails the check.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VBR_CHECK_DB)
set failures 0

# Parasitics: extracted where given, else estimated from placement
if {[info exists ::env(VBR_CHECK_SPEF)] && $::env(VBR_CHECK_SPEF) ne ""} {
  foreach {corner spef} $::env(VBR_CHECK_SPEF) {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(VBR_ROOT)/flow/scripts/wire_rc.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set clocks_built [expr {[info exists ::env(VBR_CHECK_PROPAGATED)] && $::env(VBR_CHECK_PROPAGATED)}]
set ::clock_tree_built $clocks_built
read_sdc $::env(VBR_ROOT)/constraints/vbr_engine.shift.sdc
unset_case_analysis [get_ports scan_en]
if {$clocks_built} {
  set_propagated_clock [all_clocks]
}
puts "Shift timing, scan_en free, parasitics $parasitics, clocks [expr {$clocks_built ? {propagated} : {ideal}}]"

# Scan flops that no clock reaches
set clocked [all_registers -edge_triggered -clock [all_clocks]]
set clocked_names {}
foreach cell $clocked {
  dict set clocked_names [get_full_name $cell] 1
}
set scan_flops 0
set unclocked 0
foreach cell [get_cells -filter "ref_name =~ SDFH*" *] {
  incr scan_flops
  if {![dict exists $clocked_names [get_full_name $cell]]} {
    incr unclocked
    if {$unclocked <= 20} {
      puts "FAIL: scan flop [get_full_name $cell] is not clocked"
    }
  }
}
puts "scan flops $scan_flops, unclocked $unclocked"
if {$scan_flops == 0} {
  puts "FAIL: no scan flop found"
  incr failures
}
if {$unclocked > 0} {
  incr failures
}

# Setup and hold at each corner
foreach name $::env(CORNERS) {
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay -corner $name -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "FAIL: no $check path at corner $name"
      incr failures
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "corner %s %s worst slack %.1f ps" $name $check $slack]
    if {$slack < 0} {
      puts "FAIL: $check violated at corner $name"
      report_checks -path_delay $delay -corner $name -group_path_count 3 -format full_clock_expanded
      incr failures
    }
  }
}

if {$failures > 0} {
  puts "SHIFT TIMING FAIL ($failures)"
  exit 1
}
puts "SHIFT TIMING PASS"
