# Top spare cells

source flow/common/spares.tcl

# Spare settings
# Clusters stand on a lattice over the bands. Small gates then cover the band rows that face the
# partitions and the row ends, here and, once the channel rows are back, in the channels.
set spare_share 0.015
set lattice_um 24.0

# Count the channels as free rows
# Their blockages only keep the bands' logic out until the clock stage removes them, after which
# repeaters go there, so the channels need their spares all the same.
set spare_blockages_lifted 1

# Find each flop's clock port
# A spare flop takes the ungated clock of the flops round it, so that a fix in the AXI slave
# stays on axi_clk and one in the core on clk.
set flop_points {}
foreach clock {clk axi_clk} port {clk s_axi_aclk} {
  set clock_net($clock) [[$spare_block findBTerm $port] getNet]
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [$spare_block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flop_points [list $x $y $clock]
    }
  }
}
proc nearest_clock {x y} {
  global flop_points
  set best clk
  set best_distance 1e30
  foreach point $flop_points {
    lassign $point fx fy clock
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $clock
      set best_distance $distance
    }
  }
  return $best
}

proc top_clock {x y} {
  return $::clock_net([nearest_clock $x $y])
}

spare_squares
spare_pieces place

# Place a cluster beside the trigger register for the A1 fix
# A1 gates the trigger with the sequencer's busy flag through a spare gate, so a cluster sits at
# the register that captures trig_strobe behind its input buffer. B0 has that gate in its RTL, so
# where no register stands behind buffers alone the search passes gates too.
proc trigger_register {passed} {
  set net [[[ord::get_db_block] findBTerm trig_strobe] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[regexp $passed $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  return ""
}
set trigger_flop [trigger_register {^(BUF|INV)}]
if {$trigger_flop eq ""} {
  set trigger_flop [trigger_register {^(BUF|INV|AND|NAND|OR|NOR|AO|OA)}]
}
if {$trigger_flop eq ""} {
  error "spares: no register captures trig_strobe behind buffers and gates"
}
puts "spares: trigger register [$trigger_flop getName]"
lassign [$trigger_flop getLocation] x y
if {[spare_cluster $x $y top_clock] eq ""} {
  error "spares: no room for a cluster at the trigger register"
}

# Place clusters on the lattice
# Points over the partitions find only channel rows, which are too narrow for a cluster.
set core [$spare_block getCoreArea]
set pitch [ord::microns_to_dbu $lattice_um]
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    spare_cluster $x $y top_clock [expr {$lattice_um / 2}]
  }
}
puts "spares: $spare_count clusters on the lattice"

# Cover the band edges and row ends with small gates
spare_fill place

# Cover the channels once their rows are back
# The rest of the rows hold legal cells by then, so only free sites are taken, and the whole
# core is held to the rule.
proc insert_channel_spares {} {
  # Make the channel blockages soft, because a fixed cell under a hard one fails the placement
  # check, and nothing is placed after this until the clock stage removes them
  foreach blockage [$::spare_block getBlockages] {
    $blockage setSoft
  }
  spare_fill all
  spare_verify
  spare_report $::spare_share
}
