# Pictures of a saved step of the top, from its DEF

foreach lef $::env(IXF_LEFS) {
  read_lef $lef
}
read_def $::env(IXF_DEF)

set image_dir $::env(IXF_IMAGE_DIR)
file mkdir $image_dir
set name [file rootname [file tail $::env(IXF_DEF)]]

# whole die with the supply grid left out, so that cells and macros show
save_image -resolution 1.0 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $image_dir/${name}.png
