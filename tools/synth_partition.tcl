# Partition synthesis

set out_dir [lindex $argv 0]
set threads [lindex $argv 1]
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
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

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
# with modules of its own gives its whole file list in SYNTH_RTL instead.
if {[info exists ::env(SYNTH_RTL)]} {
  read_rtl -top awg_partition {*}$::env(SYNTH_RTL)
} else {
  read_rtl -top awg_partition -library_dir rtl rtl/awg_partition.sv
}

# Read the constraints
set sdc_file constraints/awg_partition.func.sdc
if {[info exists ::env(SYNTH_SDC)]} {
  set sdc_file $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the rounding tie and the clock gates
# The tie is the hook of the A1 fix, which moves its net to a spare tie-high. A revision whose
# tie is a tie-high names it in SYNTH_TIE.
set tie_master TIELOx1_ASAP7_75t_R
if {[info exists ::env(SYNTH_TIE)]} {
  set tie_master $::env(SYNTH_TIE)
}
set kept_cells [get_cells -hierarchical -filter "ref_name == $tie_master || ref_name == ICGx1_ASAP7_75t_R"]
set_dont_touch $kept_cells
puts "synth: [llength $kept_cells] tie and clock-gate cells held"

# Synthesize
# SLVT leaks about 40 times as much as RVT at SS. Pricing it higher keeps it to the late paths.
set_layout_estimate -figures {leak_price 0.3}
synthesize -effort high -stages $out_dir/1_synth_stages
report_results
report_results > $out_dir/1_synth_results.txt
report_cell_usage -flat > $out_dir/1_synth_cells.txt
report_estimate -path_count 4 > $out_dir/1_synth_estimate.txt

# Count the threshold flavours
# The specification allows SLVT on at most 25% of the cells.
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set logic_cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set slvt_pct [expr {100.0 * [dict get $counts SL] / max(1, $logic_cells)}]
puts [format "synth: cells RVT %d LVT %d SLVT %d other %d, SLVT %.1f%%" \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] [dict get $counts other] $slvt_pct]
if {$slvt_pct > 25.0} {
  error "synth: SLVT is [format %.1f $slvt_pct]% of the cells, above 25%"
}

# Write the netlist
write_netlist $out_dir/1_synth.v
write_register_record $out_dir/1_synth_registers.tsv
