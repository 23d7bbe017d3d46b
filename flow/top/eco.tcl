# Top routed ECO

source flow/common/platform.tcl
source flow/top/config.tcl
source flow/top/views.tcl
source flow/top/scenes.tcl
source flow/common/clock.tcl
source flow/top/clock_arrival.tcl
source flow/top/clock_structure.tcl

open_top_scenes 6_2_route
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set report_dir $results_dir/reports
file mkdir $report_dir

# Keep the routed database as the ECO's result until an edit is made
# Extraction drops the router's patches from the session, so the database is copied first. The
# copy gets the current time, because the copied time is cut to whole seconds and would make it
# look older than the routed database.
file copy -force $results_dir/6_2_route.odb $results_dir/6_3_eco.odb
file mtime $results_dir/6_3_eco.odb [clock seconds]

# Time the routed wires
# One set of extraction rules serves both corners.
proc extract_for_timing {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
extract_for_timing $results_dir/6_2_route.spef
report_scenes "eco: routed"

# Note each cell's master and place
proc snapshot_cells {} {
  global before
  array unset before
  foreach inst [[ord::get_db_block] getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Destroy the wires of every net on a new, resized or moved cell, and of the clock nets that the
# calibration changed
proc destroy_touched_wires {} {
  global before
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $::touched_clock_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  set ::touched_clock_nets {}
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $touched]
}

# Legalize, route the touched nets again and extract
# The database is saved after each detailed route, ahead of its extraction.
proc reroute_and_extract {} {
  global report_dir results_dir top_layer
  detailed_placement
  global_connect
  set count [destroy_touched_wires]
  puts "eco: rerouting $count nets"
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $report_dir/6_3_eco_drc.rpt -verbose 0
  global_connect
  save_stage 6_3_eco
  extract_for_timing $results_dir/6_3_eco.spef
  global_route -start_incremental
  snapshot_cells
}

# Calibrate the delay lines on the extracted wires
# The clock tree stage calibrated them on global routes. The same calibration runs again here
# until every group lies within its tolerance, with a detailed route and an extraction after
# each round.
set ::refresh_command reroute_and_extract
set port_registers [collect_port_registers]
find_clock_structure
report_balance "eco: routed"
report_groups "eco: routed"
report_port_spread "eco: routed"
global_route -start_incremental
snapshot_cells
calibrate_groups "eco: calibrate" 4
report_groups "eco: calibrated"
report_balance "eco: calibrated"
report_port_spread "eco: calibrated"
report_scenes "eco: calibrated"

# Count what the ECO must mend
# Hold must keep 2 ps, unless ECO_HOLD_TARGET gives more, and setup 20 ps, which the sign-off
# extraction may take from the flow's. One layout read +12.5 ps in the flow and -6.5 ps at
# sign-off on a 440 um repeated wire in the north band.
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 2}]
set setup_target 20
proc eco_misses {hold_target} {
  global setup_target
  set misses {}
  foreach scene {func_ss shift_ss} {
    if {[sta::worst_slack -max -scene $scene] < $setup_target} {
      lappend misses "setup in $scene"
    }
  }
  foreach scene {func_ss func_ff shift_ss shift_ff} {
    if {[sta::worst_slack -min -scene $scene] < $hold_target} {
      lappend misses "hold in $scene"
    }
  }
  foreach check {max_slew max_capacitance max_fanout} {
    with_output_to_variable text {report_check_types -$check -violators}
    if {[string trim $text] ne ""} {
      lappend misses $check
    }
  }
  return $misses
}
set misses [eco_misses $hold_target]
if {![llength $misses]} {
  global_route -end_incremental
  puts "eco: no timing to mend after the calibration"
  exit
}
puts "eco: mending [join $misses {, }]"

# Repair on the extracted wires
# Setup keeps 5 ps over its target, because routing the mended nets again moved setup by a
# picosecond or two.
repair_design_all
repair_setup [expr {$setup_target + 5}] -few_cells
source tools/hold_options.tcl
repair_timing -hold -hold_margin $hold_target {*}$hold_repair_options
detailed_placement
global_connect
check_flavours eco

# Route the mended nets again
reroute_and_extract
global_route -end_incremental
report_scenes "eco: mended"
set misses [eco_misses $hold_target]
puts "eco: left [expr {[llength $misses] ? [join $misses {, }] : {nothing}}]"
