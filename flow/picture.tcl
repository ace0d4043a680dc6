# Picture of a placed or routed layout, drawn from its DEF

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set resolution 0.2
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}

# Cell density as a heat map under the macros, the keep-out and the clock nets
# The power mesh and the signal wires are left out, since at this scale they hide everything else.
set options {}
foreach {control value} {
  {Heat Maps/Placement Density} true
  Nets/Power false
  Nets/Ground false
  Nets/Signal false
  Layers/M1 false
  Layers/M2 false
  Layers/V1 false
  Layers/V2 false
  Layers/V7 false
  Layers/M8 false
  Layers/V8 false
  Layers/M9 false
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution $resolution {*}$options $::env(IMAGE_FILE)
