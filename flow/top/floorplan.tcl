# Top floorplan

source flow/common/platform.tcl
source flow/top/config.tcl
source flow/top/views.tcl
source flow/top/scan.tcl

read_platform_lefs
read_partition_lef
read_slow_corner
read_partition_slow_view
read_verilog $results_dir/1_synth.v
link_design $design
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Floorplan settings
# Partitions go on a grid of 0.432 um from the die's corner in x (sites and M5 tracks), so that
# their M5 pins land on the top's tracks, and on a grid of 2.16 um from the core's corner in y
# (rows).
set core_space 1.08
set site_width 0.054
set row_height 0.27
set x_grid 0.432
set y_grid 2.16
set channel_least 4.32
set row_halo 1.08
set band_utilization 0.40
set band_least 10.8
set growth 0.25

# Find the partitions by master, in the order of their index
# Copy p goes into column p from west to east, so stream p leaves under it and the tx buses
# read in order along the south edge.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_partition_([0-9]+)$} [$inst getName] -> index]} {
    lappend partitions [list $index $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
if {[llength $partitions] != 8} {
  error "floorplan: found [llength $partitions] partitions, not 8"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_w [microns [$partition_master getWidth]]
set partition_h [microns [$partition_master getHeight]]
puts [format "floorplan: partition %s %.3f x %.3f um" [$partition_master getName] $partition_w $partition_h]

# Split the cells between the bands
# The output stage is the set of registers that drive the tx ports, with the inverters behind
# their QN outputs, and everything else (the AXI slave, registers, sequencer and distribution)
# goes north. Each band grows by scan, spares, taps, buffers and the clock tree, taken together
# as 25%.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set south_cells {}
foreach bterm [$block getBTerms] {
  if {![string match tx_* [$bterm getName]]} {
    continue
  }
  set inst [driver_of [$bterm getNet]]
  while {$inst ne ""} {
    lappend south_cells [$inst getName]
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      break
    }
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
}
set north_area 0.0
set south_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$inst getName] in $south_cells} {
    set south_area [expr {$south_area + $area}]
  } else {
    set north_area [expr {$north_area + $area}]
  }
}

# Size the core
# Eight partitions stand in one row with a channel between neighbours and at both ends. The
# channel only keeps neighbouring copies' edge shapes apart and lets M5 pass between the bands,
# because the top routes over the partitions on M7 and their pins face north and south.
set pitch [expr {$x_grid * ceil(($partition_w + $channel_least) / $x_grid)}]
set channel [expr {$pitch - $partition_w}]
if {$channel > $channel_limit} {
  error "floorplan: channels of $channel um, above $channel_limit um"
}
set first_x [expr {$x_grid * ceil(($core_space + $channel_least) / $x_grid)}]
set edge [expr {$first_x - $core_space}]
set core_w [expr {2 * $edge + 7 * $pitch + $partition_w}]
set core_w [expr {$site_width * ceil($core_w / $site_width - 1e-6)}]

# Each band holds its cells at 40% over the full width, because the logic gathers in the middle
# and above each partition. It is at least 40 rows (10.8 um) tall, so that an M8 strap of each
# supply crosses it wherever it lies.
proc band_height {area width} {
  global band_utilization band_least growth y_grid
  set height [expr {$area * (1.0 + $growth) / ($width * $band_utilization)}]
  return [expr {$y_grid * ceil(max($height, $band_least) / $y_grid)}]
}
set north_h [band_height $north_area $core_w]
set south_h [band_height $south_area $core_w]
set row_y [expr {$south_h + $y_grid * ceil($row_halo / $y_grid)}]
set core_h [expr {$row_y + $partition_h + $row_halo + $north_h}]
set core_h [expr {$row_height * ceil($core_h / $row_height - 1e-6)}]
set die_w [expr {$core_w + 2 * $core_space}]
set die_h [expr {$core_h + 2 * $core_space}]
puts [format "floorplan: cells north %.1f um2, south %.1f um2 (%d cells)" \
  $north_area $south_area [llength $south_cells]]
puts [format "floorplan: channel %.3f um, edges %.3f um, bands north %.2f um and south %.2f um" \
  $channel $edge $north_h $south_h]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_w $core_h $die_w $die_h]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_space $core_space [expr {$core_space + $core_w}] [expr {$core_space + $core_h}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the partitions
# All stand unrotated, so that their north pins face the north band and their sample pins the
# south band.
set column 0
foreach inst $partitions {
  set x [expr {$first_x + $column * $pitch}]
  set y [expr {$core_space + $row_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-14s R0 at %8.3f %8.3f" [$inst getName] $x $y]
  incr column
}

# Check that every partition pin lies on a top track
set off_track 0
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "VERTICAL"} {
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      set tracks [$grid getGridX]
    } else {
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      set tracks [$grid getGridY]
    }
    set origin [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $origin}]
    if {($center - $origin) % $step != 0} {
      incr off_track
    }
  }
}
puts "floorplan: $off_track partition pins off the top's tracks"
if {$off_track > 0} {
  error "floorplan: partition pins miss the top's tracks"
}

