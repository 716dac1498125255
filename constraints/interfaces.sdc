# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set config_outside [at_mean_arrival cfg_clk]

# clk: spectrum stream
set spectrum_in [get_ports {spec_tvalid spec_tdata[*] spec_tuser[*] spec_tlast}]
set_input_delay {*}$outside -max 400 $spectrum_in
set_input_delay {*}$outside -min 0 $spectrum_in
set_output_delay {*}$outside -max 450 [get_ports spec_tready]
set_output_delay {*}$outside -min 0 [get_ports spec_tready]

# clk: peak stream
set peak_in [get_ports {peak_tvalid peak_tdata[*] peak_tuser[*] peak_tlast}]
set_input_delay {*}$outside -max 400 $peak_in
set_input_delay {*}$outside -min 0 $peak_in
set_output_delay {*}$outside -max 450 [get_ports peak_tready]
set_output_delay {*}$outside -min 0 [get_ports peak_tready]

# clk: pass-through
set passthrough_in [get_ports {pt_in_valid pt_in_data[*]}]
set passthrough_out [get_ports {pt_out_valid pt_out_data[*]}]
set_input_delay {*}$outside -max 500 $passthrough_in
set_input_delay {*}$outside -min 0 $passthrough_in
set_output_delay {*}$outside -max 500 $passthrough_out
set_output_delay {*}$outside -min 0 $passthrough_out

# clk: records
set records [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$outside -max 450 $records
set_output_delay {*}$outside -min 0 $records

# cfg_clk: register port
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$config_outside -max 2000 $register_in
set_input_delay {*}$config_outside -min 0 $register_in
set_output_delay {*}$config_outside -max 2000 $register_out
set_output_delay {*}$config_outside -min 0 $register_out

# resets
# rst_n and cfg_rst_n are asynchronous pins that reach only the reset_sync flops,
# so they are bounded to one clk period from the pin rather than timed to an edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# the same reset pins have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# clk and cfg_clk crossings
# clk and cfg_clk are asynchronous. The request and acknowledge levels cross through
# sync_2ff and the address, write data and read data are held for the whole handshake,
# so every crossing is bounded to one clk period instead of timed between the clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# the same crossings have no hold relation between the clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# fakeram_256x64 has only a typical view, so its delays carry 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
