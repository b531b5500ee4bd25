# Hold in the capture mode at the register port's crossing endpoints, with the tester constraints as
# they stand (VBR_CROSSING_EXCEPTIONS = kept) or without their two crossing hold exceptions (dropped),
# which is what a capture cycle that pulsed core_clk and cfg_clk together would have to meet.
# Run through the flow's 'run' target with one corner loaded (CORNERS = fast or slow), since with
# several corners in one session the fast corner's hold is read wrong.
#
# The endpoints are the data pins that the request bundle and toggle reach on core_clk, and that the
# read data and acknowledge toggle reach on cfg_clk. One summary line per direction:
#   crossing_hold CORNER EXCEPTIONS DIRECTION endpoints N worst SLACK at PIN negative K
# The script stops with an error where it can't measure: no endpoint, an unset slack, or a tester file
# in which the two exceptions are not found once each.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VBR_CROSSING_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set corner [string trim $::env(CORNERS)]
if {[llength $corner] != 1} {
  utl::error FLW 1050 "One corner at a time, not '$corner'"
}
read_spef $::env(VBR_CROSSING_SPEF)

set mode $::env(VBR_CROSSING_EXCEPTIONS)
set tester $::env(VBR_CROSSING_TESTER)
set channel [open $tester]
set text [read $channel]
close $channel
set exceptions {
  {set_false_path -hold -from $cfg_bundle -to [get_clocks core_clk]}
  {set_false_path -hold -from $core_return -to [get_clocks cfg_clk]}
}
set kept {}
foreach line [split $text "\n"] {
  if {[lsearch -exact $exceptions [string trim $line]] >= 0} {
    incr found([string trim $line])
    if {$mode eq "dropped"} {
      continue
    }
  }
  lappend kept $line
}
foreach exception $exceptions {
  if {![info exists found($exception)] || $found($exception) != 1} {
    utl::error FLW 1051 "The tester constraints do not hold '$exception' once"
  }
}
if {$mode ni {kept dropped}} {
  utl::error FLW 1052 "VBR_CROSSING_EXCEPTIONS is '$mode', not kept or dropped"
}
set copy $::env(OBJECTS_DIR)/crossing_hold_tester_$mode.sdc
set channel [open $copy w]
puts $channel [join $kept "\n"]
close $channel
read_sdc $::env(VBR_ROOT)/constraints/vbr_engine.capture.sdc
read_sdc $copy

proc crossing_endpoints {from clock} {
  set reached {}
  foreach pin [all_fanout -from [get_pins -of_objects $from -filter "direction == output"] \
                 -endpoints_only -flat] {
    dict set reached [get_full_name $pin] 1
  }
  set ends {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[dict exists $reached [get_full_name $pin]]} {
      lappend ends $pin
    }
  }
  return $ends
}

set directions [list \
  cfg_to_core [get_cells {u_cfg_bridge.held_* u_cfg_bridge.request_toggle*}] core_clk \
  core_to_cfg [get_cells {u_reg_port.read_data* u_reg_port.acknowledge_toggle*}] cfg_clk]
foreach {direction from clock} $directions {
  set ends [crossing_endpoints $from $clock]
  if {![llength $ends]} {
    utl::error FLW 1053 "No $clock endpoint reached from the $direction startpoints"
  }
  set worst ""
  set negative 0
  foreach pin $ends {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      utl::error FLW 1054 "No hold slack at [get_full_name $pin]"
    }
    if {$slack < 0} {
      incr negative
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
  }
  puts "crossing_hold $corner $mode $direction endpoints [llength $ends] worst [format %.1f $worst] at\
 [get_full_name $worst_pin] negative $negative"
  report_checks -path_delay min -to $worst_pin -format full_clock_expanded -digits 1
}
