# A1 change on a routed A0 database

source flow/common/platform.tcl
source flow/common/scenes.tcl

# Read the settings
# CHANGE is rounding (the partition) or busy_gate (the top). STAGE names the routed database and
# its SPEF in RESULTS_DIR. The database, SPEF and router report are written beside REPORT_FILE
# and never replace the A0 layout. A1_RUN is trial (the default) or stage: the A1 stage makes the
# same change and keeps its database as revision A1.
set change $::env(CHANGE)
set report_file $::env(REPORT_FILE)
set a1_run [expr {[info exists ::env(A1_RUN)] ? $::env(A1_RUN) : "trial"}]
if {$a1_run ni {trial stage}} {
  error "a1: unknown run $a1_run"
}
set report_lines {}
proc note {line} {
  global report_lines a1_run
  lappend report_lines $line
  puts "a1 $a1_run: $line"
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
  error "a1 $::a1_run: unknown change $change"
}
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Note every cell's master and place, and every net's wire
# A wire is known by its length, its size in the database and its bounding box, so that a net
# that the router redid is found without comparing every segment.
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_wires {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      set shape {}
    } else {
      set box [$wire getBBox]
      set shape [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set wires [$net getName] [list [$net getSigType] $shape]
  }
  return $wires
}
set wires_before [net_wires]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {dbu_value} {
  return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Find the nearest unused spare of a master kind, such as tiehix1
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
    error "a1 $::a1_run: no spare $kind left"
  }
  note [format "nearest spare %s at %.2f um" [$best getName] [microns $best_distance]]
  return $best
}

# List the input pins and the driving cells of a net
proc input_iterms {net} {
  return [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
}

proc driver_insts {net} {
  return [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : ""}}] ""]
}

# Free a spare gate's inputs from the cluster's tie, and return the tie nets
# The spare and its tie net carry dont_touch, which is lifted for the edit.
proc free_inputs {inst} {
  $inst setDoNotTouch 0
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      $net setDoNotTouch 0
      $iterm disconnect
      lappend nets $net
    }
  }
  return $nets
}

# Logic values from the cell library
# A net's value is worked out from the library functions of the cells that drive it, as 0, 1 or
# X. An input that is X in a function is tried at both values, so a gate whose output does not
# depend on it still gives 0 or 1.
proc lib_function {master pin} {
  global lib_functions
  if {![info exists lib_functions($master/$pin)]} {
    set lib_pin [lindex [get_lib_pins */$master/$pin] 0]
    if {$lib_pin eq ""} {
      error "a1 $::a1_run: no library pin $master/$pin"
    }
    set lib_functions($master/$pin) [get_property $lib_pin function]
  }
  return $lib_functions($master/$pin)
}

proc function_names {function} {
  return [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
}

proc function_value {function values} {
  set unknown {}
  foreach name [function_names $function] {
    if {[dict get $values $name] eq "X"} {
      lappend unknown $name
    }
  }
  set body [string map {* && + ||} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$row(&)}]]
  set results {}
  for {set pattern 0} {$pattern < (1 << [llength $unknown])} {incr pattern} {
    array set row $values
    set bit 0
    foreach name $unknown {
      set row($name) [expr {($pattern >> $bit) & 1}]
      incr bit
    }
    lappend results [expr {[expr $body] ? 1 : 0}]
  }
  set results [lsort -unique $results]
  return [expr {[llength $results] == 1 ? $results : "X"}]
}

# Read a flop's state and next-state function from its library file
proc flop_model {master} {
  global flop_models
  if {![info exists flop_models($master)]} {
    set library [get_property [lindex [get_lib_cells */$master] 0] library]
    set file [get_property $library filename]
    set handle [open $file rb]
    if {[file extension $file] eq ".gz"} {
      zlib push gunzip $handle
    }
    set text [read $handle]
    close $handle
    set start [string first "cell ($master)" $text]
    set end [string first "cell (" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    if {$start < 0 || ![regexp {ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)} $body -> state complement]
        || ![regexp {next_state\s*:\s*"([^"]*)"} $body -> next_state]} {
      error "a1 $::a1_run: no flop function for $master in $file"
    }
    set flop_models($master) [list $state $complement $next_state]
  }
  return $flop_models($master)
}

