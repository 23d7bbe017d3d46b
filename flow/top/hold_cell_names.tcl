# Hold cell names of a stage database

set database $::env(DB_FILE)
set names_file $::env(NAMES_FILE)
if {![file exists $database]} {
  error "hold cell names: $database is missing"
}
read_db $database

# List the cells that the hold repair inserted
set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set stream [open $names_file w]
puts $stream [join [lsort -dictionary $names] "\n"]
close $stream
puts "hold cell names: [llength $names] hold cells in $database"
