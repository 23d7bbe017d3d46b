# Stage database to DEF

source flow/common/platform.tcl

read_db $results_dir/$::env(STAGE).odb
write_def $::env(DEF_FILE)
puts "def: wrote $::env(DEF_FILE)"