# Work out a net's value
# Values already noted in net_values are taken as they stand. A register passes the value that
# its D pin holds before the edge, down to the given number of register levels, which is the
# state that a held input such as a reset settles to. Loops give X.
proc net_value {net levels} {
  global net_values
  set name [$net getName]
  if {[info exists net_values($name)]} {
    return $net_values($name)
  }
  if {[info exists net_values($name@$levels)]} {
    return $net_values($name@$levels)
  }
  set net_values($name@$levels) X
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    return X
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set function [lib_function $master [[$driver getMTerm] getName]]
  set sequential [[$inst getMaster] isSequential]
  if {$sequential && $levels == 0} {
    return X
  }
  if {$sequential} {
    lassign [flop_model $master] state complement next_state
    set pins [function_names $next_state]
  } else {
    set pins [function_names $function]
  }
  set inputs {}
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    set input_net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    dict set inputs $pin [expr {$input_net eq "NULL" ? "X" : [net_value $input_net [expr {$levels - $sequential}]]}]
  }
  if {$sequential} {
    set held [function_value $next_state $inputs]
    set inputs [dict create $state $held $complement [expr {$held eq "X" ? "X" : !$held}]]
  }
  set value [function_value $function $inputs]
  set net_values($name@$levels) $value
  return $value
}

# Tell whether a flop's output holds its D value or the complement in the functional mode
proc output_polarity {inst pin} {
  global net_values
  set master [[$inst getMaster] getName]
  lassign [flop_model $master] state complement next_state
  set inputs {}
  foreach name [function_names $next_state] {
    set net [[$inst findITerm $name] getNet]
    dict set inputs $name [expr {$net eq "NULL" ? "X" : [net_value $net 0]}]
  }
  set outputs {}
  foreach data {0 1} {
    dict set inputs D $data
    set held [function_value $next_state $inputs]
    set states [dict create $state $held $complement [expr {$held eq "X" ? "X" : !$held}]]
    lappend outputs [function_value [lib_function $master $pin] $states]
  }
  switch $outputs {
    {0 1} { return true }
    {1 0} { return inverted }
  }
  error "a1 $::a1_run: [$inst getName]/$pin does not follow D in the functional mode"
}

# Find the worst slack of the paths that a list of pins selects
proc path_slack {kind scene selection pins} {
  set worst 1e30
  foreach pin $pins {
    foreach path [find_timing_paths -path_delay $kind -scenes $scene $selection $pin -group_path_count 1] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
  }
  if {$worst > 1e20} {
    error "a1 $::a1_run: no $kind path $selection $pins in $scene"
  }
  return $worst
}

# Note the setup slack at SS and the hold slack at FF through some pins and into some ends
proc time_pins {prefix label through_pins end_pins} {
  foreach scene {func_ss func_ff} kind {max min} check {setup hold} {
    set worst [path_slack $kind $scene -through $through_pins]
    if {[llength $end_pins]} {
      set into [path_slack $kind $scene -to $end_pins]
      note [format "%s%s %s slack into %s: %.1f ps" $prefix $scene $check [join [lmap pin $end_pins {get_full_name $pin}] {, }] $into]
      set worst [expr {min($worst, $into)}]
    }
    note [format "%s%s %s slack through the %s: %.1f ps" $prefix $scene $check $label $worst]
  }
}

# Note the worst setup slack at SS and hold slack at FF of the whole level, in both modes
proc time_level {prefix} {
  foreach scene {func_ss func_ff shift_ss shift_ff} kind {max min max min} check {setup hold setup hold} {
    note [format "%s%s worst %s slack of the whole level: %.1f ps" $prefix $scene $check [sta::worst_slack -$kind -scene $scene]]
  }
}

# Time A0 on the stage's own SPEF, for comparison
# Extraction drops the router's patches from the session, so A0 is not extracted again here.
read_spef $results_dir/$::env(STAGE).spef

