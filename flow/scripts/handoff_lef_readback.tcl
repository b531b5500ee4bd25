# vbr_engine abstract read back under a top that wires every port of the integration netlist

read_lef $::env(TECH_LEF)
read_lef $::env(VBR_HANDOFF_LEF)
read_verilog $::env(VBR_HANDOFF_TOP)
link_design handoff_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set instance [$block findInst u_block]
set master [$instance getMaster]
puts "abstract $::env(VBR_HANDOFF_LEF)"

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc box_text {box} {
  return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

puts "size [microns [$master getWidth]] [microns [$master getHeight]]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] [box_text $box]"
    }
  }
}
foreach box [$master getObstructions] {
  puts "obstruction [[$box getTechLayer] getName] [box_text $box]"
}

# Netlist ports on the block's pins
foreach iterm [$instance getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    puts "connection [[$iterm getMTerm] getName] [$net getName]"
  }
}
puts "end of abstract"
