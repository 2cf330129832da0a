# Layout picture

foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# leave out the supply nets, which cover the cells, and the slices' pins
save_image -resolution 0.1 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} $::env(PICTURE)
