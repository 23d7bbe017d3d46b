# Hand-off constraints of one mode

source flow/common/platform.tcl
source flow/common/scenes.tcl

set stage $::env(VIEWS_STAGE)
set sdc_file $::env(SDC_FILE)
file mkdir [file dirname $sdc_file]

# Read the slow corner and the level's macros
foreach file [corner_libraries SS] {
  read_liberty $file
}
foreach file $::env(MACRO_LIBS) {
  read_liberty $file
}
read_db $results_dir/$stage.odb
puts "sdc: $design from $results_dir/$stage.odb"

# Read the mode on extracted wires
# The port budgets count from the register nearest the clock's mean arrival, which the
# constraints find through the sign-off command's helper. Written out, each budget names that
# register's clock pin, so the file no longer needs the helper.
set clock_tree_built 1
source $platform_dir/setRC.tcl
read_spef $::env(SPEF_FILE)
read_sdc $::env(MODE_SDC)

write_sdc -no_timestamp $sdc_file
puts "sdc: wrote $sdc_file from $::env(MODE_SDC)"
