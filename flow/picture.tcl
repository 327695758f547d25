source [file dirname [info script]]/settings/platform.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro [split $::env(MACROS)] { read_lef $lef_dir/$macro.lef }
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef [split $::env(EXTRA_LEFS)] { read_lef $lef }
}
read_def $::env(DEF)
save_image -resolution 0.1 $::env(IMAGE)
