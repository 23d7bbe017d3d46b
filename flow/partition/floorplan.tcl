# Partition floorplan

source flow/common/platform.tcl
source flow/partition/config.tcl
source flow/partition/scan.tcl

read_platform_lefs
read_slow_corner
read_verilog $results_dir/1_synth.v
link_design $design
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Floorplan settings
set utilization $target_utilization
set aspect $target_aspect
set halo $macro_halo
set core_space 1.08
set site_width 0.054
set row_height 0.27
set tap_share 0.01
set spare_share 0.025
set repair_share 0.05
set arrangement $::env(MACRO_ARRANGEMENT)

# Find the SRAMs by master
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set samples [macros_of $sample_sram]
set coefficients [macros_of $coefficient_sram]
if {[llength $samples] != 8 || [llength $coefficients] != 2} {
  error "floorplan: found [llength $samples] sample and [llength $coefficients] coefficient SRAMs, not 8 and 2"
}
set sample_master [$db findMaster $sample_sram]
set coefficient_master [$db findMaster $coefficient_sram]
set sample_w [expr {[$sample_master getWidth] / double($dbu)}]
set sample_h [expr {[$sample_master getHeight] / double($dbu)}]
set coefficient_w [expr {[$coefficient_master getWidth] / double($dbu)}]
set coefficient_h [expr {[$coefficient_master getHeight] / double($dbu)}]

# Sum the standard cells and what placement adds to them
# Each flop grows to its SDFH twin. The spare clusters that cover every window of logic come to
# about 2.5%, timing-driven placement and repair add about 5%, and taps take about 1% of the
# free rows (a tap every 25 um and two end caps in each row piece).
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size flavour]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}
set macro_area [expr {8 * ($sample_w + 2 * $halo) * ($sample_h + 2 * $halo) \
                      + 2 * ($coefficient_w + 2 * $halo) * ($coefficient_h + 2 * $halo)}]
set placed_area [expr {($cell_area + $scan_growth) * (1.0 + $spare_share) * (1.0 + $repair_share)}]
set free_area [expr {$placed_area / ($utilization - $tap_share)}]
set core_area [expr {$free_area + $macro_area}]

# Size the core
# Both arrangements get the same outline, so that they compare at equal area. The core is at
# least as tall as a column of three sample SRAMs with their halos.
set core_w [expr {sqrt($core_area / $aspect)}]
set core_h [expr {$core_w * $aspect}]
set column_h [expr {3 * ($sample_h + 2 * $halo)}]
if {$core_h < $column_h} {
  set core_h $column_h
  set core_w [expr {$core_area / $core_h}]
}

