# Partition scan shift mode, revision B0

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift mode
# Hold scan_en high, because the tester keeps it asserted through every shift cycle.
set_case_analysis 1 [get_ports scan_en]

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
# The same cells and wires as in the functional mode.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $north_inputs
set_load 4 $north_outputs
set_load 4 $south_outputs

# Port budgets
# The wires and cells at the boundary are those of the functional mode, so the budgets are the same
# times. Shift paths have 10 ns, and only hold is close.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 315 $north_inputs
set_input_delay {*}$outside -min 30 $north_inputs
set_output_delay {*}$outside -max 288 $north_outputs
set_output_delay {*}$outside -min -20 $north_outputs
set_output_delay {*}$outside -max 288 $south_outputs
set_output_delay {*}$outside -min -20 $south_outputs
