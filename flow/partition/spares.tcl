# Partition spare cells

source flow/common/spares.tcl

# Spare settings
# Clusters stand on a lattice over the open rows, and more go where the logic is densest until
# the spares reach 1.8% of the logic area. The final layout must keep 1.5%, and the clock tree
# and the repairs of the later stages add about 6% more cells. The clusters are PLACED, so that
# legalization settles them among the logic without pushing it far, and the placement stage
# holds them FIRM once legal. Small gates then cover the strips beside the SRAMs and the row
# ends (see place.tcl).
set spare_share 0.015
set spare_target 0.018
set spare_status PLACED
set lattice_um 24.0
set clock_net [[$spare_block findBTerm clk] getNet]
proc partition_clock {x y} {
  return $::clock_net
}

spare_squares
spare_pieces place

# Place a cluster beside the rounding tie for the A1 fix
# A revision whose tie is a tie-high names it in ROUND_TIE.
set round_tie_name u_predistorter.u_round_tie.u_tie_low
if {[info exists ::env(ROUND_TIE)]} {
  set round_tie_name $::env(ROUND_TIE)
}
set round_tie [$spare_block findInst $round_tie_name]
if {$round_tie eq "NULL"} {
  error "spares: the rounding tie $round_tie_name is missing"
}
lassign [$round_tie getLocation] x y
if {[spare_cluster $x $y partition_clock] eq ""} {
  error "spares: no room for a cluster at the rounding tie"
}

# Place clusters on the lattice
# Each goes to the logic cell nearest its point, within half a pitch, so that legalization
# moves the logic round it as little as it can.
set core [$spare_block getCoreArea]
set pitch [ord::microns_to_dbu $lattice_um]
set logic_points {}
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match spare_* [$inst getName]]} {
    lappend logic_points [$inst getLocation]
  }
}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    set best [list $x $y]
    set best_distance [expr {$pitch / 2}]
    foreach point $logic_points {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    if {[spare_cluster {*}$best partition_clock [expr {$lattice_um / 3}]] eq "" && $best ne [list $x $y]} {
      spare_cluster $x $y partition_clock [expr {$lattice_um / 3}]
    }
  }
}
puts "spares: $spare_count clusters on the lattice"

# Add clusters between lattice points where the logic is densest
# The candidates lie on a grid of half the pitch, counted in bins of that size.
set dbu [$spare_block getDbUnitsPerMicron]
set half [expr {$pitch / 2}]
set cell_area 0.0
array set logic {}
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  lassign [$inst getLocation] x y
  set key "[expr {$x / $half}],[expr {$y / $half}]"
  set logic($key) [expr {[info exists logic($key)] ? $logic($key) + 1 : 1}]
}
set ranked {}
for {set x [expr {[$core xMin] + $half / 2}]} {$x < [$core xMax]} {incr x $half} {
  for {set y [expr {[$core yMin] + $half / 2}]} {$y < [$core yMax]} {incr y $half} {
    set key "[expr {$x / $half}],[expr {$y / $half}]"
    lappend ranked [list $x $y [expr {[info exists logic($key)] ? $logic($key) : 0}]]
  }
}
foreach point [lsort -integer -decreasing -index 2 $ranked] {
  if {$spare_area >= $spare_target * $cell_area} {
    break
  }
  lassign $point x y
  spare_cluster $x $y partition_clock [expr {$lattice_um / 3}]
}

