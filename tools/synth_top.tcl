# Top synthesis

set out_dir [lindex $argv 0]
set threads [lindex $argv 1]
set partition_lib [lindex $argv 2]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# Read the slow corner
# RVT comes first, so that its picoseconds set the units and its flops are the default.
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}

# Read the partition's slow view
# The partition is hardened apart, so it stays one instance with the timing of its own layout.
read_liberty $partition_lib

# Bar cells without a scan twin, and the kit's weakest sizes
# SDFH has only QN, so DFFHQx4 (Q) has no twin, and no scan flop has an asynchronous
# set or clear. Latches and falling-edge flops have no place in this design.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Keep registers as written
# The sign-off check pairs registers with the RTL by name, and equivalence pairs them too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
# Each unit lies in rtl/ under its module name, so the folder serves as a library. A revision
# whose modules lie in more than one folder names its files in TOP_RTL_FILES instead.
if {[info exists ::env(TOP_RTL_FILES)]} {
  read_rtl -top awg_top -blackbox awg_partition {*}$::env(TOP_RTL_FILES)
} else {
  read_rtl -top awg_top -library_dir rtl -blackbox awg_partition rtl/awg_top.sv
}

# Read the constraints
set sdc_file constraints/awg_top.func.sdc
if {[info exists ::env(TOP_SYNTH_SDC)]} {
  set sdc_file $::env(TOP_SYNTH_SDC)
}
puts "synth: constraints $sdc_file"
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the clock gates
set kept_cells [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
set_dont_touch $kept_cells
puts "synth: [llength $kept_cells] clock-gate cells held"

# Synthesize
# SLVT leaks about ten times as much as RVT. Pricing it higher keeps it to the late paths.
set_layout_estimate -figures {leak_price 0.3}
synthesize -effort high -stages $out_dir/1_synth_stages
report_results
report_results > $out_dir/1_synth_results.txt
report_cell_usage -flat > $out_dir/1_synth_cells.txt
report_estimate -path_count 4 > $out_dir/1_synth_estimate.txt

# Count the threshold flavours
# The specification allows SLVT on at most 25% of the cells of each level.
set counts [dict create R 0 L 0 SL 0 partitions 0 other 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  } elseif {$master eq "awg_partition"} {
    dict incr counts partitions
  } else {
    dict incr counts other
  }
}
set logic_cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set slvt_pct [expr {100.0 * [dict get $counts SL] / max(1, $logic_cells)}]
puts [format "synth: cells RVT %d LVT %d SLVT %d partitions %d other %d, SLVT %.1f%%" \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
  [dict get $counts partitions] [dict get $counts other] $slvt_pct]
if {[dict get $counts partitions] != 8} {
  error "synth: [dict get $counts partitions] partition instances, expected 8"
}
if {$slvt_pct > 25.0} {
  error "synth: SLVT is [format %.1f $slvt_pct]% of the cells, above 25%"
}

# Write the netlist
write_netlist $out_dir/1_synth.v
write_register_record $out_dir/1_synth_registers.tsv
