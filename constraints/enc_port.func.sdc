# CLOCK
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs ship a typical view only, so their delays carry 10% either way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# TEST CONTROLS
# Scan enable is low in func, so the scan inputs of the flip-flops and the clock gates' test enables carry no timed path.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in func, so the SRAM enables are timed through their functional inputs only.
set_case_analysis 0 [get_ports test_mode]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port meets a register of the top, whose clock to output and strip wire take 250 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Packet buffer side
set inputs [get_ports {in_valid in_data[*] in_start in_end in_empty[*] in_len[*] in_tunnel[*] in_optset[*]}]
set outputs [get_ports {in_ready in_open}]
set_input_delay {*}$outside -max 250 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 250 $outputs
set_output_delay {*}$outside -min 0 $outputs

# MAC side
# out_ready opens all 180 clock gates, whose clock pins run about 125 ps ahead of the registers, so the output
# slice's ready register stands at the pin and keeps 150 ps of the path outside.
set inputs [get_ports out_ready]
set outputs [get_ports {out_valid out_data[*] out_start out_end out_empty[*] out_len[*] out_tunnel[*] out_optset[*]}]
set_input_delay {*}$outside -max 150 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 250 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Configuration writes
set broadcast [get_ports {cfg_wr_data[*] cfg_wr_index[*] cfg_wr_target[*]}]
set inputs [concat $broadcast [get_ports cfg_wr_en]]
set outputs [get_ports cfg_free]
set_input_delay {*}$outside -max 250 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 250 $outputs
set_output_delay {*}$outside -min 0 $outputs

# The broadcast is stable from three cycles before the write strobe until cfg_free rises, as the assertion in enc_cfg_writer checks, so it has three cycles.
set_multicycle_path -setup 3 -from $broadcast
# Hold goes back to the launch edge, since the broadcast does not change until the write is done.
set_multicycle_path -hold 2 -from $broadcast

# Reset and test
set inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 250 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 250 $outputs
set_output_delay {*}$outside -min 0 $outputs
