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
  bar_slvt_buffers
  free_delay_cells
  hold_top_spares
}

# Keep the slew and hold buffers out of SLVT
# From the clock tree on, repair chose SLVT for most of its slew and hold buffers, which took the
# top's SLVT share over 25% of its cells. Setup repair may still use SLVT buffers.
proc bar_slvt_buffers {} {
  set_dont_use {BUF*_ASAP7_75t_SL HB*_ASAP7_75t_SL}
}

proc repair_setup {margin args} {
  unset_dont_use {BUF*_ASAP7_75t_SL}
  repair_timing -setup -setup_margin $margin {*}$args
  set_dont_use {BUF*_ASAP7_75t_SL}
}

# Free the larger hold buffers for repair
# Every path between the two clocks, which share no branch, and from an input port, whose budget
# counts from the mean arrival, carries tens of picoseconds of derate at FF on clock paths of
# about 500 ps at SS. With all four HB cells free, repair met those with about 1,300 HB1 cells of
# some 15 ps each. The two larger ones hold more delay in one cell.
proc free_delay_cells {} {
  unset_dont_use {HB3xp67_ASAP7* HB4xp67_ASAP7*}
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
