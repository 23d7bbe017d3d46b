# Partition clock tree

source flow/common/platform.tcl
source flow/partition/config.tcl
source flow/partition/scenes.tcl

open_stage_scenes 4_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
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
set max_skew 25
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers -max_skew $max_skew

# Find the free-running leaf buffers
# A leaf buffer drives register clock pins. Only those that the clock gate does not feed may
# clock an SRAM.
proc free_leaf_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        lappend found $inst
        break
      }
    }
    set found [concat $found [free_leaf_buffers $output]]
  }
  return $found
}
set free_leaves [free_leaf_buffers $clock_net]
if {![llength $free_leaves]} {
  error "cts: found no free-running leaf buffer"
}
puts "cts: [llength $free_leaves] free-running leaf buffers"

# Hang each SRAM on the register tree
# Each SRAM gets a buffer of the same size as the nearest free-running leaf buffer, fed from that
# buffer's input net, so that its clock pin sees about the latency of the registers around it.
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
  set name "sram_clock_buffer_[llength $sram_buffers]"
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set net [odb::dbNet_create $block "sram_clock_[llength $sram_buffers]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set orientation [$inst getOrient]
  set offset [ord::microns_to_dbu [expr {$orientation eq "MY" ? 1.0 : -2.0}]]
  $buffer setLocation [expr {$pin_x + $offset}] $pin_y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer
  puts [format "cts: %s from %s (%s), %.1f um away" [$inst getName] [$nearest getName] \
    [[$nearest getMaster] getName] [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect
detailed_placement

# Time the tree
# The port budgets count from the registers' mean arrival once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Size each SRAM clock buffer to the registers' mean arrival at SS
# The SRAM clock pin is a large load (25 fF) at the end of a branch of its own, so a copy of the
# leaf buffer clocks it 20 to 25 ps after the registers. Each size is tried, and the one whose
# arrival midway between early and late lies nearest the mean is kept.
proc rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}
set mean_arrival [mean_clock_arrival clk func_ss]
set sram_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
foreach buffer $sram_buffers inst $srams {
  set sram_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
  set best ""
  set best_offset 1e30
  foreach size $sram_sizes {
    replace_cell [get_cells [$buffer getName]] $size
    set arrival [rise_arrival $sram_pin func_ss]
    set offset [expr {$arrival - $mean_arrival}]
    if {abs($offset) < abs($best_offset)} {
      set best $size
      set best_offset $offset
    }
  }
  replace_cell [get_cells [$buffer getName]] $best
  puts [format "cts: %s clocked by %s, %+.1f ps from the mean of %.1f ps" [$inst getName] $best $best_offset $mean_arrival]
}
detailed_placement
report_scenes "cts: before repair"
report_checks -path_delay max -group_path_count 5 -scenes func_ss -fields {slew cap fanout} -digits 1 \
  > $report_dir/5_cts_unrepaired_setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes func_ff -digits 1 > $report_dir/5_cts_unrepaired_hold.rpt

# Buffer the scan enable and repair slew and load
repair_design_all

# Repair setup at SS and hold at FF in both modes
# Hold is padded 10 ps past the 8 ps of uncertainty, because flat timing of the top reads hold
# inside the partition 4 to 6 ps worse than the partition alone, and routing moves it further.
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
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 5_cts
