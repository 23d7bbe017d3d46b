# Partition functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode
# Hold scan_en low, because it is asserted only while the tester shifts, which the shift mode
# times. Hold on the scan paths is therefore repaired and checked in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Port groups
set north_inputs [get_ports {rst_n scan_in[*] load_valid load_write load_addr[*] load_wdata[*] load_wstrb[*] ctrl_enable[*] fire_start fire_set[*] fire_last[*]}]
set north_outputs [get_ports {load_done load_rdata[*] scan_out[*]}]
set south_outputs [get_ports {smp_data[*] smp_tag[*] smp_frame smp_valid}]

# Drivers and loads
# The top ends each net into the partition, the clock included, in a BUFx4 at the edge.
# An output sees a D or buffer pin (0.5 fF) behind about 20 um of wire (3.5 fF).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $north_inputs
set_load 4 $north_outputs
set_load 4 $south_outputs

# Input budgets from the top's distribution registers
# SS: SDFHx2 clock to QN 130 ps, 60 um of wire in the north band 10 ps, BUFx4 50 ps, 5% derate.
# That is 200 ps. The partition needs 130 ps for its input buffer, wire and setup, and gets the
# larger part of the rest, because its input registers can sit 100 um from the pins.
# FF: 60 ps through the same cells, less 30 ps for the top's registers ahead of the mean arrival.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 330 $north_inputs
set_input_delay {*}$outside -min 30 $north_inputs

# Output budgets to the top's output stage and return registers
# SS: up to 20 um of wire 5 ps, an edge buffer 50 ps, setup 50 ps, 5% derate, so 110 ps.
# The top gets about half of what remains after the partition's register and output buffer (200 ps).
# FF: hold 1 ps and 30 ps for the top's registers behind the mean, less 11 ps counted for the
# edge buffer, so the data must arrive 20 ps after the mean clock edge.
set_output_delay {*}$outside -max 300 $north_outputs
set_output_delay {*}$outside -min -20 $north_outputs
set_output_delay {*}$outside -max 300 $south_outputs
set_output_delay {*}$outside -min -20 $south_outputs
