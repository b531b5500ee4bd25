# Scan flop swap: every DFFHQN becomes the SDFH of the same drive and Vt

# The swap rebuilds instances, which would orphan constraints bound to them, so it runs in a session
# of its own and the next stage binds the SDC to the new instances by name.
read_db $::env(VBR_SWAP_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 920 "No scan flop for $master_name"
  }

  # Rebuild the instance under its own name, since the scan master has two more pins.
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }

  # Until the chains are stitched, each flop shifts its own output back in.
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} [$master getName]]} {
    incr remaining
    puts "Not a scan flop: [$inst getName] ([$master getName])"
  }
}
if {$remaining > 0} {
  utl::error FLW 921 "$remaining sequential cells have no scan twin"
}
utl::info FLW 922 "Swapped $swapped flops for scan flops"

write_db $::env(VBR_SWAP_DB)
