# Partition spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Spare settings
# A cluster holds the gates that small fixes need, one scan flop and both tie cells. Every 24 um
# window of logic, taken at 6 um steps, must hold a cluster, so that no 30 um square of logic
# lacks one. More clusters go where the logic is densest until they reach 1.5% of the cell area.
set spare_cells {
  NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx2 INVx2 AND2x2 OR2x2 AOI22x1 OAI22x1 XOR2x1 MAJx2 BUFx2
  SDFHx1 TIEHIx1
}
set spare_share 0.015
set window_um 24.0
set step_um 6.0
set least_cells 20

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# Count the logic in bins of one step
set bin [ord::microns_to_dbu $step_um]
set cell_area 0.0
array set logic {}
array set anchor {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  lassign [$inst getLocation] x y
  set key "[expr {$x / $bin}],[expr {$y / $bin}]"
  if {![info exists logic($key)]} {
    set logic($key) 0
    set anchor($key) [list $x $y]
  }
  incr logic($key)
}
set core [$block getCoreArea]
set bins_x [expr {([$core xMax] + $bin - 1) / $bin}]
set bins_y [expr {([$core yMax] + $bin - 1) / $bin}]
set span [expr {int($window_um / $step_um)}]

# Make one cluster at a point
# Inputs are tied low through the cluster's own tie, and the flop joins the ungated clock and,
# once stitched, a chain. Gates and ties are dont_touch, the flop is not, or the clock tree
# builder stops on it.
set cluster_count 0
set spare_area 0.0
array set covered {}
array set crowded {}
proc add_cluster {x y} {
  global block db spare_cells cluster_count spare_area dbu clock_net scan_enable
  set prefix "spare_${cluster_count}"
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "${prefix}_tie_low"]
  set tie_net [odb::dbNet_create $block "${prefix}_low"]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  set index 0
  foreach cell $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] "${prefix}_[string tolower $cell]_$index"]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect $scan_enable }
        SI {}
        default { $iterm connect $tie_net }
      }
    }
    lappend members $inst
    incr index
  }
  set slot 0
  foreach inst $members {
    set master [$inst getMaster]
    set dx [expr {($slot % 4) * [ord::microns_to_dbu 1.2]}]
    set dy [expr {($slot / 4) * [ord::microns_to_dbu 0.27]}]
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus PLACED
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {![string match SDFH* [$master getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
    incr slot
  }
  set_dont_touch [get_nets [$tie_net getName]]
  incr cluster_count
}

# Mark the windows that hold a bin
proc cover {bin_x bin_y {marks covered}} {
  global span
  upvar #0 $marks marked
  for {set i [expr {$bin_x - $span + 1}]} {$i <= $bin_x} {incr i} {
    for {set j [expr {$bin_y - $span + 1}]} {$j <= $bin_y} {incr j} {
      set marked($i,$j) 1
    }
  }
}

# Add a cluster at the logic nearest the middle of a window
proc cluster_in_window {i j {marks covered}} {
  global logic anchor span bin
  set middle_x [expr {($i + $span / 2.0) * $bin}]
  set middle_y [expr {($j + $span / 2.0) * $bin}]
  set best ""
  set best_distance 1e30
  for {set a $i} {$a < $i + $span} {incr a} {
    for {set b $j} {$b < $j + $span} {incr b} {
      if {![info exists anchor($a,$b)]} {
        continue
      }
      lassign $anchor($a,$b) x y
      set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
      if {$distance < $best_distance} {
        set best [list $a $b $x $y]
        set best_distance $distance
      }
    }
  }
  lassign $best a b x y
  add_cluster $x $y
  cover $a $b $marks
}

# Place a cluster beside the rounding tie for the A1 fix
set round_tie [$block findInst {u_predistorter.u_round_tie.u_tie_low}]
if {$round_tie eq "NULL"} {
  error "spares: the rounding tie u_predistorter.u_round_tie.u_tie_low is missing"
}
lassign [$round_tie getLocation] x y
add_cluster $x $y
cover [expr {$x / $bin}] [expr {$y / $bin}]

# Cover every window of logic
set windows {}
for {set i 0} {$i + $span <= $bins_x} {incr i} {
  for {set j 0} {$j + $span <= $bins_y} {incr j} {
    set count 0
    for {set a $i} {$a < $i + $span} {incr a} {
      for {set b $j} {$b < $j + $span} {incr b} {
        if {[info exists logic($a,$b)]} {
          incr count $logic($a,$b)
        }
      }
    }
    if {$count >= $least_cells} {
      lappend windows [list $i $j $count]
    }
  }
}
foreach window $windows {
  lassign $window i j
  if {![info exists covered($i,$j)]} {
    cluster_in_window $i $j
  }
}
set coverage_clusters $cluster_count

# Add clusters in the densest windows up to the area share
foreach window [lsort -integer -decreasing -index 2 $windows] {
  if {$spare_area >= $spare_share * $cell_area} {
    break
  }
  lassign $window i j
  if {![info exists crowded($i,$j)]} {
    cluster_in_window $i $j crowded
  }
}
puts [format "spares: %d clusters (%d for coverage), %.1f um2, %.2f%% of %.1f um2 of cells" \
  $cluster_count $coverage_clusters $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
if {$spare_area < $spare_share * $cell_area} {
  error "spares: below [expr {100 * $spare_share}]% of the cell area"
}
