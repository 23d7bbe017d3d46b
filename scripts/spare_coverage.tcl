# Spare gate coverage

source flow/common/platform.tcl

# Coverage rule
# Every square of 30 um on the die that holds a logic cell must hold a spare gate, wherever it
# stands, also where it reaches past the core into the die's margin. A square holds a cell whose
# box lies wholly inside it. The spares, flops and ties included, must take 1.5% of the cell area.
set square_um 30.0
set least_share_percent 1.5

# Name the cells of the first 200 bare bands only, which bounds the time on a layout that is bare
# almost everywhere
set listed_bands 200

set layout $::env(LAYOUT)
set results_file $::env(RESULTS_FILE)
if {![file readable $layout]} {
  error "spares: cannot read $layout"
}
set started [clock milliseconds]

# Read the layout
# A DEF needs the kit's LEFs and those of any blocks it places (LEFS).
puts "spares: reading $layout"
switch -- [file extension $layout] {
  .odb {
    read_db $layout
  }
  .def {
    read_platform_lefs
    if {[info exists ::env(LEFS)]} {
      foreach lef $::env(LEFS) {
        if {![file readable $lef]} {
          error "spares: cannot read $lef"
        }
        read_lef $lef
      }
    }
    read_def $layout
  }
  default {
    error "spares: $layout is neither a .odb nor a .def"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "spares: $layout holds no design"
}
set instances [$block getInsts]
if {![llength $instances]} {
  error "spares: $layout places no cells"
}
if {![llength [$block getRows]]} {
  error "spares: $layout has no rows"
}

# Compare the cell count with the DEF's own
# The reader drops a component whose cell it does not know with only a warning.
if {[file extension $layout] eq ".def"} {
  set file [open $layout]
  set declared ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
      break
    }
  }
  close $file
  if {$declared ne [llength $instances]} {
    error "spares: $layout declares [expr {$declared eq {} ? {no} : $declared}] components, [llength $instances] were read"
  }
}

# Find the corners that squares on the die may take
# The die reaches past the core on every side, so a square may stand partly outside the core.
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set side [expr {round($square_um * $dbu)}]
set corner_x0 [$die xMin]
set corner_y0 [$die yMin]
set corner_x1 [expr {[$die xMax] - $side}]
set corner_y1 [expr {[$die yMax] - $side}]
if {$corner_x1 < $corner_x0 || $corner_y1 < $corner_y0} {
  error "spares: the die is smaller than one square"
}

# Find the corners of the squares that hold a box
# A square whose lower left corner is (X, Y) holds the box when X <= x0 and X + side >= x1, and
# the same in y, so these corners fill a rectangle. The coordinates are doubled, so that a corner
# half way between two box edges stands for every square between them, and the check covers
# every square, not only those on the database grid.
proc corner_box {box} {
  global side corner_x0 corner_y0 corner_x1 corner_y1
  lassign $box x0 y0 x1 y1
  set low_x [expr {2 * max($corner_x0, $x1 - $side)}]
  set high_x [expr {2 * min($corner_x1, $x0)}]
  set low_y [expr {2 * max($corner_y0, $y1 - $side)}]
  set high_y [expr {2 * min($corner_y1, $y0)}]
  if {$low_x > $high_x || $low_y > $high_y} {
    return ""
  }
  return [list $low_x $high_x $low_y $high_y]
}

# Sort the cells
# Logic is every standard cell but taps, fill, decaps, ties and the spares. A spare gate is a
# combinational spare, not a flop or tie. A spare in use counts as logic (a tie as a tie), no
# longer as a spare. The boxes are grouped by the span of corners in y, which is the same for
# every cell of a row.
set logic_cells 0
set gate_count 0
set spare_others 0
set used_spares 0
set outside 0
set cell_area 0
set spare_area 0

