# Crosstalk trial: the routed top repaired against the router's crosstalk estimate
# A trial, not a stage of the flow. It reads 6_3_eco of RESULTS_DIR, which must be a copy of the
# level's folder, times the extracted wires with the crosstalk estimate with timing windows on
# (tools/crosstalk_window.tcl, factor 2), repairs setup and the electrical limits against it,
# repairs hold again with the estimate's early side, routes the touched nets again and writes
# 6_3_eco back into the copy. The finish stage and the crosstalk readings then run on the copy.
source flow/common/platform.tcl
source flow/top/config.tcl
source flow/top/views.tcl
source flow/top/scenes.tcl

set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 2}]
open_top_scenes 6_3_eco
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set report_dir $results_dir/reports
file mkdir $report_dir

proc extract_for_timing {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
extract_for_timing $results_dir/6_3_eco_trial_before.spef
report_scenes "estimate trial: routed, no crosstalk"

# Turn the estimate on
set crosstalk_factor 2
set crosstalk_window 1
source tools/crosstalk_window.tcl
report_scenes "estimate trial: routed, estimate"

# Note each cell's master and place
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair against the estimate
global_route -start_incremental
repair_design_all
repair_setup 0
source tools/hold_options.tcl
repair_timing -hold -hold_margin $hold_target {*}$hold_repair_options
detailed_placement
global_connect
check_flavours "estimate trial"
report_scenes "estimate trial: repaired, estimate on global routes of the touched nets"

# Route every net of a new, resized or moved cell again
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
puts "estimate trial: rerouting [dict size $touched] nets"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $report_dir/estimate_trial_drc.rpt -verbose 0
global_connect
# The aim is kept in the database, so it goes off before the database is written.
set crosstalk_window off
source tools/crosstalk_window.tcl
save_stage 6_3_eco
extract_for_timing $results_dir/6_3_eco.spef
report_scenes "estimate trial: rerouted, no crosstalk"
set crosstalk_window 1
source tools/crosstalk_window.tcl
report_scenes "estimate trial: rerouted, estimate"
