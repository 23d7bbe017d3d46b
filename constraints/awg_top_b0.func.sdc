# awg_top functional mode, revision B0

# Clocks
# B0 is the 1.50 GHz speed grade: 666 ps, where A0 has 709 ps.
create_clock -name clk -period 666 [get_ports clk]

# The AXI clock is divided by two from the same PLL output as clk, so it rises on every
# second rising edge of clk and is timed with it.
create_clock -name axi_clk -period 1332 -waveform {0 666} [get_ports s_axi_aclk]

# The PLL's jitter and the margin are those of A0, so the uncertainty stays at 21 ps for setup
# and 8 ps for hold.
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Skew between the clock pins
# The chip brings clk and s_axi_aclk from one PLL output over branches of its own, and the top
# tolerates 20 ps between the two pins either way at every corner. The crossings in both
# directions take it on top of the uncertainty, so that setup and hold both see it.
set pin_skew 20
foreach {from to} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {21 + $pin_skew}]
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {8 + $pin_skew}]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
# Every partition view exists at each corner, so the partitions take the
# plain 5% too. Their SRAMs sit behind registered ports and are derated in
# the partition's own constraints.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional mode
# Hold scan_en low, because the test controller keeps it deasserted outside scan. The scan-in
# pins keep their timing checks under this case, so the flow still repairs hold on the chains.
set_case_analysis 0 [get_ports scan_en]

# Port groups
set axi_inputs [get_ports {
    s_axi_awvalid s_axi_awaddr[*]
    s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready
    s_axi_arvalid s_axi_araddr[*]
    s_axi_rready
    s_axi_aresetn
}]
set axi_outputs [get_ports {
    s_axi_awready
    s_axi_wready
    s_axi_bvalid s_axi_bresp[*]
    s_axi_arready
    s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]
}]
set trigger_inputs [get_ports {trig_strobe trig_set[*]}]
set sample_outputs [get_ports {tx_data[*] tx_tag[*] tx_frame[*] tx_valid[*]}]

# Chains 0 to 79 pass through the partitions and 80 and 81 are the top's own,
# all on clk. Chain 82 runs on axi_clk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 82} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set axi_scan_input [get_ports {scan_in[82]}]
set axi_scan_output [get_ports {scan_out[82]}]

# Loads
# The SerDes sits beside the south edge: about 20 um of M4 (3.5 fF) and one
# flop input (0.6 fF).
set_load 4 $sample_outputs

# The AXI interconnect of the control SoC is further away: about 50 um of
# wire (8.5 fF) and a gate input.
set_load 10 $axi_outputs

# Scan outputs go to a test multiplexer next to the pins.
set_load 4 [get_ports {scan_out[*]}]

# Drivers
# Every input comes from a neighbouring block's output buffer of drive 2.
# The clocks come from the clock generator's buffers of drive 4, which then
# feed the root buffers of the top's trees.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk s_axi_aclk}]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# The neighbours (host interconnect, timing generator, SerDes) are those of A0, so their budgets
# keep A0's values in picoseconds and the shorter period comes out of the top's share.

# AXI4-Lite, against axi_clk
set_input_delay {*}$axi_clock -max 640 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 640 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Trigger from the system timing generator
set_input_delay {*}$core_clock -max 285 $trigger_inputs
set_input_delay {*}$core_clock -min 0 $trigger_inputs

# Core reset, registered by the same reset controller as the trigger source
set_input_delay {*}$core_clock -max 285 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# Sample streams to the SerDes
set_output_delay {*}$core_clock -max 250 $sample_outputs
set_output_delay {*}$core_clock -min 0 $sample_outputs

# Scan ports
# The scan pins carry nothing in this mode, so the tester's side gets a tenth of the period
# (67 ps) and the scan wires may run the length of a band.
set_input_delay {*}$core_clock -max 67 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 67 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$axi_clock -max 67 $axi_scan_input
set_input_delay {*}$axi_clock -min 0 $axi_scan_input
set_output_delay {*}$axi_clock -max 67 $axi_scan_output
set_output_delay {*}$axi_clock -min 0 $axi_scan_output
