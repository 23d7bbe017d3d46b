# Partition clock tree

source flow/common/platform.tcl
source flow/partition/config.tcl
source flow/partition/scenes.tcl
source flow/common/clock.tcl

open_stage_scenes 4_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set report_dir $results_dir/reports
file mkdir $report_dir

# Price the clock wires as M5
# The platform prices clock wires at 51 ohm/um, which is M1. The trunks run on M4 to M6, and M5
# has 19 ohm/um.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# The tree builder would give the ten SRAMs a tree of their own, balanced apart from the
# registers, which clocks them well before the registers that talk to them.
set clock_net [[$block findBTerm clk] getNet]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
      error "cts: [$inst getName] is not clocked by clk"
    }
    $pin disconnect
    lappend srams $inst
  }
}
puts "cts: took [llength $srams] SRAM clock pins off [$clock_net getName]"

# Build one tree for clk
# The buffers are LVT, which is free under the SLVT cap, and sized up to BUFx12 at the root. The
# skew bound keeps the tree builder from spending skew on data paths. The gated branch behind
# u_clock_gate is balanced against the free-running one.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
source tools/cts_options.tcl
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers {*}$tree_builder_options

set clock_gate [$block findInst u_clock_gate.u_icg]
set free_leaves [leaf_buffers $clock_net]
if {![llength $free_leaves]} {
  error "cts: found no free-running leaf buffer"
}
puts "cts: [llength $free_leaves] free-running leaf buffers"

# Time the tree
# The port budgets count from the registers' mean arrival once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Hang each SRAM on the register tree
# Each SRAM gets a buffer of its own beside its clock pin, fed next to the nearest free-running
# leaf buffer or one level above it. The SRAM clock pin is a large load (25 fF) at the end of a
# branch of its own, so a buffer fed beside the leaf clocked it 10 to 25 ps after the registers
# even at BUFx16f. A late SRAM clock costs hold buffers on the SRAM inputs, which need about
# 50 ps of hold.
# SRAM_BUFFER_INSET moves each buffer that much further into the row, away from the rail's end
# at the SRAM's edge, whose supply comes from one side only.
set sram_buffer_inset [expr {[info exists ::env(SRAM_BUFFER_INSET)] ? $::env(SRAM_BUFFER_INSET) : 0.0}]
set mean_arrival [mean_clock_arrival clk func_ss]
set sram_buffers {}
foreach inst $srams {
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 1e30
  foreach leaf $free_leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set index [llength $sram_buffers]
  set buffer [odb::dbInst_create $block [$nearest getMaster] "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set offset [ord::microns_to_dbu [expr {[$inst getOrient] eq "MY" ? 1.0 + $sram_buffer_inset : -2.0 - $sram_buffer_inset}]]
  $buffer setLocation [expr {$pin_x + $offset}] $pin_y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer
  set sram_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
  lassign [tune_clock_buffer $buffer [list $sram_pin] [clock_feeds $nearest] $mean_arrival] feed size offset
  puts [format "cts: %s clocked by %s from %s, %+.1f ps from the mean of %.1f ps" \
    [$inst getName] $size $feed $offset $mean_arrival]
}

# Bring the port registers to the mean
# The sign-off check holds every register on a port path to within 5% of the period (35 ps) of
# the mean arrival. The root stands in the middle of the core, so the leaves that go back up to
# the load registers at the north edge come out about 30 ps late, and routing added 20 ps more.
# Each leaf buffer whose port registers lie over 10 ps from the mean is fed one level up or
# sized again, whichever brings them nearest. This comes after the SRAMs are hung, because
# their buffers load the upper nets of the same branches.
set mean_arrival [mean_clock_arrival clk func_ss]
set port_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_name $port}] {^(clk|scan_en)$}]
set port_inputs [get_ports $port_inputs]
set port_registers {}
foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -only_cells] \
                     [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  if {[get_full_name $cell] ne ""} {
    dict set port_registers [get_full_name $cell] 1
  }
}
set tuned 0
foreach leaf [concat $free_leaves [leaf_buffers [[$clock_gate findITerm GCLK] getNet]]] {
  set pins {}
  foreach load [[[$leaf findITerm Y] getNet] getITerms] {
    set cell [get_cells [[$load getInst] getName]]
    if {[$load isInputSignal] && [dict exists $port_registers [get_full_name $cell]]} {
      lappend pins [get_pins -of_objects $cell -filter "name == CLK"]
    }
  }
  if {![llength $pins] || abs([mean_rise_arrival $pins] - $mean_arrival) <= 10} {
    continue
  }
  set before [expr {[mean_rise_arrival $pins] - $mean_arrival}]
  lassign [tune_clock_buffer $leaf $pins [clock_feeds $leaf] $mean_arrival] feed size offset
  puts [format "cts: %s with %d port registers, %+.1f ps, fed from %s as %s, %+.1f ps" \
    [$leaf getName] [llength $pins] $before $feed $size $offset]
  incr tuned
}
puts "cts: [dict size $port_registers] port registers, $tuned leaf buffers tuned"

# Legalize the new clock buffers
global_connect
detailed_placement
estimate_parasitics -placement
report_scenes "cts: before repair"
report_checks -path_delay max -group_path_count 5 -scenes func_ss -fields {slew cap fanout} -digits 1 \
  > $report_dir/5_cts_unrepaired_setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes func_ff -digits 1 > $report_dir/5_cts_unrepaired_hold.rpt

# Buffer the scan enable and repair slew and load
repair_design_all

# Repair setup at SS and hold at FF in both modes
# Hold is padded 10 ps past the 8 ps of uncertainty as margin for routing and for flat timing
# of the top, which reads hold inside the partition with the top's clock.
set setup_margin 10
set hold_margin 10
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Report the repaired tree and timing
estimate_parasitics -placement
report_scenes "cts"
set skew_report [open $report_dir/5_cts_skew.rpt w]
foreach scene {func_ss func_ff} {
  with_output_to_variable text {
    report_clock_latency -scenes $scene -digits 1
    report_clock_skew -scenes $scene -digits 1
  }
  puts $skew_report "Scene $scene\n$text"
  puts [format "cts: %s mean register arrival %.1f ps" $scene [mean_clock_arrival clk $scene]]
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
