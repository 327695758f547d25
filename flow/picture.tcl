source [file dirname [info script]]/settings/platform.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro [split $::env(MACROS)] { read_lef $lef_dir/$macro.lef }
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef [split $::env(EXTRA_LEFS)] { read_lef $lef }
}
read_def $::env(DEF)
set resolution 0.1
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
# Layers left out of the picture, such as the upper power mesh, which would hide the rest
set options {}
if {[info exists ::env(HIDDEN_LAYERS)]} {
  foreach layer [split $::env(HIDDEN_LAYERS)] {
    lappend options -display_option [list "Layers/$layer" false]
  }
}
save_image -resolution $resolution {*}$options $::env(IMAGE)