# Spares in use
# A spare is in use where one of its signal nets reaches a port or a cell that is not a spare, and
# also where it shares a net with a spare in use, so that a chain of spares counts whole. A tie's
# net passes nothing on, since one tie feeds many spares, and a gate whose input a change left on
# its tie is no sign that the other gates there are used. A spare flop's clock and scan pins are
# left out, because every spare flop sits on the clock and a scan chain. Its output always
# reaches the scan chain, so only its data input shows that a change took it into use, but its
# output passes use on to the spares that it drives.
set scan_pins {SE SI}
proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
proc is_tie {inst} {
  return [regexp {^TIE} [[$inst getMaster] getName]]
}
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[is_tie [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}
proc use_pins {inst} {
  global scan_pins
  set flop [is_flop $inst]
  set tie [is_tie $inst]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {$flop && [[$iterm getMTerm] getName] in $scan_pins} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    if {!$tie && [tied $net]} {
      continue
    }
    lappend pins $iterm
  }
  return $pins
}
set spare_cells {}
array set use_pin {}
foreach inst $instances {
  if {[string match spare_* [$inst getName]]} {
    lappend spare_cells $inst
    set pins([$inst getName]) [use_pins $inst]
    foreach iterm $pins([$inst getName]) {
      set use_pin([$inst getName]/[[$iterm getMTerm] getName]) 1
    }
  }
}
array set in_use {}
foreach inst $spare_cells {
  set flop [is_flop $inst]
  foreach iterm $pins([$inst getName]) {
    if {$flop && [[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      set in_use([$inst getName]) 1
    }
    foreach other [$net getITerms] {
      if {![string match spare_* [[$other getInst] getName]]} {
        set in_use([$inst getName]) 1
      }
    }
  }
}
set grown 1
while {$grown} {
  set grown 0
  foreach inst $spare_cells {
    set name [$inst getName]
    if {[info exists in_use($name)] || [is_tie $inst]} {
      continue
    }
    foreach iterm $pins($name) {
      foreach other [[$iterm getNet] getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {[info exists in_use($other_name)] && ![is_tie $other_inst]
            && [info exists use_pin($other_name/[[$other getMTerm] getName])]} {
          set in_use($name) 1
          set grown 1
        }
      }
    }
  }
}
set used_flops 0
foreach name [array names in_use] {
  if {[is_flop [$block findInst $name]]} {
    incr used_flops
  }
}
if {[array size in_use]} {
  set names [lsort [array names in_use]]
  puts "spares: in use: [join [lrange $names 0 19] {, }][expr {[llength $names] > 20 ? ", and [expr {[llength $names] - 20}] more" : ""}]"
}

foreach inst $instances {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set area [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cell_area $area
  set spare [string match spare_* [$inst getName]]
  if {$spare && [info exists in_use([$inst getName])]} {
    incr used_spares
    set spare 0
  }
  if {$spare} {
    incr spare_area $area
    if {[regexp {^(SDF|DFF|TIE)} $name]} {
      incr spare_others
      continue
    }
    incr gate_count
    set kind gate
  } elseif {[regexp {^TIE} $name]} {
    continue
  } else {
    incr logic_cells
    set kind logic
  }
  set corners [corner_box $box]
  if {$corners eq ""} {
    if {$kind eq "logic"} {
      incr outside
    }
    continue
  }
  lassign $corners low_x high_x low_y high_y
  lappend ${kind}_rows($low_y,$high_y) [list $low_x $high_x [$inst getName]]
}
set spare_percent [expr {$cell_area ? 100.0 * $spare_area / $cell_area : 0.0}]
puts [format "spares: %s, core %.3f x %.3f um, %d logic cells, %d spare gates, %d spare flops and ties (%.2f%% of the cell area), %d spares in use, %d of them flops" \
  [$block getName] [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $logic_cells \
  $gate_count $spare_others $spare_percent $used_spares $used_flops]
if {!$logic_cells} {
  error "spares: $layout holds no logic cells"
}
if {$outside} {
  puts "spares: $outside logic cells lie in no square on the die"
}

# Merge closed intervals that overlap or touch
proc merge {intervals} {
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

# Take the covered parts out of the needed ones
# Both lists are merged. The pieces left are closed on the doubled grid, so that an open gap
# between two covers keeps its odd points.
proc subtract {needs covers} {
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

proc points {intervals} {
  set total 0
  foreach interval $intervals {
    incr total [expr {[lindex $interval 1] - [lindex $interval 0] + 1}]
  }
  return $total
}

# Merge each row's corners in x
set events {}
foreach kind {logic gate} {
  foreach key [array names ${kind}_rows] {
    set ${kind}_union($key) [merge [lmap cell [set ${kind}_rows($key)] {lrange $cell 0 1}]]
    lassign [split $key ,] low_y high_y
    lappend starting($low_y) $key
    lappend ending($high_y) $key
    lappend events $low_y $high_y
  }
}
set events [lsort -integer -unique $events]

# Sweep the bands of rows from south to north
# In y the corners fall into the event values and the open gaps between them, and each holds the
# same rows. Where the rows change, the merged corners of the band's logic are held against those
# of its spare gates. The squares are counted on the doubled grid, whose points include a square
# of every content.
set squares [expr {(2 * ($corner_x1 - $corner_x0) + 1) * (2 * ($corner_y1 - $corner_y0) + 1)}]
set logic_squares 0
set bare_squares 0
set bands 0
set regions {}
set failing_bands 0
array set active {}
array set named {}
set changed 1
set needs {}
set bare {}
set need_points 0
set bare_points 0
puts "spares: sweeping [llength $events] band edges in y"
for {set index 0} {$index < [llength $events]} {incr index} {
  set y [lindex $events $index]
  set next [lindex $events [expr {$index + 1}]]
  foreach face {point gap} {
    if {$face eq "point"} {
      if {[info exists starting($y)]} {
        foreach key $starting($y) {
          incr active($key)
        }
        set changed 1
      }
      set low $y
      set high $y
    } else {
      if {[info exists ending($y)]} {
        foreach key $ending($y) {
          if {[incr active($key) -1] == 0} {
            unset active($key)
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

    # Hold the band's logic against its spare gates
    if {$changed} {
      set changed 0
      set needs {}
      set covers {}
      foreach key [array names active] {
        if {[info exists logic_union($key)]} {
          lappend needs {*}$logic_union($key)
        }
        if {[info exists gate_union($key)]} {
          lappend covers {*}$gate_union($key)
        }
      }
      set needs [merge $needs]
      set bare [subtract $needs [merge $covers]]
      set need_points [points $needs]
      set bare_points [points $bare]
      if {[llength $needs]} {
        incr bands
      }
      if {[llength $bare] && [incr failing_bands] <= $listed_bands} {
        foreach key [array names active] {
          if {![info exists logic_rows($key)]} {
            continue
          }
          foreach cell $logic_rows($key) {
            lassign $cell cell_low cell_high name
            foreach piece $bare {
              if {$cell_low <= [lindex $piece 1] && $cell_high >= [lindex $piece 0]} {
                set named($name) 1
                break
              }
            }
          }
        }
      }
    }
    set weight [expr {$high - $low + 1}]
    incr logic_squares [expr {$weight * $need_points}]
    if {[llength $bare]} {
      incr bare_squares [expr {$weight * $bare_points}]
      if {[llength $regions] && [lindex $regions end 2] eq $bare && [lindex $regions end 1] == $low - 1} {
        lset regions end 1 $high
      } else {
        lappend regions [list $low $high $bare]
      }
    }
  }
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# Report the bare squares
# Each region is a run of bands with the same bare corners in x, given by its lowest corner.
proc corner_text {doubled} {
  global dbu
  set digits [expr {$doubled % 2 ? 4 : 3}]
  return [format %.${digits}f [expr {$doubled / (2.0 * $dbu)}]]
}
set corners_listed {}
foreach region $regions {
  lassign $region low high pieces
  foreach piece $pieces {
    lappend corners_listed [list [corner_text [lindex $piece 0]] [corner_text [lindex $piece 1]] \
      [corner_text $low] [corner_text $high]]
  }
}
puts [format "spares: %d bands of rows, %s squares of %s um on a %.4f um grid of corners, %s of them hold logic, %s of those no spare gate" \
  $bands $squares $square_um [expr {0.5 / $dbu}] $logic_squares $bare_squares]
foreach corner [lrange $corners_listed 0 9] {
  puts [format "spares: no spare gate in the squares with corners from x %s to %s um, y %s to %s um" {*}$corner]
}
if {[llength $corners_listed] > 10} {
  puts "spares: and [expr {[llength $corners_listed] - 10}] more bare regions"
}
if {[array size named]} {
  puts "spares: [array size named] logic cells stand in bare squares[expr {$failing_bands > $listed_bands ? " of the first $listed_bands bare bands" : ""}]"
}
puts [format "spares: the check took %.1f s" $seconds]

# Write the figures
set verdict [expr {$bare_squares == 0 && $spare_percent >= $least_share_percent ? "PASS" : "FAIL"}]
set results [open $results_file w]
puts $results "design [$block getName]"
puts $results "layout $layout"
puts $results "square_um $square_um"
puts $results [format "corner_grid_um %.4f" [expr {0.5 / $dbu}]]
puts $results "logic_cells $logic_cells"
puts $results "logic_cells_in_no_square $outside"
puts $results "spare_gates $gate_count"
puts $results "spare_flops_and_ties $spare_others"
puts $results "spares_in_use $used_spares"
puts $results [format "spare_share_percent %.2f" $spare_percent]
puts $results "bands $bands"
puts $results "squares $squares"
puts $results "logic_squares $logic_squares"
puts $results "bare_squares $bare_squares"
puts $results "bare_bands $failing_bands"
puts $results "bare_regions [llength $corners_listed]"
foreach corner $corners_listed {
  puts $results "bare [lindex $corner 0] [lindex $corner 2] to [lindex $corner 1] [lindex $corner 3]"
}
foreach name [lsort [array names named]] {
  puts $results "bare_cell $name"
}
puts $results [format "seconds %.1f" $seconds]
puts $results "verdict $verdict"
close $results
puts "spares: wrote $results_file"

if {$bare_squares} {
  puts "spares: FAIL, $bare_squares of $logic_squares squares of logic hold no spare gate"
  exit 1
}
if {$spare_percent < $least_share_percent} {
  puts [format "spares: FAIL, the spares take %.2f%% of the cell area, below %.1f%%" $spare_percent $least_share_percent]
  exit 1
}
puts [format "spares: PASS, every one of %s squares of logic holds a spare gate, and the spares take %.2f%% of the cell area" \
  $logic_squares $spare_percent]
