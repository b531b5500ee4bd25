# Input slews of vbr_engine under the functional constraints' driving cells, at one corner

set corner $::env(VBR_HANDOFF_CORNER)
set spef $::env(VBR_HANDOFF_SPEF)
set corner_libraries {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
foreach library [concat $::env([dict get $corner_libraries $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(VBR_HANDOFF_DB)
read_spef $spef
set ::clock_tree_built 1
source $::env(VBR_HANDOFF_SDC)
read_spef $spef
sta::find_timing

# The model session has no driving cells, so it takes these slews as ideal transitions instead.
set lines [list "# Input slews of vbr_engine at $corner, from flow/scripts/handoff_port_slews.tcl"]
foreach port [all_inputs] {
  foreach side {min max} {
    foreach edge {rise fall} {
      set slew [get_property $port slew_${side}_$edge]
      lappend lines "set_input_transition -$edge -$side [format %.4f $slew] \[get_ports {[get_full_name $port]}\]"
    }
  }
}
set channel [open $::env(VBR_HANDOFF_SLEWS) w]
puts $channel [join $lines "\n"]
close $channel
puts "slews of [llength [all_inputs]] inputs in $::env(VBR_HANDOFF_SLEWS)"
puts "end of slews"