# Keep a given outline
# A revision that must fit an earlier outline gives its die in DIE_SIZE (width and height in um),
# and the utilization rises inside it.
if {[info exists ::env(DIE_SIZE)]} {
  lassign $::env(DIE_SIZE) fixed_w fixed_h
  set core_w [expr {$fixed_w - 2 * $core_space - 1e-6}]
  set core_h [expr {$fixed_h - 2 * $core_space - 1e-6}]
  puts [format "floorplan: die held at %.3f x %.3f um, core of %.1f um2 for %.1f um2 at the target utilization" \
    $fixed_w $fixed_h [expr {$core_w * $core_h}] $core_area]
}
set sites [expr {int(ceil($core_w / $site_width))}]
set rows [expr {int(ceil($core_h / $row_height))}]
set core_w [expr {$sites * $site_width}]
set core_h [expr {$rows * $row_height}]
set die_w [expr {$core_w + 2 * $core_space}]
set die_h [expr {$core_h + 2 * $core_space}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros with halos %.1f um2" \
  $cell_area $scan_growth $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%d sites, %d rows), aspect 1:%.2f, die %.3f x %.3f um" \
  $core_w $core_h $sites $rows [expr {$core_h / $core_w}] $die_w $die_h]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_space $core_space [expr {$core_space + $core_w}] [expr {$core_space + $core_h}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place a macro at a core position
# x goes to the site grid, and y to the M4 track grid (0.048 um from the die origin), so that every
# pin on the left edge lands on an M4 track.
proc place_at {name x y orientation} {
  global core_space
  set x [expr {$core_space + 0.054 * round($x / 0.054)}]
  set y [expr {0.048 * round(($core_space + $y) / 0.048)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts [format "floorplan: %-50s %5s at %8.3f %8.3f" $name $orientation $x $y]
}

# Place the SRAMs by the data flow
# The coefficient word is read first, so both coefficient banks sit at the north beside the
# load and fire ports. Sample SRAMs follow with their pin edges (left edge, M4) facing a channel
# of logic, west for R0 and east for MY. The interpolator and predistorter take the south,
# beside the sample ports.
set pitch_w [expr {$sample_w + 2 * $halo}]
set pitch_h [expr {$sample_h + 2 * $halo}]
set top [expr {$core_h - $halo}]
switch $arrangement {
  columns {
    # Columns of three along the west and east edges, pins facing the centre. The coefficient
    # banks stand one above the other in the middle of the north, each facing one side, and
    # the last two sample SRAMs stand back to back under them, so the south centre stays whole.
    for {set k 0} {$k < 3} {incr k} {
      set y [expr {$top - $sample_h - $k * $pitch_h}]
      place_at [lindex $samples $k] $halo $y MY
      place_at [lindex $samples [expr {$k + 3}]] [expr {$core_w - $halo - $sample_w}] $y R0
    }
    set x [expr {($core_w - $coefficient_w) / 2}]
    place_at [lindex $coefficients 0] $x [expr {$top - $coefficient_h}] R0
    place_at [lindex $coefficients 1] $x [expr {$top - 2 * $coefficient_h - 2 * $halo}] MY
    set y [expr {$top - 2 * $coefficient_h - 4 * $halo - $sample_h}]
    place_at [lindex $samples 6] [expr {$core_w / 2 - $halo - $sample_w}] $y R0
    place_at [lindex $samples 7] [expr {$core_w / 2 + $halo}] $y MY
  }
  rows {
    # Two rows of four under the coefficient banks, which sit in the north corners facing each
    # other. In each row two pairs face each other across a channel, and the south band is left
    # to the arithmetic.
    place_at [lindex $coefficients 0] $halo [expr {$top - $coefficient_h}] MY
    place_at [lindex $coefficients 1] [expr {$core_w - $halo - $coefficient_w}] [expr {$top - $coefficient_h}] R0
    set channel [expr {($core_w - 4 * $pitch_w) / 2}]
    set columns [list $halo [expr {$pitch_w + $channel + $halo}] \
                      [expr {2 * $pitch_w + $channel + $halo}] [expr {$core_w - $halo - $sample_w}]]
    set orientations {MY R0 MY R0}
    for {set row 0} {$row < 2} {incr row} {
      set y [expr {$top - $coefficient_h - 2 * $halo - $sample_h - $row * $pitch_h}]
      for {set k 0} {$k < 4} {incr k} {
        place_at [lindex $samples [expr {4 * $row + $k}]] [lindex $columns $k] $y [lindex $orientations $k]
      }
    }
  }
  default {
    error "floorplan: MACRO_ARRANGEMENT must be columns or rows, not $arrangement"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Cut the rows round the macros and place the taps
# The rows stop 2 um from each macro, which is its halo. A tap every 25 um keeps every cell
# well inside the 30 um that the kit allows.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Place the pins by interface
# Everything but the sample stream enters from the north, where the top's distribution runs.
# The north groups share the edge in proportion to their pin counts, west to east.
set north_groups {
  {scan_en scan_in[*] scan_out[*]}
  {load_valid load_write load_addr[*] load_wstrb[*] load_wdata[*]}
  {clk rst_n}
  {load_done load_rdata[*]}
  {fire_start fire_set[*] fire_last[*]}
  {ctrl_enable[*]}
}
set counts {}
foreach group $north_groups {
  lappend counts [llength [get_ports $group]]
}
set edge_start [expr {0.05 * $die_w}]
set edge_span [expr {0.90 * $die_w}]
set total [tcl::mathop::+ {*}$counts]
set start $edge_start
foreach group $north_groups count $counts {
  set end [expr {$start + $edge_span * $count / $total}]
  set names [lmap port [get_ports $group] {get_name $port}]
  set_io_pin_constraint -pin_names $names -region [format "top:%.3f-%.3f" $start $end]
  set_io_pin_constraint -pin_names $names -group -order
  set start $end
}
set south_names [lmap port [get_ports {smp_data[*] smp_tag[*] smp_frame smp_valid}] {get_name $port}]
set_io_pin_constraint -pin_names $south_names \
  -region [format "bottom:%.3f-%.3f" [expr {0.3 * $die_w}] [expr {0.7 * $die_w}]]
set_io_pin_constraint -pin_names $south_names -group -order
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# Swap the flops for scan flops
swap_scan_flops

# Report the areas
set free 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [expr {$free + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}
puts [format "floorplan: core %.1f um2, macros with halos %.1f um2, free %.1f um2, rows %.1f um2" \
  [expr {$core_w * $core_h}] $macro_area [expr {$core_w * $core_h - $macro_area}] $free]

save_stage 2_floorplan
