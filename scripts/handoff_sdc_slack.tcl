# Port slack of a level at one corner

source flow/common/platform.tcl
source flow/common/scenes.tcl

set corner $::env(CORNER)
set flavour [dict get {ss SS tt TT ff FF} $corner]
set slack_file $::env(SLACK_FILE)
set written_sdc $::env(WRITTEN_SDC)
file mkdir [file dirname $slack_file]

# Check the inputs
set macro_libs [string map [list CORNER $corner] $::env(MACRO_LIBS)]
foreach file [concat [list $::env(DATABASE) $::env(SPEF_FILE) $::env(MODE_SDC)] $macro_libs] {
  if {![file readable $file]} {
    error "slack: $file cannot be read"
  }
}

# Read the corner's cells, the macros and the final database
foreach file [corner_libraries $flavour] {
  read_liberty $file
}
foreach file $macro_libs {
  read_liberty $file
}
read_db $::env(DATABASE)
puts "slack: $design from $::env(DATABASE) at $corner"

# Read the constraints on the corner's extracted wires
# The project's constraints need the built tree set to count from the registers' mean arrival.
# Hand-off files ignore it.
set clock_tree_built 1
source $platform_dir/setRC.tcl
read_spef $::env(SPEF_FILE)
read_sdc $::env(MODE_SDC)
puts "slack: timing $::env(MODE_SDC)"

# Write the constraints as the session holds them
write_sdc $written_sdc
puts "slack: wrote the constraints as read to $written_sdc"

# Write the worst setup and hold slack through each data port
# An unconstrained or unused port reads INF.
set ports 0
set results [open $slack_file w]
puts $results "# $design $corner [file tail $::env(MODE_SDC)]"
foreach direction {input output} ports_of_direction [list [all_inputs -no_clocks] [all_outputs]] {
  set rows {}
  foreach port $ports_of_direction {
    lappend rows [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
  }
  foreach row [lsort -dictionary -index 0 $rows] {
    puts $results "$direction [join $row { }]"
    incr ports
  }
}

# Read the worst slack of one check between two clocks
# The report lists one group, that of the capturing clock, or no path at all.
proc pair_slack {from to check} {
  with_output_to_variable text [list report_checks -from [get_clocks $from] -to [get_clocks $to] \
    -path_delay $check -format slack_only -group_path_count 1 -digits 6]
  if {[string match "*No paths found.*" $text]} {
    return INF
  }
  if {![regexp -line "^[get_name [get_clocks $to]]\\s+(-?\[0-9.\]+)\\s*$" $text -> slack]} {
    error "slack: cannot read the $check slack from $from to $to in:\n$text"
  }
  return $slack
}

# Write the worst setup and hold slack of each pair of clocks
# Internal paths carry the clocks, their uncertainty and the derates, which port slack alone misses.
set pairs 0
foreach from [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach to [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    puts $results "clocks $from $to [pair_slack $from $to max] [pair_slack $from $to min]"
    incr pairs
  }
}
puts $results "end $ports $pairs"
close $results
puts "slack: wrote $ports ports and $pairs clock pairs to $slack_file"
