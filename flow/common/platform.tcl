# ASAP7 views and stage databases

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set results_dir $::env(RESULTS_DIR)
set design $::env(DESIGN)

set sample_sram fakeram_256x128
set coefficient_sram fakeram7_64x256

# Read the technology, the cells and the SRAMs
proc read_platform_lefs {} {
  global platform_dir sample_sram coefficient_sram
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$sample_sram.lef
  read_lef $platform_dir/lef/$coefficient_sram.lef
}

# Read the slow corner, at which the partition is closed
proc read_slow_corner {} {
  global lib_dir sample_sram coefficient_sram
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
  }
  read_liberty $lib_dir/$sample_sram.lib
  read_liberty $lib_dir/$coefficient_sram.lib
}

# Bar the cells that the flow must not add
# The same list as in synthesis, but the scan twins are free for resizing.
proc bar_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
}

# Open the database of an earlier stage with its timing
proc open_stage {stage} {
  global results_dir platform_dir
  read_slow_corner
  read_db $results_dir/$stage.odb
  read_sdc $::env(FUNC_SDC)
  source $platform_dir/setRC.tcl
  bar_cells
}

proc save_stage {stage} {
  global results_dir
  write_db $results_dir/$stage.odb
  puts "stage: wrote $results_dir/$stage.odb"
}
