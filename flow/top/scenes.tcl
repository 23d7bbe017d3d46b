# Top timing scenes

source flow/common/scenes.tcl

# Open a stage database in both modes at SS and FF
# Each mode is timed at the slow corner for setup and at the fast one for hold. The partitions
# are timed by their views of the same corner, each written in a session of its own.
proc open_top_scenes {stage} {
  global results_dir platform_dir views_dir partition_cell
  set slow [concat [corner_libraries SS] [list $views_dir/${partition_cell}_ss.lib]]
  set fast [concat [corner_libraries FF] [list $views_dir/${partition_cell}_ff.lib]]
  foreach file [concat $slow $fast] {
    read_liberty $file
  }
  read_db $results_dir/$stage.odb
  read_modes
  define_scene func_ss -mode func -liberty $slow
  define_scene func_ff -mode func -liberty $fast
  define_scene shift_ss -mode shift -liberty $slow
  define_scene shift_ff -mode shift -liberty $fast
  set_mode func
  source $platform_dir/setRC.tcl
  bar_cells
  free_delay_cells
  hold_top_spares
}

# Free the hold buffers for repair
# The top's trees run over 650 ps at SS, so every path between a partition and the top, between
# the two clocks and from an input port carries tens of picoseconds of derate on branches that
# it does not share. The partitions' registered outputs reach the output stage's registers with
# little more than that, and hold repair with plain buffers took over 3,000 of them. The HB cells
# hold more delay in one cell.
proc free_delay_cells {} {
  unset_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
}

# Keep the spares and the trigger register's hook as they are
# The spare gates and ties carry dont_touch from placement, the spare flops do not, because the
# tree builder stops on a dont_touch register. The trigger input register, whose output every
# reader of the trigger goes through, is the A1 hook. All of them are locked in
# place too, because dont_touch alone lets legalization shift them.
proc hold_top_spares {} {
  set block [ord::get_db_block]
  # Synthesis names a register after its signal with a suffix for its kind.
  set triggers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_sequencer.trig_q$*}]
  if {[llength $triggers] != 1} {
    error "scenes: found [llength $triggers] trigger input registers u_sequencer.trig_q, not one"
  }
  [$block findInst [lindex $triggers 0]] setPlacementStatus LOCKED
  set spares 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    $inst setPlacementStatus LOCKED
    incr spares
  }
  puts "scenes: $spares spare cells and the trigger register held"
}
