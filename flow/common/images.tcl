# Picture of a saved layout, from its DEF

foreach lef $::env(IXF_LEFS) {
  read_lef $lef
}
read_def $::env(IXF_DEF)

# whole die with the supply grid left out, so that cells and wires show
save_image -resolution $::env(IXF_IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IXF_IMAGE)
