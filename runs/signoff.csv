name,figure,value
tully_lane,bench_sustained_mhits,16.667
tully_lane,cell_area_um2,172402
tully_lane,core_area_um2,476031
tully_lane,die_area_um2,487267
tully_lane,excepted_endpoints,698
tully_lane,exceptions,7
tully_lane,hold_slack_ns,0.028384
tully_lane,max_delays_ns,8
tully_lane,period_ns,8.333
tully_lane,power_mw,2.47373
tully_lane,setup_slack_ns,0.128181
tully_lane,synth_cells,8772
tully_lane,timed_endpoints,5797
tully_lane,wire_length_um,491236
tully_ptr,bench_sustained_mhits,16.667
tully_ptr,cell_area_um2,731800
tully_ptr,core_area_um2,4.45661e+06
tully_ptr,die_area_um2,8.67556e+06
tully_ptr,excepted_endpoints,732
tully_ptr,exceptions,20
tully_ptr,hold_slack_ns,0.040734
tully_ptr,max_delays_ns,8
tully_ptr,period_ns,8.333
tully_ptr,power_mw,78.6809
tully_ptr,setup_slack_ns,0.042312
tully_ptr,synth_cells,36242
tully_ptr,timed_endpoints,22929
tully_ptr,wire_length_um,4.17261e+06
