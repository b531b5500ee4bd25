# Clock insertion delay at register clock pins, as make figures reports it and the ECO stage holds it.
# The insertion delay of a pin is the midpoint of its early and late arrival of the rising clock edge,
# which takes out the symmetric 5% derate. Clocks that reach a pin inverted are left out.

# Insertion delay in ps of one pin, as a dict from {clock corner} to the delay
proc pin_insertion_delay {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \^\S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> corner clock]} {
        dict lappend times [list $clock $corner] [$path arrival]
      }
    }
    $paths finish
  }
  set found {}
  dict for {key values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set found $key [expr {($low + $high) / 2 * 1e12}]
  }
  return $found
}

# Insertion delays of pins, as a dict from {clock corner} to the list of delays
proc insertion_delays {pins} {
  set found {}
  foreach pin $pins {
    dict for {key delay} [pin_insertion_delay $pin] {
      dict lappend found $key $delay
    }
  }
  return $found
}

# Clock pins of the edge-triggered registers, clock gates and SRAMs left out
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell_name [get_property [$pin instance] ref_name]
    if {![string match ICG* $cell_name] && ![string match fakeram* $cell_name]} {
      lappend pins $pin
    }
  }
  return $pins
}
