# Hold buffers of a database (instances the repair named hold*) and the loads that their chains reach,
# by class: scan inputs (SI), data inputs (D), other flop pins, SRAM pins, logic inputs and ports.
# VBR_HOLD_DB names the database.

read_db $::env(VBR_HOLD_DB)
set block [ord::get_db_block]

proc vbr_is_hold {inst} {
  string match hold* [$inst getName]
}

set count 0
set masters [dict create]
set loads [dict create SI 0 D 0 flop 0 sram 0 logic 0 port 0]
foreach inst [$block getInsts] {
  if {![vbr_is_hold $inst]} {
    continue
  }
  incr count
  dict incr masters [[$inst getMaster] getName]
  # Follow each chain of hold buffers from its head, a buffer not driven by another one
  set head 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [vbr_is_hold [$driver getInst]]} {
        set head 0
      }
    }
  }
  if {!$head} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[vbr_is_hold $load]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
        continue
      }
      set master [$load getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        dict incr loads sram
      } elseif {[string match SDFH* [$master getName]] && $pin in {SI D}} {
        dict incr loads $pin
      } elseif {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
        dict incr loads flop
      } else {
        dict incr loads logic
      }
    }
    dict incr loads port [llength [$net getBTerms]]
  }
}
puts "hold buffers $count ([join [lmap {master n} $masters {list $master $n}] {, }])"
puts "loads: [join [lmap {class n} $loads {list $class $n}] {, }]"
