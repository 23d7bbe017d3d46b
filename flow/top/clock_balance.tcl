# Top clock balance
# Procedures that bring the branches of the top's trees to the partitions' leaf arrival and the
# AXI tree to the clk tree, by chains of delay buffers. The clock tree stage runs them on global
# routes and the ECO stage again on extracted wires. Each caller sets ::refresh_command to the
# command that brings the wires and their parasitics up to date after an edit.

# Read a partition's own clock latency from its view
# The view gives the shortest and longest path from its clk pin to its registers, as tables over
# the pin's slew. The middle of the two at the pin's slew is the partition's leaf arrival, counted
# from its pin, which the top's registers are balanced to.
proc view_clock_latency {corner slew} {
  global views_dir partition_cell
  set file [open $views_dir/${partition_cell}_$corner.lib]
  set text [read $file]
  close $file
  if {![regexp {lu_table_template\(template_2\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> index]} {
    error "cts: no slew index for the clock tree paths in the $corner view"
  }
  set index [split $index ,]
  set latency {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(template_2\) \{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> values]} {
      error "cts: no ${kind}_clock_tree_path in the $corner view"
    }
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      if {$slew <= $x1} {
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        set value [expr {$y0 + ($y1 - $y0) * (max($slew, $x0) - $x0) / ($x1 - $x0)}]
        break
      }
    }
    lappend latency $value
  }
  return [expr {([lindex $latency 0] + [lindex $latency 1]) / 2}]
}

# The partitions' clock pins
proc partition_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  return $pins
}

# Mean leaf arrival in the partitions: the pin's arrival and the view's own latency
proc partition_leaf_arrival {scene corner} {
  set total 0.0
  set pins [partition_clock_pins]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    set total [expr {$total + [mean_rise_arrival [list $pin] clk $scene] + [view_clock_latency $corner $slew]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Report where each tree's leaves stand at both corners
proc report_balance {label} {
  foreach {scene corner} {func_ss ss func_ff ff} {
    set top_clk [mean_clock_arrival clk $scene]
    set top_axi [mean_clock_arrival axi_clk $scene]
    set partition_leaf [partition_leaf_arrival $scene $corner]
    puts [format "%s: %s registers on clk %.1f ps, on axi_clk %.1f ps, partition leaves %.1f ps" \
      $label $scene $top_clk $top_axi $partition_leaf]
  }
}

# Find the clock sinks below a net
# A sink is a register's clock pin or a partition's clock pin. The search passes through the
# tree's buffers.
proc subtree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match SDFH* [$master getName]]} {
      lappend sinks $iterm
    } elseif {[string match BUF* [$master getName]]} {
      set sinks [concat $sinks [subtree_sinks [[$inst findITerm Y] getNet]]]
    }
  }
  return $sinks
}

# Leaf arrival of a sink at SS: a register's clock pin, or a partition's pin and its own latency
proc sink_arrival {iterm clock} {
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  set arrival [mean_rise_arrival [list $pin] $clock]
  if {[[$inst getMaster] isBlock]} {
    set arrival [expr {$arrival + [view_clock_latency ss [get_property $pin slew_max]]}]
  }
  return $arrival
}

proc mean_sink_arrival {sinks clock} {
  set total 0.0
  foreach iterm $sinks {
    set total [expr {$total + [sink_arrival $iterm $clock]}]
  }
  return [expr {$total / max(1, [llength $sinks])}]
}

# Put a chain of delay buffers ahead of a tree buffer
# The chain stands beside the buffer, each link a BUFx4 of about 23 ps at SS.
proc delay_ahead {buffer count clock} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  lassign [$buffer getLocation] x y
  # Links that a balance removed leave gaps in the numbering, so each new link takes the next
  # number whose cell and net names are both free.
  set index 0
  for {set i 0} {$i < $count} {incr i} {
    while {[$block findInst "${clock}_delay_$index"] ne "NULL" || [$block findNet "${clock}_delay_net_$index"] ne "NULL"} {
      incr index
    }
    set link [odb::dbInst_create $block $master "${clock}_delay_$index"]
    set net [odb::dbNet_create $block "${clock}_delay_net_$index"]
    $net setSigType CLOCK
    set input [$buffer findITerm A]
    set feed [$input getNet]
    $input disconnect
    $input connect $net
    [$link findITerm A] connect $feed
    [$link findITerm Y] connect $net
    lappend ::touched_clock_nets [$feed getName] [$net getName]
    $link setLocation [expr {$x - ($i + 1) * [ord::microns_to_dbu 0.432]}] $y
    $link setPlacementStatus PLACED
    set buffer $link
  }
}

# Take the delay buffer right ahead of a tree buffer out again
proc remove_delay_ahead {buffer} {
  set input [$buffer findITerm A]
  set net [$input getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match *_delay_* [$driver getName]]} {
    return 0
  }
  set feed [[$driver findITerm A] getNet]
  $input disconnect
  $input connect $feed
  lappend ::touched_clock_nets [$feed getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  return 1
}

