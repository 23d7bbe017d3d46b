# Stage database to Verilog

source flow/common/platform.tcl

read_db $results_dir/$::env(STAGE).odb

# Find the masters without signal pins
# Taps, fill and decaps have no simulation model, so they are left out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

# Count what is left out
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr left_out
  }
}
puts "netlist: $left_out instances of [llength $physical] physical-only masters left out"

# Write the netlist
if {[llength $physical] > 0} {
  write_verilog -remove_cells $physical $::env(NETLIST_FILE)
} else {
  write_verilog $::env(NETLIST_FILE)
}
puts "netlist: wrote $::env(NETLIST_FILE)"
