# Top timing by register group and port group

source flow/common/platform.tcl
source flow/top/config.tcl
source flow/top/views.tcl
source flow/top/scenes.tcl

set stage $::env(STAGE)
set report_file $::env(REPORT_FILE)
set routed [regexp {^[67]_} $stage]

# Open the stage in both modes at SS and FF
# Before the tree the clocks are ideal, so the figures hold uncertainty and derates but no skew.
open_top_scenes $stage
if {![string match 4_* $stage]} {
  set ::clock_tree_built 1
  read_modes
}

# Take the extracted wires of a routed stage, and global routes before that
# A fresh global route of a saved placement runs some long wires with more detour than the stage's
# own route did, so the placed slack here can read 20 to 35 ps below the stage's report.
if {$routed} {
  set spef $results_dir/$stage.spef
  if {![file exists $spef]} {
    error "groups: $spef is missing"
  }
  read_spef $spef
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route
  estimate_parasitics -global_routing
}

# Collect the start and end points of each group
proc unit_registers {prefix} {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[string match $prefix [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  if {![llength $cells]} {
    error "groups: no register matches $prefix"
  }
  return $cells
}

proc partition_pins {direction} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells u_partition_*]] {
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq $direction && ![regexp {/(clk|scan_in\[.*\]|scan_out\[.*\]|scan_en)$} $name]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc group_ends {} {
  set clk_registers [all_registers -clock [get_clocks clk] -cells]
  set axi_registers [all_registers -clock [get_clocks axi_clk] -cells]
  set core_starts [concat $clk_registers [partition_pins output]]
  set own_registers {}
  foreach cell $clk_registers {
    if {![string match u_* [get_full_name $cell]]} {
      lappend own_registers $cell
    }
  }
  set axi_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
                 s_axi_arvalid s_axi_araddr[*] s_axi_rready}
  return [list \
    sequencer            $core_starts                    [unit_registers u_sequencer.*] \
    distribution         $core_starts                    [unit_registers u_distribution.*] \
    "to partitions"      $core_starts                    [partition_pins input] \
    "output stage"       $core_starts                    [unit_registers u_output_stage.*] \
    "AXI slave"          $axi_registers                  [unit_registers u_axi_slave.*] \
    registers            $clk_registers                  [unit_registers u_registers.*] \
    "top registers"      $clk_registers                  $own_registers \
    "axi_clk to clk"     $axi_registers                  $clk_registers \
    "clk to axi_clk"     $clk_registers                  $axi_registers \
    "trigger inputs"     [get_ports {trig_strobe trig_set[*]}] {} \
    "sample outputs"     {}                              [get_ports {tx_data[*] tx_tag[*] tx_frame[*] tx_valid[*]}] \
    "AXI inputs"         [get_ports $axi_ports]          {} \
    "AXI outputs"        {}                              [get_ports {s_axi_awready s_axi_wready s_axi_b* s_axi_arready s_axi_r*}] \
    "reset inputs"       [get_ports {rst_n s_axi_aresetn}] {} \
    "scan inputs"        [get_ports {scan_in[*]}]        {} \
    "scan outputs"       {}                              [get_ports {scan_out[*]}]]
}

# Find the worst path and the failing ends of a group in one scene
proc group_slack {scene delay from to} {
  set options [list -path_delay $delay -scenes $scene -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $from]} {
    lappend options -from $from
  }
  if {[llength $to]} {
    lappend options -to $to
  }
  set worst ""
  set start ""
  set end ""
  set failing 0
  foreach path [find_timing_paths {*}$options] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set start [get_full_name [$path startpoint]]
      set end [get_full_name [$path endpoint]]
    }
  }
  return [list $worst $failing $start $end]
}

set checks {func_ss max setup shift_ss max setup func_ff min hold shift_ff min hold}
set report [open $report_file w]
puts $report "Stage $stage, [expr {[string match 4_* $stage] ? {ideal clocks} : {propagated clocks}}],\
  [expr {$routed ? {extracted wires} : {global routes}}]"
puts $report ""
puts $report [format "%-16s %-8s %-5s %9s %8s  %s" group scene check "slack ps" failing "worst path"]
foreach {scene delay check} $checks {
  set_mode [lindex [split $scene _] 0]
  foreach {group from to} [group_ends] {
    lassign [group_slack $scene $delay $from $to] worst failing start end
    if {$worst eq ""} {
      set line [format "%-16s %-8s %-5s %9s %8s  %s" $group $scene $check - - "no path"]
    } else {
      set line [format "%-16s %-8s %-5s %9.1f %8d  %s -> %s" $group $scene $check $worst $failing $start $end]
    }
    puts $report $line
    puts "groups: $line"
  }
}

# List the ten worst setup paths at SS with their delays
# The delay runs from the start pin (a register's output or an input port) to the end, so it
# leaves out the clock path and clock to Q, and the cells are those after the start pin.
set_mode func
set paths {}
foreach path [find_timing_paths -path_delay max -scenes func_ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  lappend paths [list [sta::time_sta_ui [$path slack]] $path]
}
set paths [lrange [lsort -real -index 0 $paths] 0 9]
puts $report ""
puts $report "Ten worst setup paths in func_ss"
puts $report [format "%9s %9s %9s %6s  %s" "slack ps" "delay ps" "arrive ps" cells path]
foreach entry $paths {
  lassign $entry slack path
  set points [get_property $path points]
  set first [get_property [lindex $points 0] arrival]
  set arrival [get_property $path arrival]
  set cells [expr {([llength $points] - 1) / 2}]
  set line [format "%9.1f %9.1f %9.1f %6d  %s -> %s" $slack [expr {$arrival - $first}] $arrival $cells \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  puts $report $line
  puts "groups: $line"
}
close $report
report_checks -path_delay max -scenes func_ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [file rootname $report_file]_paths.rpt
puts "groups: wrote $report_file"
