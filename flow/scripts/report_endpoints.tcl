# Hold and setup slack of every register endpoint as the flow's last repair saw it: the database of
# global routing (VBR_ENDPOINTS_DB), routed again globally with the flow's layer plan, parasitics
# estimated from the routes with the fitted wire RC, and the flow SDC with the tree built. Writes
# "scene check endpoint slack" lines (ps) to VBR_ENDPOINTS_OUT, for scripts/hold_gap.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VBR_ENDPOINTS_DB)
set ::clock_tree_built 1
read_sdc $::env(VBR_FLOW_SDC)
source $::env(VBR_FLOW)/scripts/wire_rc.tcl
set_propagated_clock [all_clocks]
source $::env(VBR_FLOW)/scripts/route_plan.tcl
global_route
estimate_parasitics -global_routing

set out [open $::env(VBR_ENDPOINTS_OUT) w]
set lines 0
foreach scene {slow fast} {
  foreach {check delay} {hold min setup max} {
    sta::redirect_string_begin
    set status [catch {report_checks -path_delay $delay -format end -group_path_count 1000000 \
                         -endpoint_path_count 1 -scenes $scene} message]
    set report [sta::redirect_string_end]
    if {$status} {
      utl::error FLW 990 "report_checks $check at $scene did not run: $message"
    }
    foreach line [split $report "\n"] {
      if {[regexp {^(\S+/\S+|\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} \
             $line -> endpoint required actual slack]} {
        puts $out "$scene $check $endpoint $slack"
        incr lines
      } elseif {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} \
                   $line -> endpoint required actual slack]} {
        puts $out "$scene $check $endpoint $slack"
        incr lines
      }
    }
  }
}
close $out
if {$lines == 0} {
  utl::error FLW 991 "No endpoint slack read"
}
utl::info FLW 992 "$lines endpoint slacks written to $::env(VBR_ENDPOINTS_OUT)"
