# Spare cell placement

# Spare settings
# A full cluster holds the gates that small fixes need, a scan flop and both ties. It goes only
# into row pieces of 12 um or more, which keeps it out of the strips between SRAMs, where the
# SRAM pins crowd the routing. Small gates of the narrowest width fill the row ends and edge rows
# that the clusters miss, each with its own tie-low beside it. They first go to squares of 30 um
# at 2 um steps from the core's lower left corner and flush with its east and north edges, and
# then to every square, wherever it stands, that still lacks one.
set spare_cluster_cells {
  NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx2 INVx2 AND2x2 OR2x2 AOI22x1 OAI22x1 XOR2x1 MAJx2 BUFx2
  SDFHx1 TIEHIx1
}
set spare_small_cells {INVxp33 NAND2xp33 NOR2xp33}
set spare_square_um 30.0
set spare_step_um 2.0
set spare_cluster_width_um 2.7
set spare_cluster_piece_um 12.0

set spare_block [ord::get_db_block]
set spare_blockages_lifted 0
set spare_count 0
set spare_area 0.0
set spare_small_count 0
set spare_low_nets {}
set spare_status FIRM

proc spare_master {cell} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "spares: no master ${cell}_ASAP7_75t_R"
  }
  return $master
}

# Lay out the squares
# The squares range over the die, which reaches past the core on every side, so that a square
# that hangs past the core's edge keeps a spare gate too. The smallest logic cell sets what a free
# row slot is, and the small spare has that width.
proc spare_squares {} {
  global spare_block spare_square_um spare_step_um spare_side spare_step spare_xs spare_ys spare_slot_width
  global spare_corner_limits
  set die [$spare_block getDieArea]
  set spare_side [ord::microns_to_dbu $spare_square_um]
  set spare_corner_limits [list [$die xMin] [$die yMin] [expr {[$die xMax] - $spare_side}] \
    [expr {[$die yMax] - $spare_side}]]
  set spare_step [ord::microns_to_dbu $spare_step_um]
  foreach axis {x y} low [list [$die xMin] [$die yMin]] high [list [$die xMax] [$die yMax]] {
    set positions {}
    for {set position $low} {$position + $spare_side <= $high} {incr position $spare_step} {
      lappend positions $position
    }
    if {[lindex $positions end] != $high - $spare_side} {
      lappend positions [expr {$high - $spare_side}]
    }
    set spare_${axis}s $positions
  }
  set spare_slot_width [[spare_master INVxp33] getWidth]
  foreach cell {INVx1 INVxp67} {
    set spare_slot_width [expr {min($spare_slot_width, [[spare_master $cell] getWidth])}]
  }
}

# Find the indices of the square corners between two values
proc spare_span {positions low high} {
  global spare_step
  set first [expr {max(0, ($low - [lindex $positions 0] + $spare_step - 1) / $spare_step)}]
  set last [expr {min([llength $positions] - 2, ($high - [lindex $positions 0]) / $spare_step)}]
  if {[lindex $positions end] <= $high && [lindex $positions end] >= $low} {
    if {$first > $last} {
      set first [expr {[llength $positions] - 1}]
    }
    set last [expr {[llength $positions] - 1}]
  }
  return [list $first $last]
}

# Squares that wholly hold a box, as index ranges in x and y
proc spare_box_squares {x0 y0 x1 y1} {
  global spare_side spare_xs spare_ys
  return [concat [spare_span $spare_xs [expr {$x1 - $spare_side}] $x0] \
    [spare_span $spare_ys [expr {$y1 - $spare_side}] $y0]]
}

