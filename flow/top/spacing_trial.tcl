# Crosstalk trial: chosen nets of a finished top routed again at wider spacing
# A trial, not a stage of the flow. It reads 7_final of RESULTS_DIR, which must be a copy of the
# level's folder, gives the chosen nets a non-default rule of SPACING_FACTOR times each layer's
# spacing on M4 to M7, destroys their wires, routes them again and writes 7_final (database, DEF,
# netlist) back into the copy, so that the coupling bound and the crosstalk estimate can time it.
# SPACING_NETS chooses the nets:
#   long    signal nets of the top whose pins span at least SPACING_MIN_UM (default 60 um)
#   clock   the top's clock nets
#   both    both sets
source flow/common/platform.tcl
source flow/top/config.tcl
source flow/top/views.tcl
source flow/top/scenes.tcl

set chosen $::env(SPACING_NETS)
if {$chosen ni {long clock both}} {
  error "spacing trial: SPACING_NETS is '$chosen', not long, clock or both"
}
set factor [expr {[info exists ::env(SPACING_FACTOR)] ? $::env(SPACING_FACTOR) : 2}]
set min_span [expr {[info exists ::env(SPACING_MIN_UM)] ? $::env(SPACING_MIN_UM) : 60.0}]

open_top_scenes 7_final
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $results_dir/reports
file mkdir $report_dir

# Span of a net's pins, the larger of its width and height
proc pin_span {net dbu} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {max($dx, $dy) / double($dbu)}]
}

# Choose the nets
set nets {}
set clock_count 0
set long_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set is_clock [expr {[$net getSigType] eq "CLOCK"}]
  if {$is_clock && $chosen in {clock both}} {
    lappend nets $net
    incr clock_count
  } elseif {!$is_clock && $chosen in {long both} && [pin_span $net $dbu] >= $min_span} {
    lappend nets $net
    incr long_count
  }
}
if {![llength $nets]} {
  error "spacing trial: no net chosen"
}
puts "spacing trial: $clock_count clock nets and $long_count signal nets of at least $min_span um at $factor times the spacing"

# Give them the rule and route them again
create_ndr -name trial_spacing -spacing [list M4:M7 *$factor]
global_route -start_incremental
foreach net $nets {
  assign_ndr -ndr trial_spacing -net [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/spacing_trial_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $report_dir/spacing_trial_drc.rpt -verbose 0
global_connect
set unrouted 0
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "spacing trial: $unrouted chosen nets without wires after routing"

# Write the final views again
save_stage 7_final
write_def $results_dir/7_final.def
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/7_final.spef
read_spef $results_dir/7_final.spef
report_scenes "spacing trial"