# Cut the rows round the partitions and place the taps
# The channels keep their rows, 0.54 um clear of the partitions on either side, for the clock
# branches to the south band and the repeaters of the nets that cross the partition row. Each
# row piece there ends in a tap on both sides. A tap every 25 um keeps every cell inside the
# 30 um that the kit allows.
set channel_halo 0.54
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $channel_halo -halo_width_y $row_halo -row_min_width 2

# Keep the logic out of the channels
# Placement would spread the bands' logic into the channel rows beside the partitions' pins. A
# blockage over each channel holds them free until the clock stage, which removes it. It leaves
# the taps at the ends of the channel rows out, because legalization rejects a fixed cell under
# a blockage, and the placer takes a soft one for free room.
set tap_width [microns [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]]
set row_low [expr {$core_space + $row_y - $row_halo}]
set row_high [expr {$core_space + $row_y + $partition_h + $row_halo}]
set channel_edges [list $core_space]
foreach inst $partitions {
  lappend channel_edges [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]
}
lappend channel_edges [expr {$core_space + $core_w}]
foreach {west east} $channel_edges {
  set west [expr {$west + ($west == $core_space ? 0 : $channel_halo) + $tap_width}]
  set east [expr {$east - ($east == $core_space + $core_w ? 0 : $channel_halo) - $tap_width}]
  odb::dbBlockage_create $block [ord::microns_to_dbu $west] [ord::microns_to_dbu $row_low] \
    [ord::microns_to_dbu $east] [ord::microns_to_dbu $row_high]
}
puts "floorplan: [expr {[llength $channel_edges] / 2}] channels held free of logic"

# Place each stream's pins under its own partition
# tx bit k of stream p leaves straight below the matching smp pin of u_partition_p, on the same
# layer and track, so the output register sits on a vertical line between them.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc pin_layer {iterm} {
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  return [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
}
set stream_ports {
  smp_data tx_data 16
  smp_tag tx_tag 4
  smp_frame tx_frame 1
  smp_valid tx_valid 1
}
set column 0
foreach inst $partitions {
  foreach {partition_port top_port width} $stream_ports {
    for {set bit 0} {$bit < $width} {incr bit} {
      set name [expr {$width == 1 ? $partition_port : "$partition_port\[$bit\]"}]
      set iterm [$inst findITerm $name]
      lassign [pin_center $iterm] x y
      set top_name "$top_port\[[expr {$width * $column + $bit}]\]"
      place_pin -pin_name $top_name -layer [pin_layer $iterm] -location [list $x 0] -force_to_die_boundary
    }
  }
  incr column
}

# Place each partition's scan pins above its own
# The partition chains pass straight through, so top chain 10p+i meets u_partition_p at the
# x of its scan_in[i] and scan_out[i].
set column 0
foreach inst $partitions {
  for {set chain 0} {$chain < 10} {incr chain} {
    foreach direction {scan_in scan_out} {
      set iterm [$inst findITerm "$direction\[$chain\]"]
      lassign [pin_center $iterm] x y
      set top_name "$direction\[[expr {10 * $column + $chain}]\]"
      place_pin -pin_name $top_name -layer [pin_layer $iterm] -location [list $x $die_h] -force_to_die_boundary
    }
  }
  incr column
}

# Place the host, trigger, clock, reset and own scan pins in the middle of the north edge
# The AXI slave, registers and sequencer sit in the middle of the north band, where the
# distribution to both halves of the row starts, and take about 120 um of it. The window spans
# twice that. It was widened while gcell edges at the middle of the north edge ran over capacity
# among the input buffers and the hold buffers that the inputs need behind a clock tree of over
# 600 ps. The pin placer still keeps each group together, so the host write pins stand 0.2 um
# apart. With this window and a placement density of 0.50, the final global route has no edge
# over capacity. The groups follow west to east. The resets stand between the two host groups,
# above the slave, because the slave's ready flags read rst_n within one cycle of clk.
set middle_groups {
  {s_axi_awvalid s_axi_awready s_axi_awaddr[*] s_axi_w* s_axi_b*}
  {s_axi_aresetn rst_n}
  {s_axi_arvalid s_axi_arready s_axi_araddr[*] s_axi_r*}
  {trig_strobe trig_set[*]}
  {scan_en scan_in[80] scan_out[80] scan_in[81] scan_out[81] scan_in[82] scan_out[82]}
}
set middle_span 240.0
set counts [lmap group $middle_groups {llength [get_ports $group]}]
set total [tcl::mathop::+ {*}$counts]
set start [expr {$die_w / 2 - $middle_span / 2}]
foreach group $middle_groups count $counts {
  set end [expr {$start + $middle_span * $count / $total}]
  set names [lmap port [get_ports $group] {get_name $port}]
  set_io_pin_constraint -pin_names $names -region [format "top:%.3f-%.3f" $start $end]
  set_io_pin_constraint -pin_names $names -group -order
  set start $end
}

