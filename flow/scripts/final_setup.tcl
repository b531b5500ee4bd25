# Before the final report (PRE_FINAL_REPORT_TCL)

# M8 and M9 resistance per square, from the kit's extraction rules; the platform's setRC leaves them out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# The final report deletes every routing obstruction before it writes the DEF, but the L-shaped die's
# notch is a system obstruction that odb refuses to delete (ODB-1111). Such obstructions are kept.
rename odb::dbObstruction_destroy ::vbr_obstruction_destroy
proc odb::dbObstruction_destroy {obstruction} {
  if {[$obstruction isSystemReserved]} {
    return
  }
  ::vbr_obstruction_destroy $obstruction
}
