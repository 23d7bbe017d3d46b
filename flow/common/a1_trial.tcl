# Trial of a revision A1 change on a routed A0 database
# The A0 hook is found by name, the nearest spare cells that the change needs are taken, their
# tied inputs are joined to the hook's nets, the touched nets are routed again in place, and
# the result is timed on extracted wires. The trial is written to a database of its own and never
# replaces the A0 layout. Every cell keeps its place: only connections and wires change.
#
# Settings from the environment:
#   CHANGE       rounding (the partition, DR-1) or busy_gate (the top, DR-6)
#   STAGE        the routed stage to start from
#   REPORT_FILE  the trial's figures

source flow/common/platform.tcl
source flow/common/scenes.tcl

set change $::env(CHANGE)
set report_lines {}
proc note {line} {
  global report_lines
  lappend report_lines $line
  puts "a1 trial: $line"
}

if {$change eq "rounding"} {
  source flow/partition/config.tcl
  source flow/partition/scenes.tcl
  open_stage_scenes $::env(STAGE)
} elseif {$change eq "busy_gate"} {
  source flow/top/config.tcl
  source flow/top/views.tcl
  source flow/top/scenes.tcl
  open_top_scenes $::env(STAGE)
} else {
  error "a1 trial: unknown change $change"
}
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note every cell's master and place, to show afterwards that none moved or changed
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the nearest unused spare of a master kind, such as tiehix1, in clusters that still have one
proc nearest_spare {kind x y used} {
  set best ""
  set best_distance 1e30
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\[0-9\]+_${kind}_\[0-9\]+$" $name] || [lsearch -exact $used $name] >= 0} {
      continue
    }
    lassign [center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "a1 trial: no spare $kind left"
  }
  return $best
}

proc microns {dbu_value} {
  return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Free a spare gate's inputs from the cluster's tie
# The spare and its tie net carry dont_touch, which is lifted for the edit.
proc free_inputs {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      $net setDoNotTouch 0
      $iterm disconnect
    }
  }
}

# Paths that the change touches are timed through these pins
set through_pins {}
set touched_nets {}
set used_spares {}

