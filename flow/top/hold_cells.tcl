# Top hold cells by path group

source flow/common/platform.tcl
source flow/top/config.tcl
source flow/top/views.tcl
source flow/top/scenes.tcl

set stage $::env(STAGE)
set report_file $::env(REPORT_FILE)
set report_base [file rootname $report_file]
set names_dir $::env(HOLD_NAMES_DIR)
set stages {5_cts 6_2_route 6_3_eco}

# Open the stage in both modes
open_top_scenes $stage
set ::clock_tree_built 1
read_modes

# Collect the hold cells
# The hold repair of the clock tree, route and ECO stages names every cell it inserts hold*.
set hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_cells [$inst getName]
  }
}
set hold_cells [lsort -dictionary $hold_cells]
if {![llength $hold_cells]} {
  error "hold cells: $results_dir/$stage.odb holds no hold cell"
}
puts "hold cells: [llength $hold_cells] hold cells in $results_dir/$stage.odb"

# Find the stage that inserted each cell
# Each stage database lists the hold cells that it holds, and a cell belongs to the first stage
# whose database holds a cell of its name.
foreach name $hold_cells {
  set inserted($name) ""
}
foreach step $stages {
  set file $names_dir/hold_cells_names_$step.txt
  if {![file exists $file]} {
    error "hold cells: $file is missing"
  }
  set stream [open $file]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  set found 0
  foreach name $names {
    if {[info exists inserted($name)] && $inserted($name) eq ""} {
      set inserted($name) $step
      incr found
    }
  }
  puts "hold cells: [llength $names] hold cells in $step, $found of them first there and still in $stage"
}
foreach name $hold_cells {
  if {$inserted($name) eq ""} {
    error "hold cells: $name is in no stage database of [join $stages {, }]"
  }
}

# Take the extracted wires of a routed stage, and global routes of the clock tree stage
# A fresh global route differs from the stage's own, so the clock tree stage's slacks here can
# differ from its log by several picoseconds.
set routed [expr {![regexp {^[45]_} $stage]}]
if {$routed} {
  set spef $results_dir/$stage.spef
  if {![file exists $spef]} {
    error "hold cells: $spef is missing"
  }
  read_spef $spef
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route
  estimate_parasitics -global_routing
}

# Add up the delay of the hold cells on a path
# Each cell's delay runs from its input to its output, and the wires between cells are left out.
proc hold_delay {path} {
  set total 0.0
  set count 0
  set previous ""
  set previous_arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set cell [file dirname $pin]
    if {[string match hold* $cell] && $previous eq $cell} {
      set total [expr {$total + $arrival - $previous_arrival}]
      incr count
    }
    set previous $cell
    set previous_arrival $arrival
  }
  return [list $count $total]
}

# Find the worst hold path through each cell in both modes at both corners
# A cell that serves several paths is counted once, with the path of least slack. A cell is not
# needed when the worst path through it in every scene keeps the margin without all the hold cells
# on it. Other paths through the cell, and the change of wires and loads, are left out of that.
set hold_scenes {func_ff shift_ff func_ss shift_ss}
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0}]
foreach name $hold_cells {
  set unneeded($name) 1
}
foreach scene $hold_scenes {
  set_mode [lindex [split $scene _] 0]
  foreach name $hold_cells {
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set least ""
    foreach path [find_timing_paths -path_delay min -through $output -scenes $scene \
                    -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$least eq "" || $slack < [lindex $least 0]} {
        set least [list $slack $path]
      }
    }
    if {$least eq ""} {
      continue
    }
    lassign $least slack path
    if {$slack - [lindex [hold_delay $path] 1] < $margin} {
      set unneeded($name) 0
    }
    if {![info exists worst($name)] || $slack < [lindex $worst($name) 0]} {
      set worst($name) [list $slack $scene $path]
    }
  }
}
set_mode func

# Sort a path into its group
# The port groups come first, so that a path from an input port counts with its input whatever it
# ends at. A crossing counts before the partition ports, and a path that meets a scan pin
# anywhere counts as scan.
set host_inputs {s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb s_axi_bready s_axi_arvalid
                 s_axi_araddr s_axi_rready}
set control_inputs {trig_strobe trig_set rst_n s_axi_aresetn}
proc port_name {pin} {
  regsub {\[[0-9]+\]$} $pin {} name
  return $name
}

proc path_pins {path} {
  lmap point [get_property $path points] {get_full_name [get_property $point pin]}
}

