# Top layout pictures

source flow/common/platform.tcl
source flow/top/views.tcl

read_platform_lefs
read_partition_lef
read_def $::env(DEF_FILE)
set stage [file rootname [file tail $::env(DEF_FILE)]]

set image_dir $results_dir/images
file mkdir $image_dir

# Draw the whole die with cells and partitions
save_image -resolution 0.5 -display_option {Nets/* false} -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} $image_dir/${stage}_cells.png

# Draw the middle of the north band, where the AXI slave and the distribution start
set core [ord::get_db_core]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set top [expr {[$core yMax] / double($dbu)}]
save_image -resolution 0.05 -display_option {Nets/* false} \
  -area [list [expr {$middle - 60}] [expr {$top - 30}] [expr {$middle + 60}] [expr {$top + 2}]] \
  $image_dir/${stage}_middle.png

# Draw the power grid alone
save_image -resolution 0.5 -display_option {Instances/StdCells/* false} $image_dir/${stage}_grid.png
puts "images: wrote $image_dir"
