# Top crosstalk bound and estimate

source flow/common/platform.tcl
source flow/top/config.tcl
source flow/top/views.tcl
source flow/top/scenes.tcl

set stage $::env(STAGE)
set report_file $::env(REPORT_FILE)
set report_base [file rootname $report_file]
file mkdir [file dirname $report_file]

# Choose the readings that decide
# The bound decides by default, and COUPLING_VERDICT=estimate lets the estimate decide instead.
set verdict [expr {[info exists ::env(COUPLING_VERDICT)] ? $::env(COUPLING_VERDICT) : "bound"}]
if {$verdict ni {bound estimate}} {
  error "coupling: COUPLING_VERDICT is $verdict, not bound or estimate"
}

# Open the stage in both modes at SS and FF
open_top_scenes $stage
set ::clock_tree_built 1
read_modes

# Extract every coupling as a pair of nets
# The threshold is zero, because the default one adds about a quarter of the top's coupling to the
# nets' ground capacitance, out of reach of the factors below. COUPLING_SPEF names a file to time
# in place of a fresh extraction.
if {[info exists ::env(COUPLING_SPEF)]} {
  set spef $::env(COUPLING_SPEF)
} else {
  set spef $report_base.spef
  set extraction_options [list -ext_model_file $platform_dir/rcx_patterns.rules -coupling_threshold 0]
  source tools/extraction_options.tcl
  extract_parasitics {*}$extraction_options
  write_spef $spef
}
puts "coupling: reading the couplings of $spef"

# Collect the clock nets
set block [ord::get_db_block]
set clock_nets {}
set routed_clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
    if {[$net getWire] ne "NULL"} {
      lappend routed_clock_nets [$net getName]
    }
  }
}

# Count the register clock pins on other nets
set stray_clock_pins 0
foreach pin [all_registers -clock_pins] {
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    incr stray_clock_pins
  }
}

