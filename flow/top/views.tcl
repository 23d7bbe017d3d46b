# Partition views at the top

set views_dir $::env(PARTITION_VIEWS)
set partition_cell awg_partition

proc read_partition_lef {} {
  global views_dir partition_cell
  read_lef $views_dir/$partition_cell.lef
}

proc read_partition_slow_view {} {
  global views_dir partition_cell
  read_liberty $views_dir/${partition_cell}_ss.lib
}

# Open the database of an earlier stage with its timing
proc open_top_stage {stage} {
  read_partition_slow_view
  open_stage $stage
}
