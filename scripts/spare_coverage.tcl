# Spare gate coverage

source flow/common/platform.tcl

# Squares of the partition's floorplan check
# A 30 um square counts as logic where cells cover a fifth of it or more, squares are taken at
# 2 um steps, and each must hold a spare gate (a spare flop or tie does not count). A cell counts
# in the step bin of its lower left corner. Fillers and decaps are left out, because the final
# layout has them and the placed one that the partition's check reads does not.
set square_um 30.0
set step_um 2.0
set logic_share 0.2

set layout $::env(LAYOUT)
set results_file $::env(RESULTS_FILE)
if {![file readable $layout]} {
  error "spares: cannot read $layout"
}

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

# Bin the logic and the spare gates
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set step [expr {round($step_um * $dbu)}]
set span [expr {int($square_um / $step_um)}]
set bins_x [expr {([$die xMax] - [$die xMin]) / $step + 1}]
set bins_y [expr {([$die yMax] - [$die yMin]) / $step + 1}]
set threshold [expr {round($logic_share * $square_um * $square_um * $dbu * $dbu)}]
array set area {}
array set gates {}
set logic_cells 0
set cell_area 0
set spare_area 0
set spare_gates 0
set spare_others 0
foreach inst $instances {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {([$box xMin] - [$die xMin]) / $step}],[expr {([$box yMin] - [$die yMin]) / $step}]"
  set cell [expr {[$box dx] * [$box dy]}]
  incr logic_cells
  incr cell_area $cell
  if {![info exists area($key)]} {
    set area($key) 0
    set gates($key) 0
  }
  incr area($key) $cell
  if {[string match spare_* [$inst getName]]} {
    incr spare_area $cell
    if {[regexp {^(SDFH|TIE)} [$master getName]]} {
      incr spare_others
    } else {
      incr gates($key)
      incr spare_gates
    }
  }
}
set spare_percent [expr {$cell_area ? 100.0 * $spare_area / $cell_area : 0.0}]
puts [format "spares: %s, die %.3f x %.3f um, %d cells of logic (%.1f um2), %d spare gates, %d spare flops and ties (%.2f%% of the area)" \
  [$block getName] [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $logic_cells \
  [expr {$cell_area / double($dbu * $dbu)}] $spare_gates $spare_others $spare_percent]

# Sum the bins from the lower left corner
# Each square then costs four look-ups instead of 225.
for {set i 0} {$i <= $bins_x} {incr i} {
  set area_sum($i,0) 0
  set gate_sum($i,0) 0
}
for {set j 0} {$j <= $bins_y} {incr j} {
  set area_sum(0,$j) 0
  set gate_sum(0,$j) 0
}
for {set i 1} {$i <= $bins_x} {incr i} {
  for {set j 1} {$j <= $bins_y} {incr j} {
    set key "[expr {$i - 1}],[expr {$j - 1}]"
    set own_area [expr {[info exists area($key)] ? $area($key) : 0}]
    set own_gates [expr {[info exists gates($key)] ? $gates($key) : 0}]
    set area_sum($i,$j) [expr {$own_area + $area_sum([expr {$i - 1}],$j) + $area_sum($i,[expr {$j - 1}]) \
      - $area_sum([expr {$i - 1}],[expr {$j - 1}])}]
    set gate_sum($i,$j) [expr {$own_gates + $gate_sum([expr {$i - 1}],$j) + $gate_sum($i,[expr {$j - 1}]) \
      - $gate_sum([expr {$i - 1}],[expr {$j - 1}])}]
  }
}
proc window {sums i j} {
  global span
  upvar #0 $sums sum
  set x [expr {$i + $span}]
  set y [expr {$j + $span}]
  expr {$sum($x,$y) - $sum($i,$y) - $sum($x,$j) + $sum($i,$j)}
}

# Find the squares of logic without a spare gate
# The densest square and the squares with any logic at all are reported too, since a level with
# sparse logic can have no square above the threshold.
set squares 0
set logic_squares 0
set bare_squares {}
set occupied_squares 0
set occupied_bare 0
set densest {0 0 0}
for {set i 0} {$i + $span <= $bins_x} {incr i} {
  for {set j 0} {$j + $span <= $bins_y} {incr j} {
    incr squares
    set cover [window area_sum $i $j]
    if {$cover > [lindex $densest 0]} {
      set densest [list $cover $i $j]
    }
    if {$cover > 0} {
      incr occupied_squares
      if {[window gate_sum $i $j] == 0} {
        incr occupied_bare
      }
    }
    if {$cover < $threshold} {
      continue
    }
    incr logic_squares
    if {[window gate_sum $i $j] == 0} {
      lappend bare_squares [list [expr {$step_um * $i + [$die xMin] / double($dbu)}] \
        [expr {$step_um * $j + [$die yMin] / double($dbu)}]]
    }
  }
}
lassign $densest cover i j
set densest_percent [expr {100.0 * $cover / ($square_um * $square_um * $dbu * $dbu)}]
set densest_x [expr {$step_um * $i + [$die xMin] / double($dbu)}]
set densest_y [expr {$step_um * $j + [$die yMin] / double($dbu)}]
puts [format "spares: densest square from (%.1f, %.1f) um, %.1f%% covered, logic from %.0f%%" \
  $densest_x $densest_y $densest_percent [expr {100 * $logic_share}]]
puts "spares: $occupied_squares squares hold any logic, $occupied_bare of them no spare gate"
puts "spares: $squares squares of $square_um um at $step_um um steps, $logic_squares of them logic, [llength $bare_squares] of those without a spare gate"
foreach corner [lrange $bare_squares 0 9] {
  puts [format "spares: no spare gate in the square from (%.1f, %.1f) um" {*}$corner]
}
if {[llength $bare_squares] > 10} {
  puts "spares: and [expr {[llength $bare_squares] - 10}] more squares"
}

# Write the figures
set verdict [expr {$logic_squares > 0 && [llength $bare_squares] == 0 ? "PASS" : "FAIL"}]
set results [open $results_file w]
puts $results "design [$block getName]"
puts $results "layout $layout"
puts $results "square_um $square_um"
puts $results "step_um $step_um"
puts $results "logic_share $logic_share"
puts $results "logic_cells $logic_cells"
puts $results "spare_gates $spare_gates"
puts $results [format "spare_share_percent %.2f" $spare_percent]
puts $results "squares $squares"
puts $results [format "densest_square %.1f %.1f %.2f" $densest_x $densest_y $densest_percent]
puts $results "occupied_squares $occupied_squares"
puts $results "occupied_bare_squares $occupied_bare"
puts $results "logic_squares $logic_squares"
puts $results "bare_squares [llength $bare_squares]"
foreach corner $bare_squares {
  puts $results [format "bare %.1f %.1f" {*}$corner]
}
puts $results "verdict $verdict"
close $results
puts "spares: wrote $results_file"

if {$logic_squares == 0} {
  puts "spares: FAIL, no square reaches the logic threshold, so no square was checked"
  exit 1
}
if {[llength $bare_squares]} {
  puts "spares: FAIL, [llength $bare_squares] of $logic_squares squares of logic hold no spare gate"
  exit 1
}
puts "spares: PASS, every one of $logic_squares squares of logic holds a spare gate"