# Paths that the change touches are timed through these pins
set through_pins {}
set end_pins {}
set touched_nets {}
set used_spares {}
set function_rows 0
set function_wrong 0

if {$change eq "rounding"} {
  # DR-1: the rounding input moves from the kept tie-low cell to a spare tie-high
  set tie [$block findInst {u_predistorter.u_round_tie.u_tie_low}]
  if {$tie eq "NULL"} {
    error "a1 $::a1_run: the rounding tie u_predistorter.u_round_tie.u_tie_low is missing"
  }
  set round_net [[$tie findITerm L] getNet]
  note "hook u_predistorter.u_round_tie.u_tie_low found, net [$round_net getName] with [llength [input_iterms $round_net]] loads"

  # Read the tie's loads from the synthesized netlist
  # Placement repair gives loads of a tie net tie cells of their own, each named after its load
  # with a number (LOAD_N), so part of the rounding input reaches the sum tree from copies off the
  # hook net. Each load that synthesis gave the tie must now be driven by the tie or by such a
  # copy, and all of them move.
  set handle [open $results_dir/1_synth.v]
  set synthesized [split [read $handle] ";"]
  close $handle
  set synthesized_net ""
  foreach statement $synthesized {
    if {[regexp {^\s*TIELOx1_ASAP7_75t_R\s+\\?u_predistorter\.u_round_tie\.u_tie_low\s*\(\s*\.L\(\s*([^\s()]+)\s*\)} $statement -> synthesized_net]} {
      break
    }
  }
  if {$synthesized_net eq ""} {
    error "a1 $::a1_run: the synthesized netlist has no rounding tie u_predistorter.u_round_tie.u_tie_low"
  }
  set loads {}
  set round_nets {}
  foreach statement $synthesized {
    if {[string first "($synthesized_net)" $statement] < 0
        || ![regexp {^\s*\S+\s+\\?(\S+)\s*\(} $statement -> name] || $name eq [$tie getName]} {
      continue
    }
    foreach {-> pin connected} [regexp -all -inline {\.(\w+)\(\s*([^\s()]+)\s*\)} $statement] {
      if {$connected ne $synthesized_net} {
        continue
      }
      set inst [$block findInst $name]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      set drivers [expr {$net eq "NULL" ? {} : [driver_insts $net]}]
      if {[llength $drivers] != 1} {
        error "a1 $::a1_run: rounding input $name/$pin has [llength $drivers] drivers, not one"
      }
      set driver [lindex $drivers 0]
      set driver_name [$driver getName]
      set copy [expr {[string match "${name}_*" $driver_name]
                      && [regexp {^_[0-9]+$} [string range $driver_name [string length $name] end]]}]
      if {![string match TIELO* [[$driver getMaster] getName]] || !($driver eq $tie || $copy)} {
        error "a1 $::a1_run: rounding input $name/$pin is driven by $driver_name, not the rounding tie or a copy of it"
      }
      if {$copy && $net ni $round_nets} {
        note "hook $driver_name found, net [$net getName] with [llength [input_iterms $net]] loads, a copy of the rounding tie"
      }
      lappend loads $iterm
      lappend round_nets $net
    }
  }
  set round_nets [lsort -unique $round_nets]
  if {[llength [input_iterms $round_net]] > 0 && $round_net ni $round_nets} {
    lappend round_nets $round_net
  }
  foreach net $round_nets {
    if {[llength [input_iterms $net]] != [llength [lsearch -all -exact [lmap iterm $loads {$iterm getNet}] $net]]} {
      error "a1 $::a1_run: net [$net getName] has loads that synthesis did not give the rounding tie"
    }
  }
  lassign [center $tie] x y
  set high [nearest_spare tiehix1 $x $y {}]
  lappend used_spares [$high getName]
  set high_net [odb::dbNet_create $block a1_round_high]
  $high setDoNotTouch 0
  [$high findITerm H] connect $high_net
  foreach net $round_nets {
    $net setDoNotTouch 0
  }

  # The tie is a constant, so the rounding stage is timed through the outputs of its loads.
  foreach inst [lsort -unique [lmap iterm $loads {$iterm getInst}]] {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend through_pins [get_pins [$inst getName]/[[$output getMTerm] getName]]
      }
    }
  }
  time_pins "A0 " "hook pins" $through_pins {}
  time_level "A0 "
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $high_net
  }
  lappend touched_nets {*}$round_nets $high_net

  # Check that every rounding input is now 1
  foreach iterm $loads {
    array unset net_values
    incr function_rows
    if {[net_value [$iterm getNet] 0] ne "1"} {
      incr function_wrong
      note "rounding input [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not 1"
    }
  }
  set function_text "round_bit = 1"
} else {
  # DR-6: the trigger register takes trig_strobe & !busy & !trig_q
  # Synthesis names a register after its signal with a suffix for its kind.
  proc find_register {pattern} {
    set names [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
    if {[llength $names] != 1} {
      error "a1 $::a1_run: found [llength $names] registers $pattern, not one"
    }
    return [[ord::get_db_block] findInst [lindex $names 0]]
  }
  set trigger [find_register {u_sequencer.trig_q$*}]
  set busy [find_register {u_sequencer.busy$*}]
  set strobe_port [[$block findBTerm trig_strobe] getNet]
  set reset_port [[$block findBTerm rst_n] getNet]
  set scan_port [[$block findBTerm scan_en] getNet]

  # Find each register's output polarity
  # The functional mode holds scan_en low. Both registers are scan flops with QN only, so each QN
  # is expected to carry the complement of what the register took at its D pin.
  array unset net_values
  set net_values([$scan_port getName]) 0
  foreach register [list $trigger $busy] {
    set polarity([$register getName]) [output_polarity $register QN]
  }

  # Show that trig_q's D follows the pin
  # Buffers and hold cells lie between the port and D, and an odd number of inverters would
  # leave the register holding the complement.
  set strobe_net [[$trigger findITerm D] getNet]
  set follows {}
  foreach strobe {0 1} {
    array unset net_values
    set net_values([$scan_port getName]) 0
    set net_values([$strobe_port getName]) $strobe
    lappend follows [net_value $strobe_net 0]
  }
  if {$follows ne {0 1}} {
    error "a1 $::a1_run: D of [$trigger getName] gives $follows for trig_strobe 0 and 1, not the pin"
  }

  # Show that busy's D is 0 in a held reset
  # busy resets to 0, so a D that is 0 while rst_n is held low carries busy and not its
  # complement. One register level is passed, that of the reset register at the pin.
  array unset net_values
  set net_values([$scan_port getName]) 0
  set net_values([$reset_port getName]) 0
  set busy_reset [net_value [[$busy findITerm D] getNet] 1]
  if {$busy_reset ne "0"} {
    error "a1 $::a1_run: D of [$busy getName] is $busy_reset in reset, not 0, so its polarity is unknown"
  }

  set trigger_net [[$trigger findITerm QN] getNet]
  set busy_net [[$busy findITerm QN] getNet]
  foreach register [list $trigger $busy] net [list $trigger_net $busy_net] signal {trig_q busy} {
    if {$polarity([$register getName]) ne "inverted"} {
      error "a1 $::a1_run: QN of [$register getName] carries $signal itself, and the gates below take its complement"
    }
    note "hook [$register getName] found, QN net [$net getName] carries !$signal"
  }
  note "hook [$trigger getName] D net [$strobe_net getName] follows trig_strobe"
  set hook_pins [list [get_pins [$trigger getName]/QN] [get_pins [$busy getName]/QN]]
  time_pins "A0 " "hook pins" $hook_pins [list [get_pins [$trigger getName]/D]]
  time_level "A0 "

  # Find the delay cells between the pin's own buffer and the register
  # Hold repair puts buffers and hold cells in front of trig_q, because the pin's hold budget is
  # 0 ps. Each is a tap for trig_strobe, listed from the register back, with the arrival at its
  # output on the A0 path from the pin at SS and at FF.
  set trigger_d [get_pins [$trigger getName]/D]
  foreach scene {func_ss func_ff} kind {max min} {
    set path [lindex [find_timing_paths -path_delay $kind -scenes $scene -from [get_ports trig_strobe] -to $trigger_d] 0]
    foreach point [$path points] {
      dict set arrival $scene [get_full_name [$point pin]] [sta::time_sta_ui [$point arrival]]
    }
  }
  set taps {}
  set net $strobe_net
  while {true} {
    set drivers [lsearch -inline -all -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""]
    if {[llength $drivers] != 1} {
      break
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    lappend taps [list $net [get_full_name [get_pins [$inst getName]/[[$driver getMTerm] getName]]]]
    set input [$inst findITerm A]
    if {$input eq "NULL" || [lib_function [[$inst getMaster] getName] [[$driver getMTerm] getName]] ne "A"
        || [[$input getNet] getBTerms] ne ""} {
      break
    }
    set net [$input getNet]
  }
  if {![llength $taps]} {
    error "a1 $::a1_run: no cell drives D of [$trigger getName]"
  }

  # Gates of the change, each as kind, output net and input pins
  # A NAND2 of the two QN nets gives busy | trig_q, an inverter makes it the free flag, and an
  # AND2 of that with trig_strobe is the new D. trig_strobe passes a single gate, because its
  # path from the pin has the least room.
  set signal_nets [dict create strobe $strobe_net busy_n $busy_net trigger_n $trigger_net]
  set gates {
    {nand2x1 a1_held {A busy_n B trigger_n}}
    {invx2   a1_free {A a1_held}}
    {and2x2  a1_take {A a1_free B strobe}}
  }
  lassign [center $trigger] x y
  set tie_nets {}
  foreach gate $gates {
    lassign $gate kind output
    set inst [nearest_spare $kind $x $y $used_spares]
    lappend used_spares [$inst getName]
    lappend tie_nets {*}[free_inputs $inst]
    set output_iterm [$inst findITerm Y]
    if {[$output_iterm getNet] ne "NULL"} {
      $output_iterm disconnect
    }
    set net [odb::dbNet_create $block $output]
    $output_iterm connect $net
    dict set signal_nets $output $net
    dict set gate_cells $output $inst
    lappend through_pins [get_pins [$inst getName]/Y]
  }
  foreach gate $gates {
    lassign $gate kind output inputs
    set inst [dict get $gate_cells $output]
    foreach {pin signal} $inputs {
      [$inst findITerm $pin] connect [dict get $signal_nets $signal]
    }
  }
  set d_iterm [$trigger findITerm D]
  $d_iterm disconnect
  $d_iterm connect [dict get $signal_nets a1_take]
  lappend touched_nets $strobe_net $busy_net $trigger_net {*}[lmap gate $gates {dict get $signal_nets [lindex $gate 1]}]
  lappend touched_nets {*}[lsort -unique $tie_nets]

  # The readers of both QN nets take one load more, and the register's D is the new end.
  lappend through_pins {*}$hook_pins
  lappend end_pins [get_pins [$trigger getName]/D]

  # Choose the tap for trig_strobe
  # The gates take the place of the last delay cells: with the gates on the D net, the tap nearest
  # the register is taken whose estimate keeps 20 ps of setup at SS and the clock tree stage's
  # 10 ps of hold at FF. The cells it passes by stay in place and drive nothing.
  set setup_target 20.0
  set hold_target 10.0
  set gate_setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -scenes func_ss -from [get_ports trig_strobe] -to $trigger_d] 0] slack]]
  set gate_hold [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -scenes func_ff -from [get_ports trig_strobe] -to $trigger_d] 0] slack]]
  lassign [lindex $taps 0] tap_net last_output
  set chosen 0
  for {set index 0} {$index < [llength $taps]} {incr index} {
    set output [lindex $taps $index 1]
    set setup [expr {$gate_setup + [dict get $arrival func_ss $last_output] - [dict get $arrival func_ss $output]}]
    set hold [expr {$gate_hold - [dict get $arrival func_ff $last_output] + [dict get $arrival func_ff $output]}]
    puts [format "a1 $::a1_run: tap %s behind %d delay cells, estimate setup %.1f ps, hold %.1f ps" \
      [[lindex $taps $index 0] getName] $index $setup $hold]
    if {$setup >= $setup_target && $hold >= $hold_target} {
      set chosen $index
      break
    }
  }
  set tap_net [lindex $taps $chosen 0]
  note "trig_strobe taken from net [$tap_net getName], passing by $chosen of [expr {[llength $taps] - 1}] delay cells"
  if {$chosen > 0} {
    set strobe_input [[dict get $gate_cells a1_take] findITerm B]
    $strobe_input disconnect
    $strobe_input connect $tap_net
    lappend touched_nets $tap_net
  }

  # Check the built function over the three inputs
  foreach strobe {0 1} {
    foreach busy_value {0 1} {
      foreach trigger_value {0 1} {
        array unset net_values
        set net_values([$scan_port getName]) 0
        set net_values([$strobe_port getName]) $strobe
        set net_values([$busy_net getName]) [expr {!$busy_value}]
        set net_values([$trigger_net getName]) [expr {!$trigger_value}]
        set got [net_value [$d_iterm getNet] 0]
        set expected [expr {$strobe && !$busy_value && !$trigger_value}]
        incr function_rows
        if {$got ne $expected} {
          incr function_wrong
        }
        puts "a1 $::a1_run: trig_strobe $strobe busy $busy_value trig_q $trigger_value gives D $got, expected $expected"
      }
    }
  }
  set function_text "trig_strobe & !busy & !trig_q"
}
note "spare cells used: [llength $used_spares] ([join $used_spares {, }])"
note "function check: $function_wrong of $function_rows rows differ from $function_text"

