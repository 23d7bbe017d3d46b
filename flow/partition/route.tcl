# Partition routing

source flow/common/platform.tcl
source flow/partition/config.tcl
source flow/partition/scenes.tcl

open_stage_scenes 5_cts
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $results_dir/reports
file mkdir $report_dir

# Count the gcell edges over capacity in a congestion report
proc overflow_edges {file} {
  if {![file exists $file]} {
    return 0
  }
  set report [open $file]
  set count [regexp -all {violation type:} [read $report]]
  close $report
  return $count
}

# Keep room on each layer for detailed routing
# M2 takes the cells' pin access and keeps a quarter, M3 a fifth, and M4, which carries the SRAM
# pins, a fifth. Over the SRAMs M6 is the one horizontal layer, and the read data of each sample
# SRAM crosses it to the select logic in both channels, so M6 keeps nothing back: no pin lies
# under it, and its straps are already taken off its capacity. M5 has no pins either and keeps a
# tenth for the vias down from M6. These shares leave no gcell edge over capacity, where a flat
# quarter left 142, all but 22 of them on M6 at the pin edges of the inner sample SRAMs.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.0

# Route globally
set congestion_report $report_dir/6_1_global_congestion.rpt
file delete $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_scenes "route: global"
puts "route: [overflow_edges $congestion_report] gcell edges over capacity before repair"

# Repair on the global routes
# Setup is repaired to zero, because routed wires have read 20 to 45 ps better than global
# routes on this kit. Hold keeps the margin of the clock tree stage, less what routing moves.
set hold_margin 8
global_route -start_incremental
repair_design_all
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_scenes "route: repaired"
report_checks -path_delay max -group_path_count 5 -scenes func_ss -fields {slew cap fanout} -digits 1 \
  > $report_dir/6_1_global_setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes func_ff -digits 1 > $report_dir/6_1_global_hold.rpt
report_design_area

# Stop before detailed routing while any gcell edge is over capacity
set overflow [overflow_edges $congestion_report]
puts "route: $overflow gcell edges over capacity after repair"
save_stage 6_1_global
if {$overflow > 0} {
  error "route: global route leaves $overflow gcell edges over capacity, see $congestion_report"
}

# Route in detail on M2 to M6
set drc_report $report_dir/6_2_route_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $drc_report -verbose 1
global_connect

# Save before any extraction, which drops the router's patches
save_stage 6_2_route
