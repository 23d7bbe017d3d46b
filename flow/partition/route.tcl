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

# Count the entries of a congestion or violation report
proc report_entries {file} {
  if {![file exists $file]} {
    return 0
  }
  set report [open $file]
  set count [regexp -all {violation type:} [read $report]]
  close $report
  return $count
}

# Keep room on each layer for detailed routing
# M2 and M3 carry the cells' pin access and keep a quarter and a fifth. M4 holds the SRAM pins,
# whose wires end on M4 itself, so it keeps only a tenth, because the 524 pins of each
# coefficient SRAM lie 0.09 um apart and take most of its tracks at their edge. Over the SRAMs M6
# is the one horizontal layer, and the read data of each sample SRAM crosses it to the select
# logic in both channels. M6 therefore keeps nothing back. No pin lies under it, and its straps
# are already taken off its capacity. M5 has no pins either, and keeps 5% for the vias down from
# M6. A flat quarter left 142 gcell edges over capacity, all but 22 of them on M6 at the pin
# edges of the inner sample SRAMs.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.0

# Route globally
set congestion_report $report_dir/6_1_global_congestion.rpt
file delete $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_scenes "route: global"
puts "route: [report_entries $congestion_report] gcell edges over capacity before repair"

# Repair on the global routes
# Setup is repaired to zero, because the extracted wires of this partition read 12 to 16 ps
# better than its global routes. Hold keeps the 10 ps margin of the clock tree stage, since
# extracted wires have read hold about 1 ps worse than global routes.
set hold_margin 10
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
check_flavours route

# Stop before detailed routing while any gcell edge is over capacity
set overflow [report_entries $congestion_report]
puts "route: $overflow gcell edges over capacity after repair"
save_stage 6_1_global
if {$overflow > 0} {
  error "route: global route leaves $overflow gcell edges over capacity, see $congestion_report"
}

# Route in detail up to M6
set drc_report $report_dir/6_2_route_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $drc_report -verbose 1
global_connect
puts "route: [report_entries $drc_report] router violations left"

# Save before any extraction, which drops the router's patches
save_stage 6_2_route
