# Clock tree helpers of both levels

# Find the leaf buffers below a net
# A leaf buffer drives register clock pins. The search stops at the clock gate, so from clk it
# finds the free-running leaves alone.
proc leaf_buffers {net} {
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
    set found [concat $found [leaf_buffers $output]]
  }
  return $found
}

# Take the mean arrival of some clock pins, midway between early and late (clk at SS by default)
proc mean_rise_arrival {pins {clock clk} {scene func_ss}} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "cts: no rising clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + ($early + $late) / 2}]
  }
  return [expr {$total / [llength $pins]}]
}

# Feed and size a clock buffer so that its pins arrive nearest a target
# Each feed net and each size is tried, and the pair whose pins' mean arrival lies nearest the
# target is kept. Returns that pair and the offset from the target. The wires are estimated from
# the placement unless another command is given, which runs after every change of feed.
proc tune_clock_buffer {buffer pins feeds target {clock clk} {estimate {estimate_parasitics -placement}}} {
  set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set cell [get_cells [$buffer getName]]
  set input [$buffer findITerm A]
  set best ""
  set best_offset 1e30
  foreach feed $feeds {
    $input disconnect
    $input connect $feed
    {*}$estimate
    foreach size $sizes {
      replace_cell $cell $size
      set offset [expr {[mean_rise_arrival $pins $clock] - $target}]
      if {abs($offset) < abs($best_offset)} {
        set best [list $feed $size]
        set best_offset $offset
      }
    }
  }
  lassign $best feed size
  $input disconnect
  $input connect $feed
  replace_cell $cell $size
  {*}$estimate
  return [list [$feed getName] $size $best_offset]
}

# List a buffer's input net and, where a tree buffer drives that, the net one level up
proc clock_feeds {buffer} {
  set feed [[$buffer findITerm A] getNet]
  set feeds [list $feed]
  foreach iterm [$feed getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
      lappend feeds [[$driver findITerm A] getNet]
    }
  }
  return $feeds
}
