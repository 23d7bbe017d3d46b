# Partition scan insertion

# Swap every flop for its scan twin
# DFFHQNxN becomes SDFHxN of the same flavour and name. The masters differ in pins, so each flop
# is made anew and its nets are joined again. Both have only QN, so the data keeps its polarity
# and the chains invert, which the test program allows for. SI stays open until the chains are
# stitched after the first global placement.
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

# Stitch the chains by location
# The flops are cut into ten strips of equal count from west to east, one chain a strip. Each
# chain runs south through the west half of its strip and back north through the east half, so
# that it starts and ends near its scan pins on the north edge.
proc stitch_scan_chains {} {
  global scan_chain_count scan_chain_limit
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set length [expr {($total + $scan_chain_count - 1) / $scan_chain_count}]
  if {$length > $scan_chain_limit} {
    error "scan: $total flops need chains of $length, above $scan_chain_limit"
  }

  set chains {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {[llength $strip] / 2}]
    set south [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set north [lsort -integer -increasing -index 1 [lrange $strip $half end]]
    lappend chains [lmap flop [concat $south $north] {lindex $flop 2}]
  }

  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]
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
