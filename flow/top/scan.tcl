# Top scan insertion

set scan_band 10.0

# Swap every flop for its scan twin
# DFFHQNxN becomes SDFHxN of the same flavour and name, as in the partition. The masters differ
# in pins, so each flop is made anew and its nets are joined again. Both have only QN, so the
# data keeps its polarity and the chains invert. SI stays open until the chains are stitched.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> size flavour]} {
      continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "scan: no scan twin for $name"
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }

  # Stop on any flop or latch that has no twin
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
      error "scan: [$inst getName] ($name) has no scan twin"
    }
  }
  puts "scan: swapped $swapped flops for their scan twins"
}

# Order flops in a serpentine towards the middle of the die
# Bands 10 um tall are taken from the north down. In each band that holds flops the order runs
# along x, and the direction alternates so that the last band runs inward: a chain then ends
# near the middle, under its scan-out pin, and only its start may lie at the die's edge.
proc serpentine {insts} {
  global scan_band
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set top [$die yMax]
  set band [ord::microns_to_dbu $scan_band]
  set rows {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend rows [expr {($top - $y) / $band}]
  }
  set rows [lsort -integer -unique $rows]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {($top - $y) / $band}]
    set inward [expr {([llength $rows] - 1 - [lsearch -exact -integer $rows $row]) % 2 == 0}]
    set distance [expr {abs($x - $middle)}]
    set key [expr {$inward ? -$distance : $distance}]
    lappend keyed [list $row $key [$inst getName] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 3}]
}

# Find the scan flops of one clock
proc scan_flops_of {clock} {
  set block [ord::get_db_block]
  set found {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Chain flops from a scan-in port to a scan-out port
proc stitch_chain {chain members} {
  global scan_chain_limit
  set block [ord::get_db_block]
  if {[llength $members] > $scan_chain_limit} {
    error "scan: chain $chain has [llength $members] flops, above $scan_chain_limit"
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      $qn connect $previous
    }
  }

  # Move the scan output port from its tie onto the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port connect $previous
  remove_tie_net $tied
  puts "scan: chain $chain has [llength $members] flops"
}

# Stitch the top's own chains by location
# Chains 80 and 81 take the west and east halves of the clk flops, split at the median so that
# they are equal, and chain 82 takes every axi_clk flop. No chain changes clock. The partition
# chains 0 to 79 pass straight through and are not touched.
proc stitch_top_chains {} {
  set block [ord::get_db_block]
  set core [scan_flops_of clk]
  set host [scan_flops_of axi_clk]

  set by_x [lsort -integer -index 0 [lmap inst $core {list [lindex [$inst getLocation] 0] $inst}]]
  set half [expr {([llength $by_x] + 1) / 2}]
  set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 1}]
  set east [lmap entry [lrange $by_x $half end] {lindex $entry 1}]

  stitch_chain 80 [serpentine $west]
  stitch_chain 81 [serpentine $east]
  stitch_chain 82 [serpentine $host]

  # Stop on a scan flop that no chain took
  set open 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
      puts "scan: [$inst getName] is on no chain"
      incr open
    }
  }
  if {$open > 0} {
    error "scan: $open scan flops are on no chain"
  }
}

# Remove a net left without a port, and the tie or buffer cells that drove only it
proc remove_tie_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_tie_net $input
    }
  }
  odb::dbNet_destroy $net
}