# Sum the ground and coupling capacitance of each net
# A coupling is a *CAP entry with two nodes, the first on the net of its section and the second on
# another net. The clock nets' sections are copied to a file of their own, so that the clock can
# take a factor apart from the data nets.
proc read_couplings {spef clock_nets clock_spef} {
  set clocks [dict create]
  foreach name $clock_nets {
    dict set clocks $name 1
  }
  set in [open $spef]
  set out [open $clock_spef w]
  set names [dict create]
  set scale ""
  set section header
  set copy 1
  set nets {}
  set clock_sections {}
  set entries 0
  set number 0
  while {[gets $in line] >= 0} {
    incr number
    set fields [regexp -all -inline {\S+} $line]
    set keyword [lindex $fields 0]
    if {![llength $fields] || [string match //* $keyword]} {
      continue
    }
    switch -glob -- $keyword {
      *C_UNIT {
        set units {FF 1.0 PF 1000.0}
        if {![dict exists $units [lindex $fields 2]]} {
          error "coupling: $spef line $number: unknown capacitance unit [lindex $fields 2]"
        }
        set scale [expr {[lindex $fields 1] * [dict get $units [lindex $fields 2]]}]
      }
      *NAME_MAP {
        set section names
      }
      *PORTS - *POWER_NETS - *GROUND_NETS {
        set section ports
      }
      *D_NET {
        if {$scale eq ""} {
          error "coupling: $spef has no *C_UNIT before its first net"
        }
        set net [lindex $fields 1]
        set name [string map {\\ {}} [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]]
        set total [expr {[lindex $fields 2] * $scale}]
        set ground 0.0
        set coupling 0.0
        set pins [dict create]
        set copy [dict exists $clocks $name]
        if {$copy} {
          lappend clock_sections $name
        }
        set section net
      }
      *CONN {
        set section conn
      }
      *CAP {
        set section cap
      }
      *RES {
        set section res
      }
      *END {
        lappend nets [list $name $total $ground $coupling]
        set section between
      }
      *R_NET - *D_PNET - *R_PNET - *INDUC {
        error "coupling: $spef line $number: $keyword sections are not read"
      }
      default {
        switch -- $section {
          header - ports - res {}
          names {
            dict set names $keyword [lindex $fields 1]
          }
          conn {
            if {$keyword ni {*I *P *N}} {
              error "coupling: $spef line $number: unread connection \"$line\""
            }
            dict set pins [lindex $fields 1] 1
          }
          cap {
            set value [lindex $fields end]
            if {[llength $fields] ni {3 4} || ![string is double -strict $value]} {
              error "coupling: $spef line $number: unread capacitance \"$line\""
            }
            if {[llength $fields] == 3} {
              set ground [expr {$ground + $value * $scale}]
            } else {
              set own {}
              foreach node [lrange $fields 1 2] {
                lappend own [expr {[dict exists $pins $node] || [string range $node 0 [string last : $node]-1] eq $net}]
              }
              if {$own ne {1 0}} {
                error "coupling: $spef line $number: the capacitor does not join net $name to another net"
              }
              set coupling [expr {$coupling + $value * $scale}]
              incr entries
            }
          }
          default {
            error "coupling: $spef line $number: unread line \"$line\""
          }
        }
      }
    }
    if {$copy} {
      puts $out $line
    }
  }
  close $in
  close $out
  if {$section ni {between header}} {
    error "coupling: $spef ends inside a section"
  }
  return [list $nets $entries $clock_sections]
}

# Refuse a file without couplings
# A factor on couplings that the file lacks changes nothing, and the bound would read as the
# reference.
set clock_spef ${report_base}_clock.spef
lassign [read_couplings $spef $clock_nets $clock_spef] nets entries clock_sections
if {$entries == 0} {
  error "coupling: $spef holds no coupling capacitor between two nets, so it gives no bound"
}
foreach name $routed_clock_nets {
  if {$name ni $clock_sections} {
    error "coupling: routed clock net $name has no section in $spef"
  }
}

# Sum the capacitance of all nets and of the clock nets
set totals {total 0.0 ground 0.0 coupling 0.0 clock_total 0.0 clock_coupling 0.0}
foreach entry $nets {
  lassign $entry name total ground coupling
  dict set totals total [expr {[dict get $totals total] + $total}]
  dict set totals ground [expr {[dict get $totals ground] + $ground}]
  dict set totals coupling [expr {[dict get $totals coupling] + $coupling}]
  if {$name in $clock_sections} {
    dict set totals clock_total [expr {[dict get $totals clock_total] + $total}]
    dict set totals clock_coupling [expr {[dict get $totals clock_coupling] + $coupling}]
  }
}
puts [format "coupling: %d nets, %d coupling entries, %.3f pF of %.3f pF in couplings (%.1f%%)" [llength $nets] \
  $entries [expr {[dict get $totals coupling] / 1000}] [expr {[dict get $totals total] / 1000}] \
  [expr {100.0 * [dict get $totals coupling] / [dict get $totals total]}]]

# Time each reading of the couplings
# The late side takes the first factor and the early side the second, on the data nets and on the
# clock nets apart. The hold check times its capture clock on the late side, so a factor there
# moves hold too.
set readings {
  reference         1 1 1 1
  bound             2 0 2 0
  "data nets only"  2 0 1 1
  "clock nets only" 1 1 2 0
}
set checks {func_ss max setup shift_ss max setup func_ff min hold shift_ff min hold}

# Read the couplings with one factor for each side and kind of net
proc read_factors {spef clock_spef data_late data_early clock_late clock_early} {
  read_spef -max -coupling_reduction_factor $data_late $spef
  read_spef -min -coupling_reduction_factor $data_early $spef
  read_spef -max -coupling_reduction_factor $clock_late $clock_spef
  read_spef -min -coupling_reduction_factor $clock_early $clock_spef
}

# Find the worst paths of a check, to one end if given
# Each path is kept as its slack, start and end, because the path itself goes stale once the
# parasitics are read again.
proc worst_paths {scene delay count {to {}}} {
  set_mode [lindex [split $scene _] 0]
  set options [list -path_delay $delay -scenes $scene -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  if {[llength $to]} {
    lappend options -to $to
  }
  set paths {}
  foreach path [find_timing_paths {*}$options] {
    lappend paths [list [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [$path endpoint]]
  }
  return [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]]
}

# Write the worst paths of each scene in full
proc report_worst_paths {base} {
  set_mode func
  report_checks -path_delay max -scenes func_ss -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > ${base}_setup.rpt
  report_checks -path_delay min -scenes func_ff -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > ${base}_hold.rpt
  set_mode shift
  report_checks -path_delay max -scenes shift_ss -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -digits 1 > ${base}_shift_setup.rpt
  report_checks -path_delay min -scenes shift_ff -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -digits 1 > ${base}_shift_hold.rpt
}

# Time a reading's worst paths again at the same ends
proc path_lines {checks paths} {
  set lines {}
  foreach {scene delay check} $checks {
    foreach entry [dict get $paths $scene] {
      lassign $entry slack start end
      set reference [lindex [worst_paths $scene $delay 1 $end] 0 0]
      if {$reference eq ""} {
        error "coupling: no $check path to [get_full_name $end] in $scene"
      }
      lappend lines [list $scene $check $slack $reference $start [get_full_name $end]]
    }
  }
  return $lines
}

set worst [dict create]
set bound_paths [dict create]
foreach {label data_late data_early clock_late clock_early} $readings {
  read_factors $spef $clock_spef $data_late $data_early $clock_late $clock_early
  report_scenes "coupling: $label"
  foreach {scene delay check} $checks {
    set paths [worst_paths $scene $delay 5]
    if {![llength $paths]} {
      error "coupling: no $check path in $scene"
    }
    dict set worst $label $scene [lindex $paths 0 0]
    if {$label eq "bound"} {
      dict set bound_paths $scene $paths
    }
  }

  # Report the bound's worst paths in full
  if {$label eq "bound"} {
    report_worst_paths $report_base
  }
}

# Time the bound's worst ends in the reference
read_factors $spef $clock_spef 1 1 1 1
set bound_lines [path_lines $checks $bound_paths]

# Time the crosstalk estimate with timing windows
# The router's estimate adds delay to the reference's parasitics, from the neighbours in the routed
# wires whose timing windows meet the edge. It is timed once more with crosstalk left out.
# CROSSTALK_FACTOR 1 counts no crosstalk, and the estimate must then be refused as equal to the
# reference.
set crosstalk_factor [expr {[info exists ::env(CROSSTALK_FACTOR)] ? $::env(CROSSTALK_FACTOR) : 2}]
set window_paths [dict create]
foreach {label crosstalk_window} {"estimate without crosstalk" 0 estimate 1} {
  source tools/crosstalk_window.tcl
  report_scenes "coupling: $label"
  foreach {scene delay check} $checks {
    set paths [worst_paths $scene $delay 5]
    if {![llength $paths]} {
      error "coupling: no $check path in $scene ($label)"
    }
    dict set worst $label $scene [lindex $paths 0 0]
    if {$label eq "estimate"} {
      dict set window_paths $scene $paths
    }
  }
}
report_worst_paths ${report_base}_estimate

# Time the estimate's worst ends in the reference
set crosstalk_window off
source tools/crosstalk_window.tcl
report_scenes "coupling: reference again"
foreach {scene delay check} $checks {
  dict set worst "reference again" $scene [lindex [worst_paths $scene $delay 1] 0 0]
}
set window_lines [path_lines $checks $window_paths]

# Refuse an estimate that carries more than crosstalk, or none
# The reading without crosstalk, and the reference once the estimate is cleared, must both give
# the reference. A difference under 0.05 ps, half the report's last digit, counts as none.
set largest_difference 0.0
foreach {scene delay check} $checks {
  set reference [dict get $worst reference $scene]
  foreach label {"estimate without crosstalk" "reference again"} {
    set slack [dict get $worst $label $scene]
    if {$slack eq "" || abs($slack - $reference) >= 0.05} {
      set shown [expr {$slack eq "" ? "no path" : [format "%.1f ps" $slack]}]
      error [format "coupling: %s %s is %s in the %s and %.1f ps in the reference, so the estimate does not\
        add crosstalk alone" $scene $check $shown $label $reference]
    }
  }
  set largest_difference [expr {max($largest_difference, abs([dict get $worst estimate $scene] - $reference))}]
}
foreach line $window_lines {
  lassign $line scene check slack reference
  set largest_difference [expr {max($largest_difference, abs($slack - $reference))}]
}
if {$largest_difference < 0.05} {
  error "coupling: the crosstalk estimate equals the reference at every worst slack and path, so it estimates nothing"
}
puts [format "coupling: the crosstalk estimate differs from the reference by up to %.1f ps" $largest_difference]

# Rank the nets by coupling
proc share {entry} {
  lassign $entry name total ground coupling
  expr {$total > 0 ? $coupling / $total : 0.0}
}

proc net_line {entry clock_sections} {
  lassign $entry name total ground coupling
  format "%9.2f %9.2f %6.1f%%  %s%s" $total $coupling [expr {100.0 * [share $entry]}] $name \
    [expr {$name in $clock_sections ? " (clock)" : ""}]
}

set by_coupling [lrange [lsort -real -decreasing -index 3 $nets] 0 19]
set largest [lrange [lsort -real -decreasing -index 1 $nets] 0 [expr {[llength $nets] / 10 - 1}]]
set by_share [lrange [lsort -real -decreasing -command {apply {{a b} {
  set difference [expr {[share $a] - [share $b]}]
  expr {$difference < 0 ? -1 : ($difference > 0 ? 1 : 0)}
}}} $largest] 0 19]

# Collect the negative worst slacks of a reading
proc negative_slacks {worst label checks} {
  set negative {}
  foreach {scene delay check} $checks {
    set slack [dict get $worst $label $scene]
    if {$slack < 0} {
      lappend negative [format "%s %s %.1f ps (%s)" $scene $check $slack $label]
    }
  }
  return $negative
}

# Write the summary
set report [open $report_file w]
puts $report "Stage $stage of $design in $results_dir, couplings from $spef"
puts $report ""
puts $report "Capacitance of the extraction"
puts $report [format "  %-38s %9d" nets [llength $nets]]
puts $report [format "  %-38s %9d" "coupling entries (each at both nets)" $entries]
puts $report [format "  %-38s %9.3f pF" "wire capacitance" [expr {[dict get $totals total] / 1000}]]
puts $report [format "  %-38s %9.3f pF" "ground capacitance" [expr {[dict get $totals ground] / 1000}]]
puts $report [format "  %-38s %9.3f pF, %.1f%% of the wire" "coupling capacitance" \
  [expr {[dict get $totals coupling] / 1000}] [expr {100.0 * [dict get $totals coupling] / [dict get $totals total]}]]
puts $report [format "  %-38s %9d" "clock nets" [llength $clock_sections]]
puts $report [format "  %-38s %9.3f pF, %.1f%% of their wire" "clock nets' coupling capacitance" \
  [expr {[dict get $totals clock_coupling] / 1000}] \
  [expr {100.0 * [dict get $totals clock_coupling] / max([dict get $totals clock_total], 1e-9)}]]
puts $report [format "  %-38s %9d" "register clock pins off clock nets" $stray_clock_pins]
puts $report ""
puts $report "Worst slack in ps by reading (factors late/early on data nets, then on clock nets)"
puts $report [format "  %-16s %-9s %-9s %14s %14s %14s %14s" reading data clock "func_ss setup" "shift_ss setup" \
  "func_ff hold" "shift_ff hold"]
foreach {label data_late data_early clock_late clock_early} $readings {
  set line [format "  %-16s %-9s %-9s" $label $data_late/$data_early $clock_late/$clock_early]
  foreach {scene delay check} $checks {
    append line [format " %14.1f" [dict get $worst $label $scene]]
  }
  puts $report $line
}
puts $report ""
puts $report "Five worst paths of each check under the bound, with the reference slack at the same end"
puts $report [format "  %-8s %-5s %9s %9s  %s" scene check "bound ps" "ref ps" path]
foreach line $bound_lines {
  lassign $line scene check slack reference start end
  puts $report [format "  %-8s %-5s %9.1f %9.1f  %s -> %s" $scene $check $slack $reference $start $end]
}
puts $report ""
puts $report "Crosstalk estimate with timing windows at factor $crosstalk_factor, on the reference's parasitics, not a bound"
puts $report [format "  %-34s %14s %14s %14s %14s" reading "func_ss setup" "shift_ss setup" "func_ff hold" "shift_ff hold"]
foreach label {reference "estimate without crosstalk" estimate "estimate less reference"} {
  set line [format "  %-34s" $label]
  foreach {scene delay check} $checks {
    if {$label eq "estimate less reference"} {
      set slack [expr {[dict get $worst estimate $scene] - [dict get $worst reference $scene]}]
    } else {
      set slack [dict get $worst $label $scene]
    }
    append line [format " %14.1f" $slack]
  }
  puts $report $line
}
puts $report ""
puts $report "Five worst paths of each check under the estimate, with the reference slack at the same end"
puts $report [format "  %-8s %-5s %9s %9s %9s  %s" scene check "est ps" "ref ps" "diff ps" path]
foreach line $window_lines {
  lassign $line scene check slack reference start end
  puts $report [format "  %-8s %-5s %9.1f %9.1f %9.1f  %s -> %s" $scene $check $slack $reference \
    [expr {$slack - $reference}] $start $end]
}
puts $report ""
puts $report "Nets with the largest coupling capacitance"
puts $report [format "  %9s %9s %7s  %s" "total fF" "coupl fF" share net]
foreach entry $by_coupling {
  puts $report "  [net_line $entry $clock_sections]"
}
puts $report ""
puts $report "Nets with the largest coupling share, among the tenth of the nets with the most capacitance"
puts $report [format "  %9s %9s %7s  %s" "total fF" "coupl fF" share net]
foreach entry $by_share {
  puts $report "  [net_line $entry $clock_sections]"
}
puts $report ""
set negative {}
foreach {label data_late data_early clock_late clock_early} $readings {
  lappend negative {*}[negative_slacks $worst $label $checks]
}
set estimate_negative [negative_slacks $worst estimate $checks]
if {[llength $negative]} {
  puts $report "result: fail, [llength $negative] negative worst slacks: [join $negative {, }]"
} else {
  puts $report "result: pass"
}
if {[llength $estimate_negative]} {
  puts $report "estimate result: fail, [llength $estimate_negative] negative worst slacks: [join $estimate_negative {, }]"
} else {
  puts $report "estimate result: pass"
}
close $report
puts "coupling: wrote $report_file"

# Fail on negative slack once every report is written
if {$verdict eq "estimate"} {
  set negative $estimate_negative
}
if {[llength $negative]} {
  error "coupling: negative slack, [join $negative {, }]"
}
puts "coupling: no negative slack in the $verdict"
