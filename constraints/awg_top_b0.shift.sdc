# awg_top scan shift mode, revision B0

# Shift clocks
# The tester drives both clock ports with the same 100 MHz shift clock. Chains 80 and 81 and the
# partition chains shift on clk, chain 82 on axi_clk, and no chain crosses between them.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports s_axi_aclk]

# The uncertainty is B0's, which keeps A0's 21 ps for setup and 8 ps for hold.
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

# Shift mode
# Hold scan_en high, because the tester keeps it asserted through every shift cycle.
set_case_analysis 1 [get_ports scan_en]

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
# The neighbours' pins keep their functional budgets, because their wires and cells do not change.
# They are B0's, which are A0's in picoseconds.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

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
# The tester launches scan_in and strobes scan_out within 2 ns of its clock edge.
set_input_delay {*}$core_clock -max 2000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 2000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$axi_clock -max 2000 $axi_scan_input
set_input_delay {*}$axi_clock -min 0 $axi_scan_input
set_output_delay {*}$axi_clock -max 2000 $axi_scan_output
set_output_delay {*}$axi_clock -min 0 $axi_scan_output