# The root buffer of a clock port's tree, behind any chain of delay buffers from the port
proc tree_root {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {[llength [$net getITerms]] != 1} {
    error "cts: the port $port does not drive one root buffer"
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  while {[string match *_delay_* [$inst getName]]} {
    set loads [lsearch -all -inline -not [lmap iterm [[[$inst findITerm Y] getNet] getITerms] \
                 {expr {[$iterm isInputSignal] ? [$iterm getInst] : ""}}] ""]
    if {[llength $loads] != 1} {
      error "cts: the delay buffer [$inst getName] does not drive one buffer"
    }
    set inst [lindex $loads 0]
  }
  return $inst
}

# Nets whose wires an edit of the trees changed
set ::touched_clock_nets {}

# Bring every branch of a tree to a target
# A branch whose sinks arrive on average more than the tolerance early gets delay buffers ahead
# of it, one for each step of delay that it lacks. One that arrives more than a whole step late
# loses delay buffers that stand right ahead of it: with the tolerance on both sides, a leaf that
# one link takes from 13 ps early to 17 ps late was mended back and forth. A branch that is on time, or that could not be mended, is
# searched further down, since it may hold early and late parts. Returns the number of links
# added and removed. The caller refreshes the wires and runs the pass again to see the result.
proc balance_pass {buffer clock target tolerance step} {
  set sinks [subtree_sinks [[$buffer findITerm Y] getNet]]
  if {![llength $sinks]} {
    return 0
  }
  set offset [expr {[mean_sink_arrival $sinks $clock] - $target}]
  if {$offset < -$tolerance} {
    set count [expr {max(1, round(-$offset / $step))}]
    delay_ahead $buffer $count $clock
    puts [format "balance: %s with %d sinks %+.1f ps, %d delay buffers added" [$buffer getName] [llength $sinks] $offset $count]
    return $count
  }
  if {$offset > $step} {
    set count [expr {round($offset / $step)}]
    set removed 0
    while {$removed < $count && [remove_delay_ahead $buffer]} {
      incr removed
    }
    if {$removed > 0} {
      puts [format "balance: %s with %d sinks %+.1f ps, %d delay buffers removed" [$buffer getName] [llength $sinks] $offset $removed]
      return $removed
    }
  }
  set edits 0
  foreach name [child_branches $buffer] {
    incr edits [balance_pass [[ord::get_db_block] findInst $name] $clock $target $tolerance $step]
  }
  return $edits
}

# Name the tree buffers that a buffer drives, looking through chains of delay buffers
# The names are taken before any edit, because an edit below one child may remove the delay
# buffers that stand ahead of another.
proc child_branches {buffer} {
  set names {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    while {[string match *_delay_* [$inst getName]]} {
      set next ""
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
          set next [$load getInst]
        }
      }
      set inst $next
    }
    lappend names [$inst getName]
  }
  return $names
}

# Balance clk to the partitions' leaves and axi_clk to clk, in rounds until no edit is left
# The target is the partitions' mean leaf arrival when the balance starts, and stays fixed, so
# that delay added to early branches does not move it. A branch is mended only when it lies more
# than 0.6 of a link early or a whole link late, since each link adds about 25 ps at SS.
proc balance_trees {label rounds} {
  set block [ord::get_db_block]
  set step 25.0
  set tolerance [expr {0.6 * $step}]
  set axi_sinks [subtree_sinks [[$block findBTerm s_axi_aclk] getNet]]
  set target [partition_leaf_arrival func_ss ss]
  for {set round 0} {$round < $rounds} {incr round} {
    set edits [balance_pass [tree_root clk] clk $target $tolerance $step]
    set axi_offset [expr {[mean_sink_arrival $axi_sinks axi_clk] - $target}]
    incr edits [balance_pass [tree_root s_axi_aclk] axi_clk $target $tolerance $step]
    puts [format "%s: round %d, target %.1f ps, axi_clk %+.1f ps, %d edits" $label $round $target $axi_offset $edits]
    if {!$edits} {
      return $round
    }
    {*}$::refresh_command
  }
  return $rounds
}

# Collect the registers on port paths, the partitions aside
proc collect_port_registers {} {
  set registers {}
  foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
                       [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {$name ne "" && ![string match u_partition_* $name]} {
      dict set registers $name 1
    }
  }
  return $registers
}

# Report the port registers' spread by clock
proc report_port_spread {label} {
  global port_registers
  foreach {port clock} {clk clk s_axi_aclk axi_clk} {
    set mean [mean_clock_arrival $clock func_ss]
    set low 1e30
    set high -1e30
    foreach iterm [subtree_sinks [[[ord::get_db_block] findBTerm $port] getNet]] {
      set name [[$iterm getInst] getName]
      if {![dict exists $port_registers $name]} {
        continue
      }
      set offset [expr {[sink_arrival $iterm $clock] - $mean}]
      set low [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
    }
    puts [format "%s: %s port registers from %+.1f to %+.1f ps of the mean %.1f ps" $label $clock $low $high $mean]
  }
}

