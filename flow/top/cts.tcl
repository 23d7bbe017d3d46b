# Top clock trees

source flow/common/platform.tcl
source flow/top/config.tcl
source flow/top/views.tcl
source flow/top/scenes.tcl
source flow/common/clock.tcl
source flow/top/clock_arrival.tcl
source flow/top/clock_structure.tcl

open_top_scenes 4_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set report_dir $results_dir/reports
file mkdir $report_dir

# Price the clock wires as M5
# The platform prices clock wires at 51 ohm/um, which is M1. The trunks run on M4 to M7, and M5
# has 19 ohm/um.
set_wire_rc -clock -layer M5

# Open the channels
# Placement kept the bands' logic out of them, and from here on they take the clock branches and
# repeaters.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Repeat the nets that cross the partition row
# A net with cells in both bands would run over a partition on one M7 wire of about 270 um, with
# no place for a repeater. Two repeaters in the nearest channel, at a third and two thirds of
# the row's height, take the far band's pins.
set partition_box [[lindex [sorted_partitions] 0] getBBox]
set row_low [microns_of [$partition_box yMin]]
set row_high [microns_of [$partition_box yMax]]
set row_middle [expr {($row_low + $row_high) / 2}]
set centres [channel_centres]
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set north [expr {[microns_of $driver_y] > $row_middle}]
  set far {}
  set far_x 0.0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    if {([microns_of $y] > $row_middle) != $north} {
      lappend far $iterm
      set far_x [expr {$far_x + [microns_of $x]}]
    }
  }
  if {![llength $far]} {
    continue
  }
  set x [expr {([microns_of $driver_x] + $far_x / [llength $far]) / 2}]
  set channel [lindex $centres 0]
  foreach centre $centres {
    if {abs($centre - $x) < abs($channel - $x)} {
      set channel $centre
    }
  }
  set heights [list [expr {$row_low + 2 * ($row_high - $row_low) / 3}] [expr {$row_low + ($row_high - $row_low) / 3}]]
  if {!$north} {
    set heights [lreverse $heights]
  }
  set source $net
  foreach y $heights stop {0 1} {
    set repeater [clock_buffer cross_${crossing}_$stop BUFx4_ASAP7_75t_L $channel $y]
    feed $repeater $source
    set source [odb::dbNet_create $block cross_net_${crossing}_$stop]
    [$repeater findITerm Y] connect $source
  }
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $source
  }
  incr crossing
}
puts "cts: $crossing nets across the partition row repeated in the channels"

# Build the clock structures
# The delay lines start at their derived lengths (see the specification, Clock distribution)
# and are calibrated on global routes below.
build_clock_structure 12 7
build_axi_structure 23

# Build the group trees
# The tree builder fans each group net out to its registers, and leaves the trunk, taps,
# branches and delay lines as they are.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
source tools/cts_options.tcl
clock_tree_synthesis -clk_nets [group_nets] -buf_list $tree_buffers {*}$tree_builder_options
detailed_placement
global_connect

# Time the trees on global routes
# The port budgets count from the registers' mean arrival once the trees stand, so the
# constraints are read again. Balance and repairs read the global routes, which are routed
# again after every change of a net.
set ::clock_tree_built 1
read_modes
global_route -congestion_report_file $report_dir/5_cts_congestion.rpt
estimate_parasitics -global_routing
report_balance "cts: built"
report_groups "cts: built"
global_route -start_incremental
proc refresh_routes {} {
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing
}

# Calibrate the delay lines on the global routes
set ::refresh_command refresh_routes
calibrate_groups "cts: calibrate" 4 1
report_groups "cts: calibrated"

# Bring the port registers to the mean of their clock
# The sign-off check holds every register on a port path to within 5% of the period (35 ps) of
# the mean arrival, and the specification asks 30 ps. Each leaf buffer of the group trees whose
# port registers lie over 10 ps from the mean is sized again. It keeps its feed, so that no
# group driver is left without loads.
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
    if {![string match clkbuf* [$leaf getName]] || ![llength $pins] || abs([mean_rise_arrival $pins $clock] - $mean_arrival) <= 10} {
      continue
    }
    set before [expr {[mean_rise_arrival $pins $clock] - $mean_arrival}]
    lassign [tune_clock_buffer $leaf $pins [list [[$leaf findITerm A] getNet]] $mean_arrival $clock refresh_routes] feed size offset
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
report_balance "cts: tuned"
report_port_spread "cts: tuned"
report_scenes "cts: before repair"

# Repair on the global routes
# Setup is repaired at SS and hold at FF in both modes, and scan_en gets its buffer tree with the
# rest of the electrical repair.
set setup_margin 10
set hold_margin [expr {[info exists ::env(CTS_HOLD_MARGIN)] ? $::env(CTS_HOLD_MARGIN) : 10}]
repair_design_all
repair_setup $setup_margin
source tools/hold_options.tcl
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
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
