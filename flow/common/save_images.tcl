# Layout pictures from a stage DEF

source flow/common/platform.tcl

read_platform_lefs
read_def $::env(DEF_FILE)
set name [file rootname [file tail $::env(DEF_FILE)]]

set image_dir $results_dir/images
file mkdir $image_dir

# Draw everything, the power grid included
# This one goes first, because a display option holds for the pictures after it.
save_image -resolution 0.1 $image_dir/${name}_grid.png

# Draw the cells and macros without the supply straps
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $image_dir/${name}_cells.png
puts "images: wrote $image_dir"
