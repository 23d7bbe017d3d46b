# Partition placement

source flow/common/platform.tcl
source flow/partition/config.tcl
source flow/partition/scan.tcl

open_stage 3_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# Placement settings
# The free rows hold cells at 62%, and the placer may pack to 70% where the arithmetic is dense.
set density 0.70
set mouth_margin 4.0

# Keep the logic out of the channel mouths
# The gap between the two rows of sample SRAMs has no rows, and the select logic's wires run
# through it from one channel to the other on M2 and M4. They turn into the channels where the
# gap crosses them, and the vertical tracks there are full, so logic placed in these mouths
# pushed the global route over capacity. A blockage over the mouth rows, 4 um beyond the gap
# either way, holds the logic and the spare clusters out of them until legalization. It must be
# hard, because the placer takes a soft one for free room, and it leaves the end taps out,
# because legalization rejects a fixed cell under a blockage.
set block [ord::get_db_block]
set mouths {}
if {$::env(MACRO_ARRANGEMENT) eq "rows"} {
  set sample_rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sample_sram} {
      dict set sample_rows [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }
  }
  if {[dict size $sample_rows] != 2} {
    error "place: found [dict size $sample_rows] rows of sample SRAMs, not 2"
  }
  lassign [lsort -integer [dict keys $sample_rows]] lower upper
  set gap_low [dict get $sample_rows $lower]
  set gap_high $upper
  set gap_middle [expr {($gap_low + $gap_high) / 2}]
  set margin [ord::microns_to_dbu $mouth_margin]
  set tap_width [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $gap_middle && $gap_middle < [$box yMax]} {
      lappend mouths [odb::dbBlockage_create $block [expr {[$box xMin] + $tap_width}] [expr {$gap_low - $margin}] \
        [expr {[$box xMax] - $tap_width}] [expr {$gap_high + $margin}]]
    }
  }
  puts "place: [llength $mouths] channel mouths held free of logic"
}

# Place the cells for timing and wire length
global_placement -timing_driven -density $density

# Insert the spares and stitch the chains by location
source flow/partition/spares.tcl
stitch_scan_chains

# Buffer the ports
# Every port that switches gets its own buffer, which the sign-off check asks for. The scan
# outputs switch only once the chains are stitched, so this comes after the stitching.
buffer_ports

# Repair slew, load and fan-out
# scan_en, the reset register and the kernel pipeline drive thousands of pins, and get their
# buffer trees here. The functional constraints hold scan_en constant, which hides its slew, so
# the case analysis is lifted for this repair and set again after it.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
improve_placement

# Open the mouths to repair cells and small spares
foreach mouth $mouths {
  odb::dbBlockage_destroy $mouth
}

# Hold the legal spares in place
spare_hold

# Report the worst ends by unit
# An end belongs to the unit whose instance holds it, so a path that crosses units is reported
# where it is captured, with its start named beside it.
proc report_units {file} {
  array set worst {}
  array set failing {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [$path endpoint]]
    set unit [lindex [split $end ./] 0]
    if {![string match u_* $unit]} {
      set unit [expr {[string first / $end] < 0 ? "ports" : "partition"}]
    }
    set slack [sta::time_sta_ui [$path slack]]
    if {![info exists worst($unit)]} {
      set worst($unit) [list $slack [get_full_name [$path startpoint]] $end]
      set failing($unit) 0
    }
    if {$slack < 0} {
      incr failing($unit)
    }
  }
  set report [open $file w]
  foreach unit [lsort [array names worst]] {
    lassign $worst($unit) slack from to
    set line [format "%-22s worst %7.1f ps  failing ends %5d  %s -> %s" $unit $slack $failing($unit) $from $to]
    puts $report $line
    puts "place: $line"
  }
  close $report
}

# Report what the RTL leaves to timing repair
set report_dir $results_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
puts [format "place: before setup repair WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_units $report_dir/4_place_units_unrepaired.rpt

# Repair setup on the legal placement
# The late paths left here are mostly wire, where FAx1 outputs (the kit's weakest drive) cross
# from the arithmetic band into the channels. Sizing and buffering them needs the final places.
repair_timing -setup
detailed_placement

# Cover the strips and row ends with small spare gates
# They take free sites only, so the legal placement stays as it is.
spare_fill all
spare_verify
spare_report $spare_share
check_placement -verbose

# Report the placed timing at SS
# The clock is ideal before the tree, so the report holds uncertainty, derates and macro
# derates but no skew.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_place_electrical.rpt
report_design_area
puts [format "place: setup WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_units $report_dir/4_place_units.rpt

# Join the supply pins of every cell added here
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Count the threshold flavours
# The specification allows SLVT on at most 25% of the cells, and repair swaps flavours freely.
array set flavours {R 0 L 0 SL 0}
set logic_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    incr flavours($flavour)
    incr logic_cells
  }
}
set slvt_pct [expr {100.0 * $flavours(SL) / $logic_cells}]
puts [format "place: cells RVT %d LVT %d SLVT %d, SLVT %.1f%%" $flavours(R) $flavours(L) $flavours(SL) $slvt_pct]
if {$slvt_pct > 25.0} {
  error "place: SLVT is [format %.1f $slvt_pct]% of the cells, above 25%"
}

save_stage 4_place