# Route the touched nets again in place
global_route -start_incremental
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set drc_report [file rootname $report_file]_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $drc_report -verbose 0
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all {violation type:} [read $handle]]
  close $handle
}
note "router violations after the change: $violations"

# Show that no cell was added, removed, moved or changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]
      || $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
  unset -nocomplain before($name)
}
incr moved [array size before]
note "cells added, removed, moved or changed: $moved"

# Show that the clock tree kept its wires, and that the router redid only the touched nets
# A net that is new or gone counts as changed.
set wires_after [net_wires]
set touched_names [lmap net $touched_nets {$net getName}]
set clock_nets 0
set clock_changed 0
set rerouted 0
set rerouted_untouched {}
foreach name [lsort -unique [concat [dict keys $wires_before] [dict keys $wires_after]]] {
  set old [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : {}}]
  set new [expr {[dict exists $wires_after $name] ? [dict get $wires_after $name] : {}}]
  set clock [expr {[lindex $old 0] eq "CLOCK" || [lindex $new 0] eq "CLOCK"}]
  incr clock_nets $clock
  if {$old eq $new} {
    continue
  }
  incr clock_changed $clock
  incr rerouted
  if {$name ni $touched_names} {
    lappend rerouted_untouched $name
  }
}
note "clock nets changed: $clock_changed of $clock_nets"
note "nets rerouted: $rerouted of [dict size $wires_after]"
note "untouched nets rerouted: [llength $rerouted_untouched]"
foreach name [lrange $rerouted_untouched 0 9] {
  puts "a1 $a1_run: untouched net $name was rerouted"
}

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
write_db [file rootname $report_file].odb

# Time the change on extracted wires
# Timing keeps the parasitics of the A0 SPEF until the extraction is written and read back.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $report_file].spef
read_spef [file rootname $report_file].spef
time_pins "" "changed pins" $through_pins $end_pins
time_level ""
report_scenes "a1 $a1_run"
foreach scene {func_ss func_ff} kind {max min} {
  set selection [expr {[llength $end_pins] ? [list -to $end_pins] : [list -through [lindex $through_pins 0]]}]
  report_checks -path_delay $kind -scenes $scene {*}$selection -fields {slew cap fanout} -digits 1
}

set handle [open $report_file w]
puts $handle "# A1 $a1_run of $change on $::env(STAGE), written by flow/common/a1_trial.tcl"
puts $handle [join $report_lines "\n"]
close $handle
