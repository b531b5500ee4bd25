# Timing model of vbr_engine at one corner, from the routed database and sign-off's parasitics

set corner $::env(VBR_HANDOFF_CORNER)
set work $::env(VBR_HANDOFF_WORK)
set spef $::env(VBR_HANDOFF_SPEF)
set liberty $::env(VBR_HANDOFF_LIBERTY)
file mkdir $work

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc picoseconds {seconds} {
  return [format %.5f [expr {$seconds * 1e12}]]
}

# Corner libraries and layout
set corner_libraries {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
foreach library [concat $::env([dict get $corner_libraries $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(VBR_HANDOFF_DB)
read_spef $spef

# Functional constraints without the driving cells
# write_timing_model counts an input's driving cell into every arc of that input, so the model is
# written without them, from the slews that they give instead. The top gives its own drivers, and
# the check sources these lines again.
set channel [open $::env(VBR_HANDOFF_SDC)]
set model_lines {}
set driver_lines {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    lappend driver_lines $line
  } else {
    lappend model_lines $line
  }
}
close $channel
write_text $work/func_model.sdc [join $model_lines "\n"]
puts "constraints $::env(VBR_HANDOFF_SDC) without [llength $driver_lines] set_driving_cell lines"

set ::clock_tree_built 1
source $work/func_model.sdc
source $::env(VBR_HANDOFF_SLEWS)
set_propagated_clock [all_clocks]
# OpenSTA times the constraints' port loads wrongly until the parasitics are read again.
read_spef $spef

# Constraints as read, for the boundary of the check
close [file tempfile as_read handoff.sdc]
write_sdc -no_timestamp $as_read
set channel [open $as_read]
set constraints [string map [list "\\\n" " "] [read $channel]]
close $channel
file delete $as_read

# Parasitic annotation
# The clock tree's dummy loads have unconnected outputs, which the report lists as drivers too, and so
# is a driver whose net has no load and no port (run 16: one delay buffer of the tree left without a
# sink), since such a net has no wire to extract.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set unconnected 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin ne "" && $net in {"" NULL}} {
    incr unconnected
  } elseif {$pin ne "" && ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            && ![llength [get_ports -quiet [get_full_name $net]]]} {
    incr unconnected
  } else {
    incr unannotated
  }
}
puts "parasitics $corner $spef: $unannotated drivers without parasitics, $unconnected outputs on no net or with no load"

# Raw model
set raw $work/vbr_engine_${corner}_raw.lib
write_timing_model -library_name vbr_engine_$corner -cell_name vbr_engine $raw

# Arcs of the raw model
# write_timing_model leaves out the timing derates, so the constraints and delays of its arcs are
# timed again below with the constraints' derates and written in their place.
set channel [open $raw]
set raw_lines [split [read $channel] "\n"]
close $channel
set pin ""
set group {}
set arcs {}
set loads {}
foreach line $raw_lines {
  if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
    continue
  }
  if {[regexp {^      timing\(\) \{$} $line]} {
    set group [list $line]
    continue
  }
  if {[llength $group] == 0} {
    continue
  }
  lappend group $line
  if {$line ne "      \}"} {
    continue
  }
  set related ""
  regexp {related_pin : "([^"]+)";} [join $group "\n"] -> related
  regexp {timing_type : (\w+);} [join $group "\n"] -> type
  set index {}
  regexp {index_1\("([^"]+)"\)} [join $group "\n"] -> index
  foreach load [split $index ,] {
    lappend loads [string trim $load]
  }
  lappend arcs [list $pin $related $type]
  set group {}
}
set loads [lsort -real -unique $loads]

