# Partition timing scenes

source flow/common/scenes.tcl

# Open a stage database in both modes at SS and FF
# Each mode is timed at the slow corner for setup and at the fast one for hold, so that repairs see
# all four at once. The SRAMs have one typical view, which serves both corners.
proc open_stage_scenes {stage} {
  global results_dir lib_dir platform_dir sample_sram coefficient_sram
  set srams [list $lib_dir/$sample_sram.lib $lib_dir/$coefficient_sram.lib]
  set slow [concat [corner_libraries SS] $srams]
  set fast [concat [corner_libraries FF] $srams]
  foreach file [concat [corner_libraries SS] [corner_libraries FF] $srams] {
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
  hold_spares
}

# Keep the spares and the rounding tie as they are
# The spare gates and ties carry dont_touch from placement, the spare flops do not, because the
# tree builder stops on a dont_touch register. The rounding tie and its net are the A1 hook.
# All of them are locked in place too, because dont_touch alone lets legalization shift them.
# A revision whose tie is a tie-high names it in ROUND_TIE.
proc hold_spares {} {
  set block [ord::get_db_block]
  set tie_name u_predistorter.u_round_tie.u_tie_low
  if {[info exists ::env(ROUND_TIE)]} {
    set tie_name $::env(ROUND_TIE)
  }
  set round_tie [$block findInst $tie_name]
  if {$round_tie eq "NULL"} {
    error "scenes: the rounding tie $tie_name is missing"
  }
  $round_tie setDoNotTouch 1
  $round_tie setPlacementStatus LOCKED
  foreach pin [$round_tie getITerms] {
    if {[$pin isOutputSignal]} {
      [$pin getNet] setDoNotTouch 1
    }
  }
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
  puts "scenes: $spares spare cells and the rounding tie held"
}
