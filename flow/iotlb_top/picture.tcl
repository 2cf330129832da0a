# Layout picture

foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Leave out the supply nets, which cover the cells, and the slices' pins. PICTURE_RESOLUTION gives
# microns per pixel.
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} $::env(PICTURE)