# Input constraints against their clock, from the worst path of each input edge
# A setup constraint is the data delay plus the register's setup time less the capture clock's
# early latency, and a hold constraint the late latency plus hold time less the early data delay.
proc input_constraint {port clock edge side} {
  set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
    -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return none
  }
  set data [expr {[$worst data_arrival_time] - [[[$worst path] start_path] arrival]}]
  if {[$worst is_path_delay] || ![$worst is_check]} {
    dict set ::bounded $port "[picoseconds $data] ps to [get_full_name [$worst pin]]"
    return path_delay
  }
  if {$side eq "max"} {
    return [picoseconds [expr {$data + [$worst margin] - [$worst target_clk_delay]}]]
  }
  return [picoseconds [expr {[$worst target_clk_delay] + [$worst margin] - $data}]]
}

# Clock latency at the register clock pins of a clock, earliest or latest over the registers
proc clock_latency {clock edge side} {
  set found ""
  set mark [dict get {rise ^ fall v} $edge]
  set edge_time [[sta::find_clock $clock] time $edge]
  foreach pin [all_registers -clock_pins] {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name source]
          || $name ne $clock || $source ne $mark} {
        continue
      }
      set arrival [expr {[$path arrival] - $edge_time}]
      if {$found eq "" || ($side eq "min" && $arrival < $found) || ($side eq "max" && $arrival > $found)} {
        set found $arrival
      }
    }
    $paths finish
  }
  if {$found eq ""} {
    return none
  }
  return [picoseconds $found]
}

sta::find_timing
set bounded [dict create]
set values [dict create]
foreach arc $arcs {
  lassign $arc pin related type
  switch $type {
    setup_rising -
    hold_rising {
      set side [expr {$type eq "setup_rising" ? "max" : "min"}]
      foreach edge {rise fall} {
        dict set values $pin $related $type $edge [input_constraint $pin $related $edge $side]
      }
    }
    min_clock_tree_path -
    max_clock_tree_path {
      set side [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
      foreach edge {rise fall} {
        dict set values $pin $related $type $edge [clock_latency $pin $edge $side]
      }
    }
    rising_edge {
    }
    default {
      error "unknown arc type $type on pin $pin of the raw model"
    }
  }
}

# Clock-to-output delay and output transition at each load of the model's tables
# A later set_load is timed only once the parasitics are read again, so they are read at every load.
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $spef
  foreach arc $arcs {
    lassign $arc pin related type
    if {$type ne "rising_edge"} {
      continue
    }
    foreach edge {rise fall} {
      foreach side {max min} {
        set ends [find_timing_paths -${edge}_to [get_ports $pin] -path_delay $side \
          -group_path_count 1 -endpoint_path_count 1]
        set end [lindex $ends 0]
        if {[llength $ends] != 1 || [get_name [$end target_clk]] ne $related} {
          error "no single $side path from $related to the $edge of $pin"
        }
        set slew [get_property [get_ports $pin] slew_${side}_$edge]
        dict set values $pin $related $type $side $edge $load \
          [list [picoseconds [$end data_arrival_time]] [format %.5f $slew]]
      }
    }
  }
}

# Footprint, supplies and leakage
set block [ord::get_db_block]
set supplies [dict create]
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type in {POWER GROUND}} {
    dict set supplies [$bterm getName] [dict get {POWER primary_power GROUND primary_ground} $type]
  }
}
set dbu [$block getDbUnitsPerMicron]
set points [[$block getDieAreaPolygon] getPoints]
set twice_area 0.0
for {set index 0} {$index < [$points size] - 1} {incr index} {
  set this [$points get $index]
  set next [$points get [expr {$index + 1}]]
  set twice_area [expr {$twice_area + double([$this getX]) * [$next getY] - double([$next getX]) * [$this getY]}]
}
set footprint [format %.3f [expr {abs($twice_area) / 2.0 / $dbu / $dbu}]]

with_output_to_variable power { report_power -digits 6 }
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $power -> leakage]} {
  error "no total in the power report"
}
set leakage [format %.1f [expr {$leakage * 1e12}]]

