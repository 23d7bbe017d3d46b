# Flat timing across the hierarchy
# The top's netlist and each partition's netlist are linked into one design, each copy of the
# partition gets its own extracted wires through read_spef -path, and both modes are timed at
# one corner with propagated clocks. Paths inside the partitions, across their edges and in the
# top are all timed together, which the top's sign-off run, reading the partitions by their
# views, does not do.
#
# Settings from the environment:
#   CORNER             ss or ff
#   TOP_NETLIST        the top's final netlist
#   TOP_SPEF           the top's wires at this corner
#   PARTITION_NETLIST  the partition's final netlist
#   PARTITION_SPEF     the partition's wires at this corner
#   FUNC_SDC SHIFT_SDC the top's constraints of each mode
#   RESULTS_FILE       where the figures go, one line each

source flow/common/platform.tcl
source flow/common/scenes.tcl

set corner $::env(CORNER)
set flavour [dict get {ss SS ff FF} $corner]
foreach name {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF FUNC_SDC SHIFT_SDC} {
  if {![file exists $::env($name)]} {
    error "flat: $name $::env($name) is missing"
  }
}

# Read the cells of one corner, the SRAMs and both netlists
set libraries [concat [corner_libraries $flavour] [list $lib_dir/$sample_sram.lib $lib_dir/$coefficient_sram.lib]]
foreach file $libraries {
  read_liberty $file
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design awg_top

# Read both modes' constraints
# The partitions' SRAMs have a typical view only, so they keep the partition's doubled derate.
proc read_modes_flat {} {
  read_sdc -mode func $::env(FUNC_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  foreach mode {func shift} {
    set_mode $mode
    set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
    set_timing_derate -early 0.90 -cell_delay $srams
    set_timing_derate -late 1.10 -cell_delay $srams
  }
  set_mode func
}

# Both modes at this corner, behind the built trees
set ::clock_tree_built 1
read_modes_flat
define_scene func_$corner -mode func -liberty $libraries
define_scene shift_$corner -mode shift -liberty $libraries

# The top's wires, then each partition's under its instance
read_spef $::env(TOP_SPEF)
set copies 0
foreach cell [get_cells -filter "ref_name == awg_partition"] {
  read_spef -path [get_full_name $cell] $::env(PARTITION_SPEF)
  incr copies
}
if {$copies != 8} {
  error "flat: found $copies partition copies, not 8"
}

# Read the constraints again on the extracted wires
# The port budgets take their reference pin from the registers' mean clock arrival when the
# constraints are read. Read before the wires, B0's constraints took an SRAM clock pin that the
# extracted wires put 34 ps later at SS than the pin chosen on them, which moved every port
# budget by as much.
read_modes_flat

# Report each mode's worst slack, total negative slack and failing ends
set results [open $::env(RESULTS_FILE) w]
foreach mode {func shift} {
  set scene ${mode}_$corner
  foreach {check kind} {setup max hold min} {
    set worst [sta::worst_slack -$kind -scene $scene]
    set total [sta::total_negative_slack -$kind -scene $scene]
    set failing 0
    foreach path [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0] {
      incr failing
    }
    set line [format "flat %s %s %s wns_ps %.1f tns_ps %.1f failing %d" $mode $corner $check $worst $total $failing]
    puts $results $line
    puts $line
  }
  report_checks -path_delay max -scenes $scene -group_path_count 3 -digits 1 -format full_clock_expanded \
    > [file rootname $::env(RESULTS_FILE)]_${mode}_setup.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 3 -digits 1 -format full_clock_expanded \
    > [file rootname $::env(RESULTS_FILE)]_${mode}_hold.rpt

  # List the five worst ends each way
  # The eight partition copies give the same path eight times, so a path counts once for all.
  foreach {kind check} {max setup min hold} {
    set ends [open [file rootname $::env(RESULTS_FILE)]_${mode}_${check}_ends.txt w]
    set seen {}
    foreach path [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 100 -endpoint_path_count 1 \
                    -sort_by_slack] {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set key [regsub -all {u_partition_[0-9]+} "$start $end" {u_partition_*}]
      if {[dict exists $seen $key] || [dict size $seen] == 5} {
        continue
      }
      dict set seen $key 1
      puts $ends [format "%8.1f  %s -> %s" [get_property $path slack] $start $end]
    }
    close $ends
  }
}
close $results
