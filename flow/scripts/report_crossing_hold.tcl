# Capture-mode hold at the register port's crossing endpoints
#
# With VBR_CROSSING_EXCEPTIONS = dropped, the tester constraints' two crossing hold exceptions are left
# out, which is what a capture cycle that pulsed both clocks would have to meet. Run with one corner
# loaded, since with several the fast corner's hold reads wrong. An endpoint that only the excepted
# paths reach counts as untimed while the exceptions stand. Without a SPEF, a global-routed database's
# parasitics are estimated from its routes.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VBR_CROSSING_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set corner [string trim $::env(CORNERS)]
if {[llength $corner] != 1} {
  utl::error FLW 1050 "One corner at a time, not '$corner'"
}
# Extracted parasitics, or, for a database before detailed routing, those of its global routes
set spef [string trim $::env(VBR_CROSSING_SPEF)]
if {$spef ne ""} {
  read_spef $spef
  puts "crossing_parasitics $spef"
} elseif {[grt::have_routes]} {
  source $::env(VBR_ROOT)/flow/scripts/wire_rc.tcl
  estimate_parasitics -global_routing
  puts "crossing_parasitics estimated from global routing"
} else {
  utl::error FLW 1055 "No SPEF given and no global routes in $::env(VBR_CROSSING_DB)"
}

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
set_propagated_clock [all_clocks]

# Register data pins of the clock that the cells' outputs reach through logic, found on the netlist
proc crossing_endpoints {from clock} {
  set registers {}
  foreach pin [all_registers -clock $clock -data_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict set registers "[$inst getName]/[get_property $pin lib_pin_name]" $pin
  }
  set sequential {}
  foreach cell [all_registers -cells] {
    dict set sequential [[sta::sta_to_db_inst $cell] getName] 1
  }
  set queue {}
  foreach cell $from {
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  set seen {}
  set ends {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set key "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $sequential [$inst getName]] || [[$inst getMaster] isBlock]} {
        if {[dict exists $registers $key]} {
          dict set ends $key [dict get $registers $key]
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $ends]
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
  set untimed 0
  foreach pin $ends {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack]} {
      utl::error FLW 1054 "Hold slack at [get_full_name $pin] reads '$slack'"
    }
    # An endpoint that only the excepted paths reach has no hold check while the exceptions stand;
    # without them every endpoint must have one
    if {abs($slack) > 1e6} {
      if {$mode eq "dropped"} {
        utl::error FLW 1054 "No hold slack at [get_full_name $pin]"
      }
      incr untimed
      continue
    }
    if {$slack < 0} {
      incr negative
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
  }
  if {$worst eq ""} {
    utl::error FLW 1054 "No hold check at any $clock endpoint of $direction"
  }
  puts "crossing_hold $corner $mode $direction endpoints [llength $ends] worst [format %.1f $worst] at\
 [get_full_name $worst_pin] negative $negative untimed $untimed"
  report_checks -path_delay min -to $worst_pin -format full_clock_expanded -digits 1
}
