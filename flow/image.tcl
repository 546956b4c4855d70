# Layout picture of a stage's DEF, drawn by the open tools

source flow/lib/platform.tcl
read_kit_lefs
read_def $::env(IMAGE_DEF)

set resolution 0.25
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
# The M8 and M9 mesh would cover the whole block, so it is left out of the picture.
save_image -resolution $resolution -display_option {Layers/M8 false} -display_option {Layers/M9 false} $::env(IMAGE_PNG)
