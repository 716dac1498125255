# Budgets of the scan ports in functional mode
#
# In functional mode scan_en is held at 0, so the chains don't shift and the scan ports carry
# no data. They are still given budgets, so that every port is constrained in every mode and
# the paths from scan_in into the first flops' scan inputs get hold repair in the flow. The
# budgets are the pass-through port's, on the clock of each chain, measured like every other
# port's from the clock's mean arrival at the registers. Read after func.sdc.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set config_outside [at_mean_arrival cfg_clk]

# scan chains 0 to 6 on clk
set scan_in_clk [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_out_clk [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 500 $scan_in_clk
set_input_delay {*}$outside -min 0 $scan_in_clk
set_output_delay {*}$outside -max 500 $scan_out_clk
set_output_delay {*}$outside -min 0 $scan_out_clk

# scan chain 7 on cfg_clk
set_input_delay {*}$config_outside -max 500 [get_ports {scan_in[7]}]
set_input_delay {*}$config_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$config_outside -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$config_outside -min 0 [get_ports {scan_out[7]}]