if {$change eq "rounding"} {
  # DR-1: the rounding input moves from the kept tie-low cell to a spare tie-high
  set tie [$block findInst {u_predistorter.u_round_tie.u_tie_low}]
  if {$tie eq "NULL"} {
    error "a1 trial: the rounding tie u_predistorter.u_round_tie.u_tie_low is missing"
  }
  set round_net [[$tie findITerm L] getNet]
  set loads [lsearch -all -inline -not [lmap iterm [$round_net getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
  note "hook u_predistorter.u_round_tie.u_tie_low found, net [$round_net getName] with [llength $loads] loads"
  lassign [center $tie] x y
  set high [nearest_spare tiehix1 $x $y {}]
  lassign [center $high] hx hy
  note [format "nearest spare tie-high %s at %.2f um" [$high getName] [microns [expr {abs($hx - $x) + abs($hy - $y)}]]]
  lappend used_spares [$high getName]
  set high_net [odb::dbNet_create $block a1_round_high]
  $high setDoNotTouch 0
  [$high findITerm H] connect $high_net
  $round_net setDoNotTouch 0
  # The tie is a constant, so the rounding stage is timed through the outputs of its loads.
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $high_net
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} {
        lappend through_pins [get_pins [[$iterm getInst] getName]/[[$output getMTerm] getName]]
      }
    }
  }
  lappend touched_nets $round_net $high_net
} else {
  # DR-6: accept = trig_q && !busy from an inverter and a NAND2 of the cluster at the register.
  # Both registers have only QN, so the readers of trig_q's QN net read !accept, which becomes
  # NAND2(!QN(trig_q), QN(busy)). The scan chain's SI pin stays on QN.
  proc find_register {pattern} {
    set names [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
    if {[llength $names] != 1} {
      error "a1 trial: found [llength $names] registers $pattern, not one"
    }
    return [[ord::get_db_block] findInst [lindex $names 0]]
  }
  set trigger [find_register {u_sequencer.trig_q$*}]
  set busy [find_register {u_sequencer.busy$*}]
  set trigger_net [[$trigger findITerm QN] getNet]
  set busy_net [[$busy findITerm QN] getNet]
  set readers {}
  foreach iterm [$trigger_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend readers $iterm
    }
  }
  note "hooks [$trigger getName] (net [$trigger_net getName], [llength $readers] readers besides scan) and [$busy getName] found"
  lassign [center $trigger] x y
  set inverter [nearest_spare invx2 $x $y {}]
  set nand [nearest_spare nand2x1 $x $y {}]
  foreach inst [list $inverter $nand] {
    lassign [center $inst] sx sy
    note [format "nearest spare %s at %.2f um" [$inst getName] [microns [expr {abs($sx - $x) + abs($sy - $y)}]]]
    lappend used_spares [$inst getName]
    free_inputs $inst
  }
  set accept [odb::dbNet_create $block a1_accept]
  set not_accept [odb::dbNet_create $block a1_not_accept]
  [$inverter findITerm A] connect $trigger_net
  [$inverter findITerm Y] connect $accept
  [$nand findITerm A] connect $accept
  [$nand findITerm B] connect $busy_net
  foreach iterm [list [$inverter findITerm Y] [$nand findITerm Y]] {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
    }
  }
  [$inverter findITerm Y] connect $accept
  [$nand findITerm Y] connect $not_accept
  foreach iterm $readers {
    $iterm disconnect
    $iterm connect $not_accept
  }
  lappend through_pins [get_pins [$nand getName]/Y]
  lappend touched_nets $trigger_net $busy_net $accept $not_accept
  foreach inst [list $inverter $nand] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched_nets $net] < 0} {
        lappend touched_nets $net
      }
    }
  }
}
note "spare cells used: [llength $used_spares] ([join $used_spares {, }])"

# Route the touched nets again in place
global_route -start_incremental
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set report_dir [file dirname $::env(REPORT_FILE)]
set drc_report [file rootname $::env(REPORT_FILE)]_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $drc_report -verbose 0
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all {violation type:} [read $handle]]
  close $handle
}
note "router violations after the change: $violations"

# Show that no cell moved or changed master
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    incr moved
    continue
  }
  if {$before($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
note "cells added, moved or changed: $moved"

# Layers and length of each rerouted net
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    note "net [$net getName]: no wire"
    continue
  }
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      dict set layers [[$decoder getLayer] getName] 1
    }
  }
  note [format "net %s: %.2f um on %s" [$net getName] [microns [$wire getLength]] [join [lsort [dict keys $layers]] {, }]]
}
write_db [file rootname $::env(REPORT_FILE)].odb

# Time the change on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(REPORT_FILE)].spef
write_spef $spef
read_spef $spef
foreach scene {func_ss func_ff} {
  set kind [expr {$scene eq "func_ss" ? "max" : "min"}]
  set worst 1e30
  foreach pin $through_pins {
    foreach path [find_timing_paths -path_delay $kind -scenes $scene -through $pin -group_path_count 1] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
  }
  if {$worst > 1e20} {
    error "a1 trial: no path through the changed pins in $scene"
  }
  note [format "%s %s slack through the changed pins: %.1f ps" $scene [expr {$kind eq "max" ? "setup" : "hold"}] $worst]
  note [format "%s worst %s slack of the whole level: %.1f ps" $scene [expr {$kind eq "max" ? "setup" : "hold"}] \
    [sta::worst_slack -$kind -scene $scene]]
}

set handle [open $::env(REPORT_FILE) w]
puts $handle "# A1 trial of $change on $::env(STAGE), written by flow/common/a1_trial.tcl"
puts $handle [join $report_lines "\n"]
close $handle