# Budget reference
# The port budgets count from the mean register clock arrival. The model's comment gives it after the
# clock pin, and the check at the top takes it with the constraints' drivers in place.
set means {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  lappend means "[format %.1f [mean_clock_arrival $clock]] ps after $clock"
}
set comment "Functional mode only. Port budgets of the functional constraints count from the mean register\
 clock arrival, [join $means { and }], at this corner. The reset pins carry no arcs, since they end only\
 in the bound to their synchronizers. The arcs carry the constraints' timing derates, so a top exempts\
 this cell from its own, and it reads the early model for hold."

foreach line $driver_lines {
  eval $line
}
foreach line $model_lines {
  if {[regexp {^\s*set_load\M} $line]} {
    eval $line
  }
}
read_spef $spef

# Flat input timing for the check, with the constraints' drivers and loads
# Sign-off lists the worst path of each endpoint. An input whose worst endpoint has a worse path from
# elsewhere therefore has no figure of its own there, and the check compares it with these lines.
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [all_inputs]] {
  foreach side {max min} {
    set worst ""
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq "" || [$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    if {$worst ne ""} {
      puts "flat [get_full_name $port] input $side [format %.3f [expr {[$worst slack] * 1e12}]]\
 [get_full_name [$worst pin]]"
    }
  }
}

set references [dict create]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set words [at_mean_arrival $clock]
  set reference [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
  foreach side {min max} {
    set paths [[lindex [$reference vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
        dict set references $clock $side [$path arrival]
      }
    }
    $paths finish
  }
  puts "reference $clock [get_full_name $reference] early [picoseconds [dict get $references $clock min]]\
 late [picoseconds [dict get $references $clock max]]"
}

# Boundary constraints for the check: clocks, loads and drivers as given, and every port delay
# counted from the clock pin instead of the reference register
set boundary [list "# Functional boundary of vbr_engine at $corner, from flow/scripts/handoff_liberty.tcl"]
foreach command [split $constraints "\n"] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis|set_load)\M} $command]
      || [regexp {^set_timing_derate -(early|late) \S+$} $command]} {
    lappend boundary $command
    continue
  }
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*)$} $command -> kind delay rest]} {
    continue
  }
  if {[regexp {^(.*)-reference_pin \[get_pins \{[^\}]*\}\] (.*)$} $rest -> head tail]} {
    regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $rest -> clock
    set side [expr {[string match *-min* $rest] ? "min" : "max"}]
    set shift [expr {[dict get $references $clock $side] * 1e12}]
    set delay [format %.4f [expr {$kind eq "set_input_delay" ? $delay + $shift : $delay - $shift}]]
    set rest "$head$tail"
  }
  lappend boundary "$kind $delay $rest"
}
# The model's arcs carry the OCV already, so its cell is exempt from the derates.
foreach type {cell_delay cell_check} {
  foreach side {early late} {
    lappend boundary "set_timing_derate -$type -$side 1.0 \[get_lib_cells */vbr_engine\]"
  }
}
write_text $work/vbr_engine_${corner}.boundary.sdc "[join [concat $boundary $driver_lines] "\n"]\n"

# Models with the derated values
# Liberty gives an arc one delay, and OpenSTA reads only the first of two arcs on the same pins. The
# late clock-to-output delays go into the main model, and the early ones into a second model, which
# a top reads for its hold analysis (read_liberty -min).
proc scalar {name value} {
  return [list "        $name\(scalar\) \{" "          values\(\"$value\"\);" "        \}"]
}

proc table {name template index values} {
  return [list "        $name\($template\) \{" "          index_1\(\"$index\"\);" \
    "          values\(\"[join $values ,]\"\);" "        \}"]
}

proc emit {args} {
  global lines
  foreach side {max min} {
    dict lappend lines $side {*}$args
  }
}

