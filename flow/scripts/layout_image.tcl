# Layout picture for the run records

read_db $::env(VBR_LAYOUT_DB)

# After a metal-only change: the used spare cells and the nets of the change list highlighted, with the
# supply grid above M7 hidden so that they show
set marked {}
if {[info exists ::env(VBR_LAYOUT_CHANGE)] && $::env(VBR_LAYOUT_CHANGE) ne ""} {
  set file [open $::env(VBR_LAYOUT_CHANGE)]
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $words] == 3} {
      lappend marked $words
    }
  }
  close $file
}

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[llength $marked]} {
    foreach layer {M8 M9 V7 V8} {
      gui::set_display_controls "Layers/$layer" visible false
    }
    foreach entry $marked {
      lassign $entry cell pin net
      if {[string match spare_* $cell]} {
        select -type Inst -name $cell -highlight 0
      }
      select -type Net -name $net -highlight 1
    }
  }
  save_image -resolution 0.4 $::env(VBR_LAYOUT_IMAGE)
} false