# Cut the rows into free pieces
# Obstacles are taps, macros and hard blockages. With "place" the spares placed so far count
# too, and with "all" every placed cell does, for rows that are filled after legalization.
proc spare_pieces {mode} {
  global spare_block spare_rows spare_free spare_row_keys
  array unset spare_free
  set spare_rows {}
  array set by_y {}
  set index 0
  foreach row [$spare_block getRows] {
    set box [$row getBBox]
    lassign [$row getOrigin] x y
    lappend spare_rows [list $x $y [$box xMax] [$box dy] [$row getSpacing] [$row getOrient]]
    lappend by_y($y) $index
    set blocked($index) {}
    incr index
  }
  set spare_row_keys [lsort -integer [array names by_y]]
  if {![llength $spare_row_keys]} {
    error "spares: the block has no rows"
  }
  set height [lindex $spare_rows 0 3]

  set boxes {}
  foreach inst [$spare_block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status eq "NONE" || $status eq "UNPLACED"} {
      continue
    }
    set spare [string match spare_* [$inst getName]]
    set fixed [expr {$status in {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]}]
    if {$mode eq "all" || ($fixed && !($spare && $mode eq "verify"))} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$spare_block getBlockages] {
    if {![$blockage isSoft] && !$::spare_blockages_lifted} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set first_y [lindex $spare_row_keys 0]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set y [expr {$first_y + max(0, ($y0 - $first_y) / $height) * $height}]
    for {} {$y < $y1} {incr y $height} {
      if {![info exists by_y($y)] || $y + $height <= $y0} {
        continue
      }
      foreach row $by_y($y) {
        lappend blocked($row) [list $x0 $x1]
      }
    }
  }

  foreach y $spare_row_keys {
    foreach row $by_y($y) {
      lassign [lindex $spare_rows $row] start - end
      set pieces {}
      foreach cut [lsort -integer -index 0 $blocked($row)] {
        lassign $cut x0 x1
        if {$x1 <= $start || $x0 >= $end} {
          continue
        }
        if {$x0 > $start} {
          lappend pieces [list $start $x0]
        }
        set start [expr {max($start, $x1)}]
      }
      if {$start < $end} {
        lappend pieces [list $start $end]
      }
      set spare_free($row) $pieces
    }
  }
  array set ::spare_rows_at_y [array get by_y]
}

# Take a box out of a row's free pieces
proc spare_take {row x0 x1} {
  global spare_free
  set pieces {}
  foreach piece $spare_free($row) {
    lassign $piece a b
    if {$x1 <= $a || $x0 >= $b} {
      lappend pieces $piece
      continue
    }
    if {$x0 > $a} {
      lappend pieces [list $a $x0]
    }
    if {$x1 < $b} {
      lappend pieces [list $x1 $b]
    }
  }
  set spare_free($row) $pieces
}

# Tell whether a row holds a box in one free piece
proc spare_fits {row x0 x1} {
  global spare_free
  foreach piece $spare_free($row) {
    lassign $piece a b
    if {$a <= $x0 && $x1 <= $b} {
      return 1
    }
  }
  return 0
}

# Make one spare cell at a legal site
# Gates and ties are dont_touch, flops are not, or the clock tree builder stops on them. A spare
# takes the status in spare_status. PLACED lets legalization settle it among the logic, and
# spare_hold makes it FIRM afterwards, so that no later stage moves it.
proc spare_cell {cell name row x low_net {clock_net NULL}} {
  global spare_block spare_rows spare_area spare_status
  set master [spare_master $cell]
  lassign [lindex $spare_rows $row] - y - - - orient
  set inst [odb::dbInst_create $spare_block $master $name]

  # Lift the tie net's dont_touch while the inputs join it
  set held [expr {$low_net ne "NULL" && [$low_net isDoNotTouch]}]
  if {$held} {
    $low_net setDoNotTouch 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    switch [[$iterm getMTerm] getName] {
      CLK { $iterm connect $clock_net }
      SE { $iterm connect [[$spare_block findBTerm scan_en] getNet] }
      SI {}
      default { $iterm connect $low_net }
    }
  }
  if {$held} {
    $low_net setDoNotTouch 1
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $spare_status
  spare_take $row $x [expr {$x + [$master getWidth]}]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double([$spare_block getDbUnitsPerMicron]) ** 2}]
  if {![regexp {^(SDFH|TIELO)} $cell]} {
    set_dont_touch [get_cells [$inst getName]]
  }
  return $inst
}

proc spare_tie {prefix row x} {
  global spare_block spare_low_nets
  set net [odb::dbNet_create $spare_block "${prefix}_low"]
  set tie [spare_cell TIELOx1 "${prefix}_tie_low" $row $x NULL]
  [$tie findITerm L] connect $net
  set_dont_touch [get_cells [$tie getName]]
  set_dont_touch [get_nets [$net getName]]
  lassign [$tie getLocation] tx ty
  lappend spare_low_nets [list $tx $ty $net]
  return $net
}

