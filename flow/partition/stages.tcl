# Partition timing by pipeline stage

source flow/common/platform.tcl
source flow/partition/config.tcl
source flow/partition/scenes.tcl

# Open the stage
# Behind the clock tree the port budgets count from the registers' mean arrival, so the
# constraints are read again. Wires are estimated from the placement at every stage.
open_stage_scenes $::env(STAGE)
if {[scan $::env(STAGE) %d stage_number] == 1 && $stage_number >= 5} {
  set ::clock_tree_built 1
  read_modes
}
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set report_file $::env(REPORT_FILE)

# Register stages of the first sample
# Each end goes to the first group whose pattern matches its name, E being the edge at which the
# partition input registers capture the fire command. The units name their pipeline registers
# _sN (interpolator) and _pN (predistorter), so the number in the name is the stage.
set stage_groups {
  {"E input registers"            {^(fire_start_q|fire_set_q|fire_last_q|ctrl_enable_q|load_valid_q|rst_n_q)\M}}
  {"E+1 lane control"             {^u_lane_control\.(active|slot|round|set|last|last_round)[\[$]}}
  {"E+1 coefficient SRAM"         {^u_coefficient_memory\.g_bank.*u_macro/}}
  {"E+1..E+23 valid and slot line" {^u_lane_control\.(valid_delay|slot_delay)}}
  {"clock gate enable"            {^u_clock_gate\.}}
  {"E+2 bank select"              {^(u_coefficient_memory\.lane_word|u_address_generator\.(round_s2|first_s2))}}
  {"E+3 sample address"           {^(u_address_generator\.(sample_word|lane_s3|in_range_s3)|u_sample_memory\.lane_reads)}}
  {"E+4 sample SRAM"              {^u_sample_memory\.g_sram.*u_macro/}}
  {"E+5 lane select"              {^(u_sample_memory\.sample[\[$]|u_address_generator\.(sample_lane|sample_in_range))}}
  {"E+3..E+5 kernel sideband"     {^u_address_generator\.}}
  {"E+6 interpolator s1"          {^u_farrow\.[a-z0-9_]+_s1[\[$]}}
  {"E+7 interpolator s2"          {^u_farrow\.[a-z0-9_]+_s2[\[$]}}
  {"E+8 interpolator s3"          {^u_farrow\.[a-z0-9_]+_s3[\[$]}}
  {"E+9 interpolator s4"          {^u_farrow\.[a-z0-9_]+_s4[\[$]}}
  {"E+10 interpolator s5"         {^u_farrow\.[a-z0-9_]+_s5[\[$]}}
  {"E+11 interpolator s6"         {^u_farrow\.[a-z0-9_]+_s6[\[$]}}
  {"E+12 interpolator s7"         {^u_farrow\.[a-z0-9_]+_s7[\[$]}}
  {"E+13 interpolator s8"         {^u_farrow\.[a-z0-9_]+_s8[\[$]}}
  {"E+14 interpolator s9"         {^u_farrow\.([a-z0-9_]+_s9|sample_out)[\[$]}}
  {"interpolator sideband"        {^u_farrow\.}}
  {"E+15 predistorter p1"         {^u_predistorter\.[a-z0-9_]+_p1[\[$]}}
  {"E+16 predistorter p2"         {^u_predistorter\.[a-z0-9_]+_p2[\[$]}}
  {"E+17 predistorter p3"         {^u_predistorter\.[a-z0-9_]+_p3[\[$]}}
  {"E+18 predistorter p4"         {^u_predistorter\.[a-z0-9_]+_p4[\[$]}}
  {"E+19 predistorter p5"         {^u_predistorter\.(g_product.*\.)?[a-z0-9_]+_p5[\[$]}}
  {"E+20 predistorter p6"         {^u_predistorter\.[a-z0-9_]+_p6[\[$]}}
  {"E+21 predistorter p7"         {^u_predistorter\.[a-z0-9_]+_p7[\[$]}}
  {"E+22 predistorter p8"         {^u_predistorter\.[a-z0-9_]+_p8[\[$]}}
  {"E+23 predistorter p9"         {^u_predistorter\.([a-z0-9_]+_p9|sample_out)[\[$]}}
  {"predistorter sideband"        {^u_predistorter\.}}
  {"E+24 partition output"        {^u_lane_output\.}}
  {"host path"                    {^(load_|u_coefficient_memory\.|u_sample_memory\.)}}
  {"spares"                       {^spare_}}
}

proc stage_of {end} {
  if {[string first / $end] < 0} {
    return "outputs to the top"
  }
  foreach group $::stage_groups {
    lassign $group label pattern
    if {[regexp $pattern $end]} {
      return $label
    }
  }
  return "other"
}

# Find the worst end of each group in one scene
# Paths from the input ports are also gathered as a group of their own.
proc stage_slacks {scene} {
  set worst {}
  foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
                  -sort_by_slack] {
    set end [get_full_name [$path endpoint]]
    set start [get_full_name [$path startpoint]]
    set slack [sta::time_sta_ui [$path slack]]
    set groups [list [stage_of $end]]
    if {[string first / $start] < 0} {
      lappend groups "inputs from the top"
    }
    foreach group $groups {
      if {![dict exists $worst $group]} {
        dict set worst $group [list $slack 0 $start $end]
      }
      if {$slack < 0} {
        dict set worst $group [lreplace [dict get $worst $group] 1 1 [expr {[lindex [dict get $worst $group] 1] + 1}]]
      }
    }
  }
  return $worst
}

set func [stage_slacks func_ss]
set shift [stage_slacks shift_ss]
set labels [concat [lmap group $stage_groups {lindex $group 0}] {"other" "inputs from the top" "outputs to the top"}]

# Count the cells, their area and the SLVT share
set block [ord::get_db_block]
array set flavours {R 0 L 0 SL 0}
set cells 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    incr flavours($flavour)
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}
set die [$block getDieArea]

# Write the report
set report [open $report_file w]
puts $report "# Setup slack at SS by register stage, $::env(STAGE), written by flow/partition/stages.tcl"
puts $report [format "# period %.0f ps" [sta::time_sta_ui [[lindex [all_clocks] 0] period]]]
puts $report [format "%-32s %10s %6s %10s %6s  %s" stage func_ps fail shift_ps fail "worst func path"]
foreach label $labels {
  if {![dict exists $func $label] && ![dict exists $shift $label]} {
    continue
  }
  set line [format "%-32s" $label]
  foreach mode [list $func $shift] {
    if {[dict exists $mode $label]} {
      lassign [dict get $mode $label] slack failing
      append line [format " %10.1f %6d" $slack $failing]
    } else {
      append line [format " %10s %6s" - -]
    }
  }
  if {[dict exists $func $label]} {
    lassign [dict get $func $label] slack failing start end
    append line "  $start -> $end"
  }
  puts $report $line
  puts "stages: $line"
}
set summary [format "cells %d, area %.1f um2, rows %.1f um2, utilization %.1f%%, die %.3f x %.3f um, RVT %d LVT %d SLVT %d, SLVT %.1f%%" \
  $cells $cell_area $row_area [expr {100.0 * $cell_area / $row_area}] \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  $flavours(R) $flavours(L) $flavours(SL) [expr {100.0 * $flavours(SL) / $cells}]]
puts $report "# $summary"
puts "stages: $summary"
puts $report [format "# func_ss setup WNS %.1f ps, TNS %.1f ps; shift_ss setup WNS %.1f ps" \
  [sta::worst_slack -max -scene func_ss] [sta::total_negative_slack -max -scene func_ss] \
  [sta::worst_slack -max -scene shift_ss]]
close $report

# Append the ten worst paths, cell by cell
report_checks -path_delay max -scenes func_ss -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report_file
puts "stages: wrote $report_file"
