# vbr_engine ports timed through its timing model under a top that wires every port

set corner $::env(VBR_HANDOFF_CORNER)
set corner_libraries {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
read_lef $::env(TECH_LEF)
read_lef $::env(VBR_HANDOFF_LEF)
foreach library $::env([dict get $corner_libraries $corner]) {
  read_liberty $library
}
read_liberty -max $::env(VBR_HANDOFF_LIBERTY)
read_liberty -min $::env(VBR_HANDOFF_LIBERTY_EARLY)
read_verilog $::env(VBR_HANDOFF_TOP)
link_design handoff_top
source $::env(VBR_HANDOFF_BOUNDARY)
puts "models $::env(VBR_HANDOFF_LIBERTY) and $::env(VBR_HANDOFF_LIBERTY_EARLY) at $corner"

# Worst slack at each port
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    set worst ""
    foreach end $ends {
      if {$worst eq "" || [$end slack] < $worst} {
        set worst [$end slack]
      }
    }
    if {$worst ne ""} {
      puts "slack $name $direction $side [format %.3f [expr {$worst * 1e12}]]"
    }
  }
}
puts "end of slacks"