# Align a value to a row's sites
proc spare_site {row x {up 1}} {
  global spare_rows
  lassign [lindex $spare_rows $row] start - - - pitch
  set offset [expr {$x - $start}]
  set sites [expr {$up ? ($offset + $pitch - 1) / $pitch : $offset / $pitch}]
  return [expr {$start + $sites * $pitch}]
}

# Rows nearest a height, those with a free piece of some length first
proc spare_rows_near {y radius} {
  global spare_row_keys spare_rows_at_y
  set near {}
  foreach key $spare_row_keys {
    if {abs($key - $y) <= $radius} {
      foreach row $spare_rows_at_y($key) {
        lappend near [list [expr {abs($key - $y)}] $row]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $near] {lindex $entry 1}]
}

# Place a full cluster near a point
# The members fill rows of about 2.7 um from the nearest row with a long free piece, in the
# rows above it. Points in narrow strips are left to the small gates.
proc spare_cluster {x y clock_proc {radius_um 8.0}} {
  global spare_cluster_cells spare_count spare_rows spare_free spare_cluster_width_um spare_cluster_piece_um
  set width [ord::microns_to_dbu $spare_cluster_width_um]
  set least [ord::microns_to_dbu $spare_cluster_piece_um]
  set members [concat TIELOx1 $spare_cluster_cells]
  set layout ""
  foreach first [spare_rows_near $y [ord::microns_to_dbu $radius_um]] {
    foreach shift {0 -1 1 -2 2} {
      set layout [spare_cluster_layout $first [expr {$x + $shift * $width}] $members $width $least]
      if {$layout ne ""} {
        break
      }
    }
    if {$layout ne ""} {
      break
    }
  }
  if {$layout eq ""} {
    return ""
  }

  set prefix "spare_$spare_count"
  incr spare_count
  set low_net ""
  set index 0
  foreach cell $members place $layout {
    lassign $place row cell_x
    if {$cell eq "TIELOx1"} {
      set low_net [spare_tie $prefix $row $cell_x]
      continue
    }
    set clock_net [expr {$cell eq "SDFHx1" ? [$clock_proc $cell_x [lindex $spare_rows $row 1]] : "NULL"}]
    spare_cell $cell "${prefix}_[string tolower $cell]_$index" $row $cell_x $low_net $clock_net
    incr index
  }
  return $prefix
}

# Work out the sites of a cluster that starts in a row, or nothing
proc spare_cluster_layout {first x members width least} {
  global spare_rows spare_free spare_rows_at_y
  lassign [lindex $spare_rows $first] - y - height
  set start [spare_site $first $x 0]
  set row $first
  set cursor $start
  set layout {}
  set taken {}
  foreach cell $members {
    set cell_width [[spare_master $cell] getWidth]
    while 1 {
      set long 0
      foreach piece $spare_free($row) {
        lassign $piece a b
        if {$a <= $start && $start + $width <= $b && $b - $a >= $least} {
          set long 1
        }
      }
      if {$long && $cursor + $cell_width <= $start + $width && [spare_fits $row $cursor [expr {$cursor + $cell_width}]]} {
        break
      }
      if {$cursor == $start && $long} {
        return ""
      }
      # Move to the next row up with the same site grid
      set next_y [expr {[lindex $spare_rows $row 1] + $height}]
      if {![info exists spare_rows_at_y($next_y)] || $next_y > $y + 6 * $height} {
        return ""
      }
      set row ""
      foreach candidate $spare_rows_at_y($next_y) {
        lassign [lindex $spare_rows $candidate] a - b
        if {$a <= $start && $start < $b} {
          set row $candidate
        }
      }
      if {$row eq ""} {
        return ""
      }
      set cursor $start
    }
    lappend layout [list $row $cursor]
    incr cursor $cell_width
  }
  return $layout
}

# Hold every spare in place, and those made later too
proc spare_hold {} {
  global spare_block spare_status
  set spare_status FIRM
  set count 0
  foreach inst [$spare_block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts "spares: $count spare cells held FIRM"
}

# Mark the squares that need a spare gate and those that hold one
# Each free piece marks the squares that hold room for the smallest logic cell in it, and each
# spare gate the squares that hold its box, through difference arrays over the square indices.
proc spare_marks {} {
  global spare_rows spare_free spare_xs spare_ys spare_slot_width spare_need spare_held spare_block
  array unset spare_need
  array unset spare_held
  set columns [llength $spare_xs]
  set lines [llength $spare_ys]
  foreach name {need held} {
    array set delta {}
    if {$name eq "need"} {
      set boxes {}
      foreach row [lsort -integer [array names spare_free]] {
        lassign [lindex $spare_rows $row] - y - height
        foreach piece $spare_free($row) {
          lassign $piece a b
          if {$b - $a >= $spare_slot_width} {
            lappend boxes [list [expr {$b - $spare_slot_width}] $y [expr {$a + $spare_slot_width}] [expr {$y + $height}]]
          }
        }
      }
    } else {
      set boxes [spare_gate_boxes]
    }
    foreach box $boxes {
      lassign [spare_box_squares {*}$box] i0 i1 j0 j1
      if {$i0 > $i1 || $j0 > $j1} {
        continue
      }
      foreach {i j step} [list $i0 $j0 1 [expr {$i1 + 1}] $j0 -1 $i0 [expr {$j1 + 1}] -1 [expr {$i1 + 1}] [expr {$j1 + 1}] 1] {
        if {[info exists delta($i,$j)]} {
          incr delta($i,$j) $step
        } else {
          set delta($i,$j) $step
        }
      }
    }
    upvar #0 spare_$name marks
    for {set i 0} {$i < $columns} {incr i} {
      set above 0
      for {set j 0} {$j < $lines} {incr j} {
        set value [expr {[info exists delta($i,$j)] ? $delta($i,$j) : 0}]
        if {$i > 0} {
          incr value $column_sum([expr {$i - 1}],$j)
        }
        set column_sum($i,$j) $value
        incr above $value
        if {$above > 0} {
          set marks($i,$j) 1
        }
      }
    }
    array unset delta
    array unset column_sum
  }
}

# Boxes of the spare gates placed so far
proc spare_gate_boxes {} {
  global spare_block
  set boxes {}
  foreach inst [$spare_block getInsts] {
    if {![string match spare_* [$inst getName]] || [regexp {^(SDFH|TIE)} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Squares that need a spare gate and hold none
proc spare_bare {} {
  global spare_need spare_held
  set bare {}
  foreach key [lsort -dictionary [array names spare_need]] {
    if {![info exists spare_held($key)]} {
      lappend bare $key
    }
  }
  return $bare
}

# Fill every bare square with a small gate
# Each bare square takes a small gate at the end of one of its free pieces, the one whose box
# lies in the most bare squares, so that the gate of a row end serves every square that cuts the
# row there. The needs come from the free pieces of the rows as they stand, so that later cells
# anywhere in them are covered. With "all", only the sites left free by placed cells are used.
proc spare_fill {mode} {
  global spare_need spare_held spare_xs spare_ys spare_side spare_rows spare_free spare_small_cells
  global spare_count spare_small_count spare_rows_at_y spare_row_keys
  spare_pieces verify
  spare_marks
  set bare [spare_bare]
  puts "spares: [llength $bare] squares with free rows hold no spare gate before the small gates"
  spare_pieces [expr {$mode eq "all" ? "all" : "place"}]
  set kinds [llength $spare_small_cells]
  foreach key $bare {
    if {[info exists spare_held($key)]} {
      continue
    }
    lassign [split $key ,] i j
    set x0 [lindex $spare_xs $i]
    set y0 [lindex $spare_ys $j]
    set x1 [expr {$x0 + $spare_side}]
    set y1 [expr {$y0 + $spare_side}]
    set preferred [lindex $spare_small_cells [expr {$spare_small_count % $kinds}]]
    set best ""
    set best_score -1
    set first_y [lindex $spare_row_keys 0]
    set height [lindex $spare_rows 0 3]
    set low_y [expr {$first_y + max(0, ($y0 - $first_y + $height - 1) / $height) * $height}]
    set high_y [expr {$y1 - $height}]
    foreach sample {4 1} {
      set line 0
      for {set y $low_y} {$y <= $high_y} {incr y $height} {
        # Try the two rows at each edge of the square and every fourth row between them, then all
        set edge [expr {$y - $low_y < 2 * $height || $high_y - $y < 2 * $height}]
        if {!$edge && [incr line] % $sample || ![info exists spare_rows_at_y($y)]} {
          continue
        }
        foreach row $spare_rows_at_y($y) {
          foreach piece $spare_free($row) {
            lassign $piece a b
            if {$b <= $x0 || $a >= $x1} {
              continue
            }
            set low [spare_site $row [expr {max($a, $x0)}]]
            set high [spare_site $row [expr {min($b, $x1)}] 0]
            foreach cell [lsort -unique [list $preferred INVxp33]] {
              set width [[spare_master $cell] getWidth]
              if {$high - $low < $width} {
                continue
              }
              foreach x [lsort -unique [list $low [expr {$high - $width}]]] {
                set score [spare_score $x $y [expr {$x + $width}] [expr {$y + $height}]]
                if {$cell eq $preferred} {
                  incr score
                }
                if {$score > $best_score} {
                  set best [list $cell $row $x $width $a $b]
                  set best_score $score
                }
              }
            }
          }
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      continue
    }

    set inst [spare_small {*}$best]
    set box [$inst getBBox]
    lassign [spare_box_squares [$box xMin] [$box yMin] [$box xMax] [$box yMax]] i0 i1 j0 j1
    for {set a $i0} {$a <= $i1} {incr a} {
      for {set b $j0} {$b <= $j1} {incr b} {
        set spare_held($a,$b) 1
      }
    }
  }
  puts "spares: $spare_small_count small gates so far"

  # Cover the squares between the lattice points on legal rows only
  # Gates placed before legalization move the logic round them, while free sites leave it where
  # it is. The top's first call comes before its channel rows are back, and its last call covers
  # every square.
  if {$mode eq "all"} {
    spare_fill_exact
  }
}

# Place a small gate and a tie-low beside it, inward of the piece's end
proc spare_small {cell row x width a b} {
  global spare_count spare_small_count spare_rows
  set tie_width [[spare_master TIELOx1] getWidth]
  set prefix "spare_$spare_count"
  incr spare_count
  incr spare_small_count
  if {$x + $width + $tie_width <= $b && $x == [spare_site $row $a]} {
    set low_net [spare_tie $prefix $row [expr {$x + $width}]]
  } elseif {$x - $tie_width >= $a} {
    set low_net [spare_tie $prefix $row [expr {$x - $tie_width}]]
  } elseif {$x + $width + $tie_width <= $b} {
    set low_net [spare_tie $prefix $row [expr {$x + $width}]]
  } else {
    set low_net [spare_nearest_low $x [lindex $spare_rows $row 1]]
  }
  return [spare_cell $cell "${prefix}_[string tolower $cell]_0" $row $x $low_net]
}

proc spare_score {x0 y0 x1 y1} {
  global spare_need spare_held
  lassign [spare_box_squares $x0 $y0 $x1 $y1] i0 i1 j0 j1
  set score 0
  for {set i $i0} {$i <= $i1} {incr i} {
    for {set j $j0} {$j <= $j1} {incr j} {
      if {[info exists spare_need($i,$j)] && ![info exists spare_held($i,$j)]} {
        incr score 2
      }
    }
  }
  return $score
}

proc spare_nearest_low {x y} {
  global spare_low_nets
  set best ""
  set best_distance 1e30
  foreach entry $spare_low_nets {
    lassign $entry tx ty net
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares: no tie-low net to join"
  }
  return $best
}

# Corners of the squares that hold a box
# A square whose lower left corner is (X, Y) holds the box when X <= x0 and X + side >= x1, and
# the same in y, so these corners fill a rectangle. The coordinates are doubled, so that a corner
# half way between two box edges stands for every square between them.
proc spare_corners {x0 y0 x1 y1} {
  global spare_side spare_corner_limits
  lassign $spare_corner_limits low_x low_y high_x high_y
  set from_x [expr {2 * max($low_x, $x1 - $spare_side)}]
  set to_x [expr {2 * min($high_x, $x0)}]
  set from_y [expr {2 * max($low_y, $y1 - $spare_side)}]
  set to_y [expr {2 * min($high_y, $y0)}]
  if {$from_x > $to_x || $from_y > $to_y} {
    return ""
  }
  return [list $from_x $to_x $from_y $to_y]
}

# Merge closed intervals that overlap or touch
proc spare_merge {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      if {$high > [lindex $merged end 1]} {
        lset merged end 1 $high
      }
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

# Take merged covers out of merged needs, keeping the odd points of open gaps
proc spare_subtract {needs covers} {
  set bare {}
  set count [llength $covers]
  set first 0
  foreach need $needs {
    lassign $need low high
    while {$first < $count && [lindex $covers $first 1] < $low} {
      incr first
    }
    for {set index $first} {$low <= $high} {incr index} {
      if {$index >= $count || [lindex $covers $index 0] > $high} {
        lappend bare [list $low $high]
        break
      }
      lassign [lindex $covers $index] cover_low cover_high
      if {$cover_low > $low} {
        lappend bare [list $low [expr {$cover_low - 1}]]
      }
      set low [expr {$cover_high + 1}]
    }
  }
  return $bare
}

# Corners of the squares with room for a logic cell
# A free piece of row holds the smallest logic cell at every site from its start to its end less
# the cell, and the corners of the squares that hold one of them are merged for each span in y.
proc spare_needs {} {
  global spare_rows spare_free spare_slot_width spare_exact_need
  array unset spare_exact_need
  foreach row [array names spare_free] {
    lassign [lindex $spare_rows $row] - y - height
    foreach piece $spare_free($row) {
      lassign $piece a b
      set first [spare_site $row $a]
      set last [spare_site $row [expr {$b - $spare_slot_width}] 0]
      if {$first > $last} {
        continue
      }
      set corners [spare_corners $last $y [expr {$first + $spare_slot_width}] [expr {$y + $height}]]
      if {$corners ne ""} {
        lassign $corners from_x to_x from_y to_y
        lappend spare_exact_need($from_y,$to_y) [list $from_x $to_x]
      }
    }
  }
  foreach key [array names spare_exact_need] {
    set spare_exact_need($key) [spare_merge $spare_exact_need($key)]
  }
}

# Find the squares with room for a logic cell and no spare gate
# The bands of rows are swept from south to north. In y the corners fall into the event values
# and the open gaps between them, and each holds the same rows. Where the rows change, the merged
# needs of the band are held against the corners of its spare gates. The result is a list of runs
# of bands with the same bare corners in x.
proc spare_exact_bare {} {
  global spare_exact_need
  array set covers {}
  foreach box [spare_gate_boxes] {
    set corners [spare_corners {*}$box]
    if {$corners ne ""} {
      lassign $corners from_x to_x from_y to_y
      lappend covers($from_y,$to_y) [list $from_x $to_x]
    }
  }
  set events {}
  foreach name {spare_exact_need covers} {
    foreach key [array names $name] {
      lassign [split $key ,] low high
      lappend starting($low) $name,$key
      lappend ending($high) $name,$key
      lappend events $low $high
    }
  }
  set events [lsort -integer -unique $events]

  array set active {}
  set regions {}
  set changed 0
  set bare {}
  for {set index 0} {$index < [llength $events]} {incr index} {
    set y [lindex $events $index]
    set next [lindex $events [expr {$index + 1}]]
    foreach face {point gap} {
      if {$face eq "point"} {
        if {[info exists starting($y)]} {
          foreach entry $starting($y) {
            incr active($entry)
          }
          set changed 1
        }
        set low $y
        set high $y
      } else {
        if {[info exists ending($y)]} {
          foreach entry $ending($y) {
            if {[incr active($entry) -1] == 0} {
              unset active($entry)
            }
          }
          set changed 1
        }
        if {$next eq ""} {
          break
        }
        set low [expr {$y + 1}]
        set high [expr {$next - 1}]
      }
      if {$changed} {
        set changed 0
        set needed {}
        set covered {}
        foreach entry [array names active] {
          set key [join [lrange [split $entry ,] 1 2] ,]
          if {[string match spare_exact_need,* $entry]} {
            lappend needed {*}$spare_exact_need($key)
          } else {
            lappend covered {*}$covers($key)
          }
        }
        set bare [spare_subtract [spare_merge $needed] [spare_merge $covered]]
      }
      if {[llength $bare]} {
        if {[llength $regions] && [lindex $regions end 2] eq $bare && [lindex $regions end 1] == $low - 1} {
          lset regions end 1 $high
        } else {
          lappend regions [list $low $high $bare]
        }
      }
    }
  }
  return $regions
}

# Find a free site for a small gate in the square at a doubled corner
# The top row and the east end come first, so that the gate also serves the squares north and
# east of this one, which the sweep reaches later.
proc spare_spot {corner_x corner_y} {
  global spare_side spare_row_keys spare_rows spare_rows_at_y spare_free spare_small_cells spare_small_count
  set low_x [expr {($corner_x + 1) / 2}]
  set high_x [expr {($corner_x + 2 * $spare_side) / 2}]
  set low_y [expr {($corner_y + 1) / 2}]
  set high_y [expr {($corner_y + 2 * $spare_side) / 2}]
  set preferred [lindex $spare_small_cells [expr {$spare_small_count % [llength $spare_small_cells]}]]
  foreach y [lreverse $spare_row_keys] {
    if {$y < $low_y} {
      break
    }
    foreach row $spare_rows_at_y($y) {
      lassign [lindex $spare_rows $row] - - - height
      if {$y + $height > $high_y} {
        continue
      }
      foreach cell [concat $preferred [expr {$preferred eq "INVxp33" ? "" : "INVxp33"}]] {
        set width [[spare_master $cell] getWidth]
        foreach piece [lreverse $spare_free($row)] {
          lassign $piece a b
          set x [spare_site $row [expr {min($b, $high_x) - $width}] 0]
          if {$x >= max($a, $low_x)} {
            return [list $cell $row $x $width $a $b]
          }
        }
      }
    }
  }
  return ""
}

# Cover the squares that the lattice leaves bare
# Each round sweeps the bands and gives a small gate to the lowest corner of every bare run that
# the round's earlier gates do not yet cover, until no square is bare or none can get a gate.
proc spare_fill_exact {} {
  spare_pieces verify
  spare_needs
  spare_pieces all
  set added 0
  array set failed {}
  while 1 {
    set placed 0
    set round {}
    foreach region [spare_exact_bare] {
      lassign $region low_y - pieces
      foreach piece $pieces {
        set corner_x [lindex $piece 0]
        if {[info exists failed($corner_x,$low_y)]} {
          continue
        }
        set covered 0
        foreach corners $round {
          lassign $corners from_x to_x from_y to_y
          if {$from_x <= $corner_x && $corner_x <= $to_x && $from_y <= $low_y && $low_y <= $to_y} {
            set covered 1
            break
          }
        }
        if {$covered} {
          continue
        }
        set spot [spare_spot $corner_x $low_y]
        if {$spot eq ""} {
          set failed($corner_x,$low_y) 1
          continue
        }
        set box [[spare_small {*}$spot] getBBox]
        lappend round [spare_corners [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr placed
      }
    }
    if {!$placed} {
      break
    }
    incr added $placed
  }
  puts "spares: $added small gates for squares off the lattice"
  if {[array size failed]} {
    puts "spares: [array size failed] bare squares have no free site for a small gate"
  }
}

# Hold the rule in its potential form
# Every square of 30 um, wherever it stands, that holds room for the smallest logic cell in a row,
# taps and macros aside, must hold a spare gate, so that cells added later anywhere stay covered.
proc spare_verify {} {
  global spare_block
  spare_pieces verify
  spare_needs
  set regions [spare_exact_bare]
  set dbu [$spare_block getDbUnitsPerMicron]
  set corners {}
  foreach region $regions {
    lassign $region low_y high_y pieces
    foreach piece $pieces {
      lappend corners [list [lindex $piece 0] [lindex $piece 1] $low_y $high_y]
    }
  }
  puts "spares: [llength $corners] runs of squares with free rows without a spare gate"
  foreach corner [lrange $corners 0 9] {
    puts [format "spares: no spare gate in the squares with corners from x %.4f to %.4f um, y %.4f to %.4f um" \
      {*}[lmap value $corner {expr {$value / (2.0 * $dbu)}}]]
  }
  if {[llength $corners]} {
    error "spares: [llength $corners] runs of squares with free rows hold no spare gate"
  }
}

# Report the spare cells and their share of the cell area
proc spare_report {least_share} {
  global spare_block spare_area
  set dbu [$spare_block getDbUnitsPerMicron]
  set cell_area 0.0
  set clusters 0
  set small 0
  foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {^spare_[0-9]+_sdfhx1_} [$inst getName]]} {
      incr clusters
    } elseif {[regexp {^spare_[0-9]+_(invxp33|nand2xp33|nor2xp33)_0$} [$inst getName]]} {
      incr small
    }
  }
  set share [expr {$spare_area / $cell_area}]
  puts [format "spares: %d clusters, %d small gates, %.1f um2, %.2f%% of %.1f um2 of cells" \
    $clusters $small $spare_area [expr {100.0 * $share}] $cell_area]
  if {$share < $least_share} {
    error "spares: below [expr {100 * $least_share}]% of the cell area"
  }
}
