# Top clock trees

source flow/common/platform.tcl
source flow/top/config.tcl
source flow/top/views.tcl
source flow/top/scenes.tcl
source flow/common/clock.tcl
source flow/top/clock_balance.tcl

open_top_scenes 4_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set report_dir $results_dir/reports
file mkdir $report_dir

# Price the clock wires as M5
# The platform prices clock wires at 51 ohm/um, which is M1. The trunks run on M4 to M7, and M5
# has 19 ohm/um.
set_wire_rc -clock -layer M5

# Build the trees of clk and axi_clk
# The partitions are sinks of the clk tree, and the tree builder counts their own latency from
# their views into the balance. The buffers are LVT, which is free under the SLVT cap.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
source tools/cts_options.tcl
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers {*}$tree_builder_options

# Time the trees on global routes
# The port budgets count from the registers' mean arrival once the trees stand, so the
# constraints are read again. Nets between the bands cross the partitions on M7 alone, and the
# clock trunks to the partitions are long, so the placement's estimate reads the clk registers
# about 90 ps early against the global routes. Balance and repairs therefore read the global
# routes, which are routed again after every change of a net.
set ::clock_tree_built 1
read_modes
global_route -congestion_report_file $report_dir/5_cts_congestion.rpt
estimate_parasitics -global_routing
report_balance "cts: built"
global_route -start_incremental
proc refresh_routes {} {
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing
}

# Balance the trees on the global routes
# The tree builder balanced the registers against the partitions' leaves on the placement's
# estimate. On global routes the branch that crosses the partition row to the output stage's
# registers in the south band arrives about 115 ps before the rest. Every branch is brought to
# the mean leaf arrival of all sinks of clk, partitions included. axi_clk enters aligned with
# clk and is timed with it, so its registers must be clocked with those of clk. The clk registers
# wait for the partitions' own trees, about 330 ps at SS behind their pins, while the small AXI
# tree is done in about 100 ps, so a chain of buffers ahead of the AXI tree's root makes up the
# difference.
set ::refresh_command refresh_routes
balance_trees "cts: balance" 4

# Bring the port registers to the mean of their clock
# The sign-off check holds every register on a port path to within 5% of the period (35 ps) of
# the mean arrival, and the specification asks 30 ps. Each leaf buffer whose port registers lie
# over 10 ps from the mean is fed one level up or sized again, whichever brings them nearest.
set port_registers [collect_port_registers]
proc port_register_pins {leaf} {
  global port_registers
  set pins {}
  foreach load [[[$leaf findITerm Y] getNet] getITerms] {
    set cell [get_cells [[$load getInst] getName]]
    if {[$load isInputSignal] && [dict exists $port_registers [get_full_name $cell]]} {
      lappend pins [get_pins -of_objects $cell -filter "name == CLK"]
    }
  }
  return $pins
}
set tuned 0
foreach {port clock} {clk clk s_axi_aclk axi_clk} {
  set mean_arrival [mean_clock_arrival $clock func_ss]
  foreach leaf [leaf_buffers [[$block findBTerm $port] getNet]] {
    set pins [port_register_pins $leaf]
    if {![llength $pins] || abs([mean_rise_arrival $pins $clock] - $mean_arrival) <= 10} {
      continue
    }
    set before [expr {[mean_rise_arrival $pins $clock] - $mean_arrival}]
    lassign [tune_clock_buffer $leaf $pins [clock_feeds $leaf] $mean_arrival $clock refresh_routes] feed size offset
    puts [format "cts: %s with %d port registers, %+.1f ps, fed from %s as %s, %+.1f ps" \
      [$leaf getName] [llength $pins] $before $feed $size $offset]
    incr tuned
  }
}
puts "cts: [dict size $port_registers] port registers, $tuned leaf buffers tuned"

# Legalize the new clock buffers
detailed_placement
global_connect
refresh_routes
report_balance "cts: balanced"
report_port_spread "cts: balanced"
report_scenes "cts: before repair"

# Repair on the global routes
# Setup is repaired at SS and hold at FF in both modes, and scan_en gets its buffer tree with the
# rest of the electrical repair.
set setup_margin 10
set hold_margin 10
repair_design_all
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $report_dir/5_cts_congestion.rpt

# Report the repaired trees and timing
estimate_parasitics -global_routing
report_scenes "cts"
report_balance "cts"
report_port_spread "cts"
set skew_report [open $report_dir/5_cts_skew.rpt w]
foreach scene {func_ss func_ff} {
  with_output_to_variable text {
    report_clock_latency -scenes $scene -digits 1
    report_clock_skew -scenes $scene -digits 1
  }
  puts $skew_report "Scene $scene\n$text"
}
close $skew_report
report_checks -path_delay max -group_path_count 5 -scenes func_ss -fields {slew cap fanout} -digits 1 \
  > $report_dir/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes func_ff -digits 1 > $report_dir/5_cts_hold.rpt
report_checks -path_delay min -group_path_count 5 -scenes shift_ff -digits 1 > $report_dir/5_cts_shift_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_cts_electrical.rpt
report_design_area
check_flavours cts
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 5_cts