# Place the clock pins above the middle of the clock trunk
# The trunk's first node stands midway between the clock pins of the outer partitions, and the
# pins right above it spare the trunk a buffer and its wire.
set trunk_x [expr {([lindex [pin_center [[lindex $partitions 0] findITerm clk]] 0] \
                    + [lindex [pin_center [[lindex $partitions end] findITerm clk]] 0]) / 2}]
place_pin -pin_name clk -layer M5 -location [list $trunk_x $die_h] -force_to_die_boundary
place_pin -pin_name s_axi_aclk -layer M5 -location [list [expr {$trunk_x + 2.0}] $die_h] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# Swap the flops for scan flops
# The swap makes each flop anew, so it comes before the flops join their regions.
swap_scan_flops

# Keep each partition's port registers beside it
# The partition's budgets give the top about 330 ps from its registers to a partition input and
# 300 ps from a partition output, so the distribution's last stage and the first return stage
# of copy p stay in the lowest 12 rows of the north band above it, and the output stage of
# stream p in the south band below it. The registers are found from the partition's pins
# through buffers, inverters and the AND gates of synchronous resets, and those gates join the
# registers, because a reset gate left free was placed in the north band, so that the path from
# a sample pin to its output register crossed the partition row twice. The rest of the north
# band stays open to the AXI slave and registers, which other cells may not enter a region.
proc port_registers {iterm} {
  set found {}
  set pending [list [list [$iterm getNet] [$iterm isInputSignal]]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net towards_driver
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq [$iterm getInst]} {
        continue
      }
      if {$towards_driver != [$other isOutputSignal]} {
        continue
      }
      set inst [$other getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend found $inst
      } elseif {[regexp {^(INV|BUF)} $master] || (!$towards_driver && [string match AND2* $master])} {
        lappend found $inst
        set through [expr {$towards_driver ? [$inst findITerm A] : [$inst findITerm Y]}]
        lappend pending [list [$through getNet] $towards_driver]
      }
    }
  }
  return $found
}
set port_rows 12
set north_low [expr {$core_space + $row_y + $partition_h + $row_halo}]
set north_high [expr {$north_low + $port_rows * $row_height}]
set south_high [expr {$core_space + $south_h}]
set column 0
foreach inst $partitions {
  set x [expr {$first_x + $column * $pitch}]
  set half [expr {[[$inst getBBox] yMin] + [$partition_master getHeight] / 2}]
  foreach side {north south} {
    set members($side) {}
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set side [expr {[[$iterm getBBox] yMin] > $half ? "north" : "south"}]
    lappend members($side) {*}[port_registers $iterm]
  }
  foreach side {north south} {
    set members($side) [lsort -unique $members($side)]
    if {![llength $members($side)]} {
      continue
    }
    set y_low [expr {$side eq "north" ? $north_low : $core_space}]
    set y_high [expr {$side eq "north" ? $north_high : $south_high}]
    set name "[$inst getName]_$side"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x] [ord::microns_to_dbu $y_low] \
      [ord::microns_to_dbu [expr {$x + $partition_w}]] [ord::microns_to_dbu $y_high]
    set group [odb::dbGroup_create $region $name]
    foreach member $members($side) {
      $group addInst $member
    }
    puts "floorplan: [llength $members($side)] port registers of [$inst getName] held $side of it"
  }
  incr column
}

# Keep the return merge beside the host side
# The merged read data and done flag are registered once for the whole row, next to the registers
# that answer the host in the middle of the north band. Left free, one placement put
# load_rdata[26] 230 um west of the other bits, which stretched its path from the far partition to
# 560 um of buffered wire. The region takes the four rows above the port registers.
if {[info exists ::env(MERGE_REGION)] && $::env(MERGE_REGION)} {
  set merge_half_width 40.0
  set merge_rows 4
  set merge_members {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_distribution\.(load_rdata|load_done)} [$inst getName]]} {
      lappend merge_members $inst
    }
  }
  if {[llength $merge_members] != 33} {
    error "floorplan: found [llength $merge_members] return merge registers, not 33"
  }
  set region [odb::dbRegion_create $block return_merge]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu [expr {$trunk_x - $merge_half_width}]] \
    [ord::microns_to_dbu $north_high] [ord::microns_to_dbu [expr {$trunk_x + $merge_half_width}]] \
    [ord::microns_to_dbu [expr {$north_high + $merge_rows * $row_height}]]
  set group [odb::dbGroup_create $region return_merge]
  foreach member $merge_members {
    $group addInst $member
  }
  puts "floorplan: [llength $merge_members] return merge registers held within $merge_half_width um of the clock trunk"
}

# Report the areas
set free 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [expr {$free + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set partition_area [expr {8 * $partition_w * $partition_h}]
puts [format "floorplan: core %.1f um2, partitions %.1f um2, rows %.1f um2, cells %.1f um2 (%.1f%% of the rows)" \
  [expr {$core_w * $core_h}] $partition_area $free [expr {$north_area + $south_area}] \
  [expr {100.0 * ($north_area + $south_area) / $free}]]

save_stage 2_floorplan
