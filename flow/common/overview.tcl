foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Blocks, banks and the M7 bands kept for the tile network; wires and straps would cover them
save_image -width 1000 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Clock false} \
  -display_option {Blockages/Routing true} $::env(IMAGE)
