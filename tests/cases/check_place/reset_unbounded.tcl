# the reset pins lose their set_max_delay, so their synchronizers' first stages are untimed
unset_path_exceptions -setup -from [get_ports {rst_n cfg_rst_n}]
