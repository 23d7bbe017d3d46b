# Partition routed ECO

source flow/common/platform.tcl
source flow/partition/config.tcl
source flow/partition/scenes.tcl

open_stage_scenes 6_2_route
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

# Count what the ECO must mend
# Hold must keep 5 ps as margin for flat timing of the top, which reads hold inside the
# partition with the top's clock. Setup must keep ECO_SETUP_TARGET, 0 ps unless given, because
# sign-off's extraction read one input path of A0's partition 4.7 ps slower than the flow's.
set hold_target 5
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 0}]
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
  puts "eco: nothing to mend, 6_3_eco is the routed database"
  exit
}
puts "eco: mending [join $misses {, }]"

# Note each cell's master and place before the edits
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted wires
# Hold is repaired to 1 ps above the target, because the repair times the wires it changes on
# global routes, and one end that it left at +5.1 ps read +4.7 ps once routed and extracted.
global_route -start_incremental
repair_design_all
repair_timing -setup -setup_margin $setup_target
repair_timing -hold -hold_margin [expr {$hold_target + 1}]
detailed_placement
global_connect
check_flavours eco

# Destroy the wires of every net on a new, resized or moved cell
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
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: rerouting [dict size $touched] nets"

# Route the touched nets again
global_route -end_incremental
set drc_report $report_dir/6_3_eco_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $drc_report -verbose 1
global_connect
save_stage 6_3_eco

# Time the mended wires
extract_for_timing $results_dir/6_3_eco.spef
report_scenes "eco: mended"
set misses [eco_misses $hold_target]
puts "eco: left [expr {[llength $misses] ? [join $misses {, }] : {nothing}}]"
