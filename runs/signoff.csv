name,figure,value
echo_validator,bench_cycles_per_point,1024
echo_validator,bench_record_latency_cycles,13
echo_validator,cell_area_um2,5741.95
echo_validator,core_area_um2,21195.8
echo_validator,die_area_um2,21835
echo_validator,die_aspect,1.3
echo_validator,excepted_endpoints,440
echo_validator,exceptions,10
echo_validator,hold_slack_ns,0.005831
echo_validator,max_delays_ns,1
echo_validator,period_ns,1
echo_validator,power_mw,24.9453
echo_validator,setup_slack_ns,0.018257
echo_validator,synth_cells,31965
echo_validator,timed_endpoints,25132
echo_validator,wire_length_um,327336
echo_validator_full,bench_cycles_per_point,1024
echo_validator_full,bench_record_latency_cycles,13
echo_validator_full,cell_area_um2,7453.7
echo_validator_full,core_area_um2,21016.9
echo_validator_full,die_area_um2,21653.4
echo_validator_full,die_aspect,1.3
echo_validator_full,excepted_endpoints,440
echo_validator_full,exceptions,10
echo_validator_full,hold_slack_ns,0.00602
echo_validator_full,max_delays_ns,1
echo_validator_full,period_ns,1
echo_validator_full,power_mw,27.2357
echo_validator_full,setup_slack_ns,0.014303
echo_validator_full,synth_cells,41342
echo_validator_full,timed_endpoints,31110
echo_validator_full,wire_length_um,411185
