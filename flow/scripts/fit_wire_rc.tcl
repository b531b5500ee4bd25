# Unit-RC parasitic estimates and routed DEF for scripts/fit_wire_rc

set work $::env(VBR_FIT_WORK)

# Routes of the final database
if {$::env(VBR_FIT_STAGE) eq "routes"} {
  read_db $::env(VBR_FIT_DB)
  puts "fit nets [llength [[ord::get_db_block] getNets]]"
  write_def $work/final.def
  puts "fit done"
  exit
}

# Global-route database with its constraints
suppress_message STA 1212
foreach path $::env(VBR_FIT_LIBERTY) {
  read_liberty $path
}
read_db $::env(VBR_FIT_DB)
read_sdc $::env(VBR_FIT_SDC)
set_propagated_clock [all_clocks]
puts "fit nets [llength [[ord::get_db_block] getNets]]"
if {![grt::have_routes]} {
  error "$::env(VBR_FIT_DB) holds no global routes"
}

# Steiner length at placement, signal and clock wires apart
# The estimate also puts a fixed pin-access resistance on every pin, which the fit takes out of the
# extracted resistance. No wire layer is set, as in the flow. With one (set_wire_rc -layer), every pin
# would get the via stack up to that layer instead.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -resistance 1e-10 -capacitance 1.0
set_wire_rc -clock -resistance 1e-10 -capacitance 1e-10
estimate_parasitics -placement -spef_file $work/place_signal.spef
set_wire_rc -signal -resistance 1e-10 -capacitance 1e-10
set_wire_rc -clock -resistance 1e-10 -capacitance 1.0
estimate_parasitics -placement -spef_file $work/place_clock.spef

# Global-route length on one layer (1 fF/um) and vias on one cut layer (1 ohm each)
foreach {layer via} {M2 V1 M3 V2 M4 V3 M5 V4 M6 V5 M7 V6} {
  foreach other {M1 M2 M3 M4 M5 M6 M7} {
    set_layer_rc -layer $other -resistance 1e-10 -capacitance 1e-10
  }
  foreach other {V1 V2 V3 V4 V5 V6 V7 V8} {
    set_layer_rc -via $other -resistance 1e-10
  }
  set_layer_rc -layer $layer -resistance 1e-10 -capacitance 1.0
  set_layer_rc -via $via -resistance 1e-3
  estimate_parasitics -global_routing -spef_file $work/route_$layer.spef
}
puts "fit done"
