create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 100 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# shift mode holds the scan shift enable and the test mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [file normalize [info script]]] interfaces.sdc]

# scan chains 0 to 6
set scan_in_clk [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_out_clk [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 3000 $scan_in_clk
set_input_delay {*}$outside -min 0 $scan_in_clk
set_output_delay {*}$outside -max 3000 $scan_out_clk
set_output_delay {*}$outside -min 0 $scan_out_clk

# scan chain 7
set_input_delay {*}$config_outside -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$config_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$config_outside -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$config_outside -min 0 [get_ports {scan_out[7]}]
