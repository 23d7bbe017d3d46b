# Partition congestion at global route

source flow/common/platform.tcl
source flow/partition/config.tcl

open_stage 4_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route the placed design globally
# A quarter of each layer is kept for pin access and for the vias under the M5 and M6 straps.
set report_dir $results_dir/reports
file mkdir $report_dir
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -verbose -allow_congestion -congestion_report_file $report_dir/4_place_congestion.rpt

# Report timing on the global routes
estimate_parasitics -global_routing
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "congestion: setup WNS %.1f ps, TNS %.1f ps on global routes" $wns $tns]
