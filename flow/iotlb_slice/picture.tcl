# Layout picture

foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# leave out the supply nets, which cover the cells
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
