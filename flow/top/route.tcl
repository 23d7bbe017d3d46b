# Top routing

source flow/common/platform.tcl
source flow/top/config.tcl
source flow/top/views.tcl
source flow/top/scenes.tcl
source flow/common/route_reports.tcl

open_top_scenes 5_cts
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $results_dir/reports
file mkdir $report_dir

# Keep room on each layer for detailed routing
# M2 and M3 carry the cells' pin access in the bands and keep a fifth and a sixth, less than in
# the partition because the bands are filled to about 40%. With a quarter and a fifth, as in the
# partition, one gcell edge stayed over capacity among the port buffers, hold buffers and the AXI
# clock's delay chain at the middle of the north edge. Above them the top's wires are long and few:
# they cross the partitions on M7 and reach the partitions' pins on M5, and keep a twentieth. With a
# tenth, the one gcell at the mouth of the middle channel, where wires between the bands turn
# into it, stayed at capacity.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

# Route globally
set congestion_report $report_dir/6_1_global_congestion.rpt
file delete $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_scenes "route: global"
puts "route: [report_entries $congestion_report] gcell edges over capacity before repair"

# Set the repair options of the flow
source tools/route_options.tcl

# Repair on the global routes
# Setup is repaired to zero, a few cells at a time: the misses are a few picoseconds at a few
# ends, and a repair that sized all cells together swapped about 900 of them to SLVT, which took
# the share over 25%. Hold keeps 5 ps, half the clock tree stage's margin: the stage's
# own global routes move hold by up to 20 ps either way, and a margin of 10 ps there added
# another 1,900 hold buffers for 113 failing ends.
set hold_margin 5
global_route -start_incremental
repair_design_all
repair_setup 0 -few_cells
source tools/hold_options.tcl
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_connect

# Route the repaired nets and count the overflow that is left
# The router keeps the markers of the first route in the database and writes them again when a
# later route finds no overflow, so they are cleared first.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_scenes "route: repaired"
report_checks -path_delay max -group_path_count 5 -scenes func_ss -fields {slew cap fanout} -digits 1 \
  > $report_dir/6_1_global_setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes func_ff -digits 1 > $report_dir/6_1_global_hold.rpt
report_design_area
check_flavours route

# Stop before detailed routing while any gcell edge is used past its tracks
set reserve [report_entries $congestion_report]
set overflow [edges_over_tracks $congestion_report]
puts "route: $reserve gcell edges into the kept room, $overflow past their tracks, after repair"
save_stage 6_1_global
if {$overflow > 0} {
  error "route: global route leaves $overflow gcell edges past their tracks, see $congestion_report"
}

# Route in detail up to M7
set drc_report $report_dir/6_2_route_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $drc_report -verbose 1
global_connect
puts "route: [report_entries $drc_report] router violations left"

# Save before any extraction, which drops the router's patches
save_stage 6_2_route