proc path_group {path} {
  global host_inputs control_inputs
  set pins [path_pins $path]
  set start [lindex $pins 0]
  set end [lindex $pins end]
  foreach pin $pins {
    if {[regexp {^(scan_in|scan_out)\[} $pin] || [regexp {^u_partition_[0-9]+/scan_(in|out)\[} $pin]} {
      return scan
    }
  }
  if {[regexp {/SI$} $end]} {
    return scan
  }
  if {[port_name $start] in $host_inputs} {
    return "host inputs"
  }
  if {[port_name $start] in $control_inputs} {
    return "trigger and reset inputs"
  }
  set from [get_name [get_property $path startpoint_clock]]
  set to [get_name [get_property $path endpoint_clock]]
  if {$from ne $to} {
    return "$from to $to"
  }
  foreach pin $pins {
    if {[regexp {^u_partition_[0-9]+/} $pin]} {
      return "partition ports"
    }
  }
  if {[llength [get_ports -quiet $end]]} {
    return "output ports"
  }
  if {[llength [get_ports -quiet $start]]} {
    return unclassified
  }
  return other
}

proc end_kind {path} {
  set end [lindex [path_pins $path] end]
  if {[llength [get_ports -quiet $end]]} {
    return "output port"
  }
  if {[regexp {^u_partition_[0-9]+/} $end]} {
    return "partition pin"
  }
  return "top register"
}

# Take the early clock arrival at the pin that launches a path
# A register or partition launches from its clock pin, and an input port from its own pin, whose
# arrival holds the budget's reference, the input delay and the driver.
proc launch_arrival {path scene} {
  set start [lindex [path_pins $path] 0]
  if {[llength [get_ports -quiet $start]]} {
    return [get_property [lindex [get_property $path points] 0] arrival]
  }
  set instance [file dirname $start]
  set clock_pin [get_pins -quiet -of_objects [get_cells $instance] -filter "name == CLK || name == clk"]
  if {[llength $clock_pin] != 1} {
    error "hold cells: no clock pin on $instance, which launches a path"
  }
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $clock_pin}
  if {![regexp {\((clk|axi_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "hold cells: no rising clock arrival at [get_full_name $clock_pin] in $scene"
  }
  return $early
}

# Break down a path into its clock and data figures
# The check is met when the data arrives after the capture clock plus the uncertainty and hold
# time, less the reconvergence credit. The derate is what the 5% early and late derates take from
# the launch and add to the capture clock arrival, and the skew is what stays between the two
# without them.
proc path_figures {path scene} {
  lassign [hold_delay $path] cells delay
  set slack [get_property $path slack]
  set launch [launch_arrival $path $scene]
  set start [get_property [lindex [get_property $path points] 0] arrival]
  set capture [sta::time_sta_ui [$path target_clk_arrival]]
  set margin [sta::time_sta_ui [$path margin]]
  set credit [expr {-[sta::time_sta_ui [$path crpr]]}]
  set required [sta::time_sta_ui [$path data_required_time]]
  set arrival [sta::time_sta_ui [$path data_arrival_time]]
  set uncertainty [expr {$required - $capture - $margin + $credit}]
  set derate [expr {$launch * 0.05 / 0.95 + $capture * 0.05 / 1.05}]
  set skew [expr {$capture / 1.05 - $launch / 0.95}]
  return [list $slack $cells $delay [expr {$slack - $delay}] $launch $start $capture $skew $derate $credit \
    $uncertainty $margin [expr {$arrival - $start - $delay}]]
}

proc figures_line {group scene figures} {
  format "%-24s %-8s %7.1f %5d %7.1f %8.1f %8.1f %8.1f %8.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f" $group $scene {*}$figures
}

proc figures_header {} {
  format "%-24s %-8s %7s %5s %7s %8s %8s %8s %8s %6s %6s %6s %6s %6s %6s" group scene slack cells delay without \
    launch start capture skew derate credit uncert hold data
}

# Write a path with its clocks expanded
proc write_path {stream title name scene path} {
  set pins [path_pins $path]
  set start [lindex $pins 0]
  if {[llength [get_ports -quiet $start]]} {
    set from [get_ports $start]
  } else {
    set from [get_cells [file dirname $start]]
  }
  set_mode [lindex [split $scene _] 0]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  with_output_to_variable text {
    report_checks -path_delay min -scenes $scene -from $from -through $output -to [lindex $pins end] \
      -format full_clock_expanded -digits 2
  }
  puts $stream "$title\n$text"
}

# Classify every cell
set groups {"clk to axi_clk" "axi_clk to clk" "host inputs" "trigger and reset inputs" "output ports"
            "partition ports" scan other unclassified}
set kinds {"top register" "partition pin" "output port"}
foreach group $groups {
  foreach key [concat [list total unneeded] $stages $kinds] {
    set count($group,$key) 0
  }
}
set list_stream [open ${report_base}_cells.txt w]
puts $list_stream [format "%-12s %-22s %-9s %-24s %-8s %8s %8s  %s" cell master stage group scene slack without \
  "start -> end"]
foreach name $hold_cells {
  set master [get_property [get_cells $name] ref_name]
  if {![info exists worst($name)]} {
    set group unclassified
    set line [format "%-12s %-22s %-9s %-24s %-8s %8s %8s  %s" $name $master $inserted($name) $group - - - \
      "no hold path"]
  } else {
    lassign $worst($name) slack scene path
    set group [path_group $path]
    set pins [path_pins $path]
    lassign [hold_delay $path] cells delay
    set without [expr {$slack - $delay}]
    incr count($group,[end_kind $path])
    set line [format "%-12s %-22s %-9s %-24s %-8s %8.1f %8.1f  %s -> %s" $name $master $inserted($name) $group \
      $scene $slack $without [lindex $pins 0] [lindex $pins end]]
    if {![info exists least_slack($group)] || $slack < [lindex $least_slack($group) 0]} {
      set least_slack($group) [list $slack $scene $path $name]
    }
    if {![info exists most_needed($group)] || $without < [lindex $most_needed($group) 0]} {
      set most_needed($group) [list $without $scene $path $name]
    }
  }
  incr count($group,total)
  incr count($group,$inserted($name))
  incr count($group,unneeded) $unneeded($name)
  puts $list_stream $line
}
close $list_stream

# Write the count by group, stage and end
set report [open $report_file w]
puts $report "Stage $stage, [expr {$routed ? {extracted wires} : {global routes}}], [llength $hold_cells] hold cells,\
  each counted once in the group of its"
puts $report "worst hold path in any of the scenes [join $hold_scenes {, }]"
puts $report ""
set header [format "%-24s %6s %6s %6s %6s %8s  %9s %9s %9s" group cells {*}[lmap step $stages {lindex [split $step _] end}] \
  unneeded register partition output]
puts $report $header
puts "hold cells: $header"
set total 0
foreach group $groups {
  set line [format "%-24s %6d %6d %6d %6d %8d  %9d %9d %9d" $group $count($group,total) \
    {*}[lmap step $stages {set count($group,$step)}] $count($group,unneeded) \
    {*}[lmap kind $kinds {set count($group,$kind)}]]
  puts $report $line
  puts "hold cells: $line"
  incr total $count($group,total)
}
puts $report [format "%-24s %6d" total $total]
puts $report ""
puts $report "Columns: the stage whose database first holds the cell; unneeded, the cells whose worst path in"
puts $report "every scene would keep $margin ps of hold without any hold cell on it; the end of the worst path"
puts $report "at a top register, a partition pin or an output port."

# Break down two paths of each group
# The least slack path is the group's worst end with its hold cells. The most needed path is the
# one that would miss hold by most without them.
set paths_stream [open ${report_base}_paths.rpt w]
foreach {title table} {"Least slack path of each group (ps)" least_slack
                       "Most needed path of each group (ps)" most_needed} {
  puts $report ""
  puts $report $title
  puts $report [figures_header]
  foreach group $groups {
    if {![info exists ${table}($group)]} {
      continue
    }
    lassign [set ${table}($group)] value scene path name
    set line [figures_line $group $scene [path_figures $path $scene]]
    puts $report $line
    puts "hold cells: $table: $line"
    write_path $paths_stream "Group $group, $table path through $name" $name $scene $path
  }
}
set_mode func
close $paths_stream
puts $report ""
puts $report "Columns: slack with the hold cells; cells and delay, the hold cells on the path and the sum of"
puts $report "their delays from input to output; without, the slack less that sum; launch, the early clock"
puts $report "arrival at the launching clock pin, or the arrival at the input pin; start, the arrival at the"
puts $report "start pin; capture, the late clock arrival at the capturing pin, or at the reference of an"
puts $report "output port; skew, capture less launch without derates; derate, what the 5% derates add to the"
puts $report "difference; credit, the clock reconvergence credit; uncert, the hold uncertainty; hold, the"
puts $report "hold time of the check; data, the delay from the start pin to the end less the hold cells."
close $report
puts "hold cells: wrote $report_file, ${report_base}_cells.txt and ${report_base}_paths.rpt"

# Stop on a cell that no group takes
if {$count(unclassified,total)} {
  error "hold cells: $count(unclassified,total) hold cells are unclassified, see ${report_base}_cells.txt"
}
