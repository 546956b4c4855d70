# Layout picture of a stage's DEF, drawn by the open tools

source flow/lib/platform.tcl
read_kit_lefs
read_def $::env(IMAGE_DEF)

set resolution 0.25
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE_PNG)
