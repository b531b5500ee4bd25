# Placement padding of the clock-tree cells, sourced before each detailed placement from placement on.
# Each register-file word's 32 flops lie across the whole register file, so every word's gated tree
# has its clock gate and root buffer at the file's centre and a leaf buffer at each quadrant's centre:
# 32 gates and 160 large buffers in five clusters, with their clock nets, where detailed routing left
# most of its last markers (runs/routing_time.rst; in run 22, 27 gates and 35 BUFx12 filled 92% of
# 5 x 5 um there). Padding keeps free sites beside each of them: 18
# sites (0.97 um, a gate's own width) on each side of a clock gate and 4 beside a tree buffer.
set vbr_pad_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match ICG* $name]} {
      lappend vbr_pad_masters $name $::env(VBR_CLOCK_GATE_PAD)
    } elseif {[lsearch -exact $::env(VBR_CLOCK_PAD_BUFFERS) $name] >= 0} {
      lappend vbr_pad_masters $name $::env(VBR_CLOCK_BUFFER_PAD)
    }
  }
}
foreach {name sites} $vbr_pad_masters {
  set_placement_padding -masters $name -left $sites -right $sites
}
utl::info FLW 990 "Clock-cell padding: [expr {[llength $vbr_pad_masters] / 2}] masters"
