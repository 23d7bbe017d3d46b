# Hold cell cut from its loads

set database $::env(DB_FILE)
set cut_database $::env(CUT_DB)
read_db $database

# Disconnect the output of the first hold cell by name
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set names [lsort -dictionary $names]
if {![llength $names]} {
  error "hold cell cut: $database holds no hold cell"
}
set cell [$block findInst [lindex $names 0]]
foreach iterm [$cell getITerms] {
  if {[$iterm isOutputSignal]} {
    puts "hold cell cut: [lindex $names 0] cut from [[$iterm getNet] getName]"
    $iterm disconnect
  }
}
write_db $cut_database
puts "hold cell cut: wrote $cut_database"
