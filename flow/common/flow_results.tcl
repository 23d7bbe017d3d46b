# Flow results of a stage

source flow/common/platform.tcl

# Open the stage with its slow-corner timing
# The top reads the partition's slow view ahead of the cells, as its own stages do.
set stage $::env(STAGE)

# Propagate the clocks once the tree is built
# The constraints set propagated clocks only under this flag, and stages from the tree on have one.
if {[scan $stage %d stage_number] == 1 && $stage_number >= 5} {
  set ::clock_tree_built 1
}
if {[info exists ::env(PARTITION_VIEWS)]} {
  source flow/top/views.tcl
  open_top_stage $stage
} else {
  open_stage $stage
}
set block [ord::get_db_block]

# Estimate the wires of the stage
# A routed stage is extracted. A placed one is routed globally first, because wires across the
# top run on single layers that the placement estimate averages away.
source $::env(LEVEL_FLOW)/config.tcl
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {$routed_nets > 0} {
  # Read the extraction back, because the timer sees it only through a SPEF.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file $results_dir/${stage}_results.spef
  write_spef $spef_file
  read_spef $spef_file

  # Read the constraints again on the extracted wires
  # The port budgets take their reference pin from the registers' mean clock arrival when the
  # constraints are read, and the extracted clock wires move that arrival.
  read_sdc $::env(FUNC_SDC)
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers 0.25
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Measure the slack
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Count cells whose supply pins hang open
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}

# Count macros outside the core or on top of each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal_macros 0
foreach macro $macros {
  set box [$macro getBBox]
  set outside [expr {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]}]
  set overlap 0
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      set overlap 1
    }
  }
  if {$outside || $overlap || ![$macro isFixed]} {
    incr illegal_macros
    puts "results: illegal macro [$macro getName]"
  }
}

# Count signal nets without wires once the stage is routed
set signal_nets 0
set unrouted_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted_nets
  }
}

# Write the results
# unrouted_nets reads -1 for a stage before routing, which the check takes as not judged yet.
set results [open $::env(RESULTS_FILE) w]
puts $results "stage $stage"
puts $results "routed [expr {$routed_nets > 0}]"
puts $results [format "setup_wns_ps %.1f" $setup_wns]
puts $results [format "setup_tns_ps %.1f" $setup_tns]
puts $results [format "hold_wns_ps %.1f" $hold_wns]
puts $results "open_supply_pins $open_supply"
puts $results "illegal_macros $illegal_macros"
puts $results "unrouted_nets [expr {$routed_nets > 0 ? $unrouted_nets : -1}]"
# Count the router's markers of a routed stage
# The router writes its report at detailed routing. Without it no count is written, and the
# check then fails on the missing figure.
set drc_report $results_dir/reports/6_2_route_drc.rpt
if {$routed_nets > 0 && [file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  puts $results "router_drc $markers"
}
close $results
puts "results: wrote $::env(RESULTS_FILE)"
