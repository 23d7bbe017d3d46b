# Clock arrival across both levels

source flow/common/platform.tcl
source flow/common/scenes.tcl

set corner $::env(CORNER)
set flavour [dict get {ss SS ff FF} $corner]
set scene func_$corner

# Check the inputs
foreach name {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF FUNC_SDC} {
  if {![file readable $::env($name)]} {
    error "clocks: $name $::env($name) cannot be read"
  }
}

# Link both netlists at one corner
# The design is loaded as flat timing loads it, in the functional mode alone.
puts "clocks: linking $::env(TOP_NETLIST) and $::env(PARTITION_NETLIST) at $flavour"
set libraries [concat [corner_libraries $flavour] [list $lib_dir/$sample_sram.lib $lib_dir/$coefficient_sram.lib]]
foreach file $libraries {
  read_liberty $file
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $design

# Read the functional mode behind the built trees
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
define_scene $scene -mode func -liberty $libraries
set_mode func

# Keep the SRAMs' doubled derate, as flat timing does
set srams [get_lib_cells [list */$sample_sram */$coefficient_sram]]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Read the top's wires, then each partition copy's under its instance
read_spef $::env(TOP_SPEF)
set copies {}
foreach cell [get_cells -filter "ref_name == $::env(PARTITION)"] {
  lappend copies [get_full_name $cell]
  read_spef -path [get_full_name $cell] $::env(PARTITION_SPEF)
}
if {![llength $copies]} {
  error "clocks: $design holds no copy of $::env(PARTITION)"
}
puts "clocks: [llength $copies] partition copies: [join $copies {, }]"

# Take a pin's rising arrival, midway between early and late
proc rise_arrival {pin clock rise} {
  global scene
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\([get_full_name $clock] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clocks: no rising arrival of [get_full_name $clock] at [get_full_name $pin]"
  }
  expr {($early + $late) / 2 - $rise}
}

# Name the level that holds an instance
proc owner {name} {
  global copies
  set head [lindex [split $name /] 0]
  expr {$head in $copies && [string first / $name] > 0 ? $head : "top"}
}

# Collect the top's registers on port paths
# Inputs held by a case analysis (scan_en in this mode) reach no register here.
set port_cells {}
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
                     [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  set name [get_full_name $cell]
  if {[owner $name] eq "top"} {
    dict set port_cells $name 1
  }
}
puts "clocks: [dict size $port_cells] of the top's cells on port paths"

# Measure every clock pin of every register
set results [open $::env(RESULTS_FILE) w]
puts $results "corner $corner"
puts $results "copies [llength $copies]"
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set name [get_full_name $clock]
  set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  puts $results "clock $name sources [join $sources ,] period_ps [get_property $clock period]"
  array unset arrivals
  set gates 0
  set ports {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_property $pin instance]
    set inst_name [get_full_name $inst]
    if {[get_property $inst is_clock_gate]} {
      incr gates
      continue
    }
    set arrival [rise_arrival $pin $clock $rise]
    set level [owner $inst_name]
    if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
      lappend arrivals(srams) $arrival
      continue
    }
    lappend arrivals($level) $arrival
    if {$level ne "top"} {
      lappend arrivals(partitions) $arrival
    }
    lappend arrivals(all) $arrival
    if {$level eq "top" && [dict exists $port_cells $inst_name]} {
      lappend ports [list $inst_name $arrival]
    }
  }
  if {![info exists arrivals(all)]} {
    error "clocks: $name reaches no register"
  }

  # Write each group's count, mean and spread
  foreach group [concat top $copies partitions all srams] {
    if {![info exists arrivals($group)]} {
      continue
    }
    set values $arrivals($group)
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "group %s %s count %d mean_ps %.2f min_ps %.2f max_ps %.2f" $name $group [llength $values] \
      $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    puts $results $line
    puts "clocks: $corner $line"
  }

  # Write each port register's distance from the mean of the top's registers
  if {[llength $ports]} {
    set top_mean [expr {[tcl::mathop::+ {*}$arrivals(top)] / [llength $arrivals(top)]}]
    foreach port [lsort -index 0 $ports] {
      lassign $port register arrival
      puts $results [format "port %s %s arrival_ps %.2f offset_ps %+.2f" $name $register $arrival [expr {$arrival - $top_mean}]]
    }
  }
  puts "clocks: $corner $name from [join $sources ,], [llength $ports] port registers, $gates clock gates left out"
}
puts $results "end"
close $results
puts "clocks: wrote $::env(RESULTS_FILE)"