set first_line "/* Generated by flow/scripts/handoff_liberty.tcl from [file tail $::env(VBR_HANDOFF_DB)] */"
set lines [dict create max [list $first_line] min [list $first_line]]
set pin ""
set direction ""
set group {}
set dropped {}
set supply ""
foreach line $raw_lines {
  if {[regexp {^library \((\S+)\) \{$} $line -> name]} {
    dict lappend lines max $line
    dict lappend lines min "library (${name}_early) \{"
    continue
  }
  if {[regexp {^  comment\s+: "";$} $line]} {
    emit "  comment : \"$comment\";"
    continue
  }
  if {[regexp {^  nom_voltage\s+: (\S+);$} $line -> voltage]} {
    emit $line
    dict for {name type} $supplies {
      emit "  voltage_map ($name, [expr {$type eq {primary_power} ? $voltage : 0.0}]);"
    }
    continue
  }

  # The raw model lists the supply pins as inputs.
  if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name] && [dict exists $supplies $name]} {
    set supply $name
    emit "    pg_pin(\"$name\") \{" "      voltage_name : $name;" "      pg_type : [dict get $supplies $name];" "    \}"
    continue
  }
  if {$supply ne ""} {
    if {$line eq "    \}"} {
      set supply ""
    }
    continue
  }
  if {[regexp {^    area : } $line]} {
    emit "    area : $footprint;" "    cell_leakage_power : $leakage;"
    continue
  }
  regexp {^    pin\("([^"]+)"\) \{$} $line -> pin
  regexp {^      direction : (\w+);$} $line -> direction
  # The output tables hold the block's own port wire already, so an output pin adds no load.
  if {$direction eq "output" && [regexp {^      capacitance : } $line]} {
    emit "      capacitance : 0;"
    continue
  }
  if {[regexp {^      timing\(\) \{$} $line]} {
    set group [list $line]
    continue
  }
  if {[llength $group] == 0} {
    emit $line
    continue
  }
  lappend group $line
  if {$line ne "      \}"} {
    continue
  }
  set text [join $group "\n"]
  set related ""
  regexp {related_pin : "([^"]+)";} $text -> related
  regexp {timing_type : (\w+);} $text -> type
  set head [lrange $group 0 [expr {[lsearch -regexp $group {timing_type :}]}]]
  set group {}
  set arc [dict get $values $pin $related $type]
  switch $type {
    setup_rising -
    hold_rising {
      # A reset pin ends only in the bound to its synchronizers, which the model can't hold.
      if {"path_delay" in [dict values $arc]} {
        lappend dropped "$pin $type $related"
        continue
      }
      if {"none" in [dict values $arc]} {
        error "no $type path from $pin to $related"
      }
      emit {*}$head {*}[scalar rise_constraint [dict get $arc rise]] \
        {*}[scalar fall_constraint [dict get $arc fall]] "      \}"
    }
    min_clock_tree_path -
    max_clock_tree_path {
      if {"none" in [dict values $arc]} {
        error "no register reached by $pin"
      }
      emit {*}$head {*}[scalar cell_rise [dict get $arc rise]] {*}[scalar cell_fall [dict get $arc fall]] "      \}"
    }
    rising_edge {
      regexp {cell_rise\((\w+)\) \{\s+index_1\("([^"]+)"\)} $text -> template index
      foreach side {max min} {
        set rows {}
        foreach edge {rise fall} {
          set delays {}
          set slews {}
          foreach load [split $index ,] {
            lassign [dict get $arc $side $edge [string trim $load]] delay slew
            lappend delays $delay
            lappend slews $slew
          }
          lappend rows {*}[table cell_$edge $template $index $delays] \
            {*}[table ${edge}_transition $template $index $slews]
        }
        dict lappend lines $side {*}$head {*}$rows "      \}"
      }
    }
  }
}
write_text $liberty "[join [dict get $lines max] "\n"]\n"
write_text $::env(VBR_HANDOFF_LIBERTY_EARLY) "[join [dict get $lines min] "\n"]\n"

puts "model $liberty: footprint $footprint um2, leakage $leakage pW, [llength $arcs] arcs timed again"
puts "early model $::env(VBR_HANDOFF_LIBERTY_EARLY)"
foreach arc $dropped {
  puts "dropped $arc, [dict get $bounded [lindex $arc 0]]"
}
puts "end of model"
