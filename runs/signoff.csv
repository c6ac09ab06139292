name,figure,value
siceq,bench_chain_cycles,2
siceq,bench_packet_cycles,51684
siceq,cell_area_um2,873779
siceq,core_area_um2,2.84281e+06
siceq,die_area_um2,2.90479e+06
siceq,excepted_endpoints,162
siceq,exceptions,14
siceq,hold_slack_ns,0.060161
siceq,max_delays_ns,8.333
siceq,period_ns,8.333
siceq,power_mw,35.3301
siceq,setup_slack_ns,0.086984
siceq,synth_cells,87682
siceq,timed_endpoints,26512
siceq,wire_length_um,3.00256e+06
