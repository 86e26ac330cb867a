name,figure,value
cdec_slice,bench_record_cycles,228
cdec_slice,cell_area_um2,22206.4
cdec_slice,core_area_um2,54622.1
cdec_slice,die_area_um2,56653.7
cdec_slice,excepted_endpoints,3837
cdec_slice,exceptions,25
cdec_slice,hold_slack_ns,0.009875
cdec_slice,max_delays_ns,1.176
cdec_slice,period_ns,1.176
cdec_slice,power_mw,73.6307
cdec_slice,setup_slack_ns,0.050913
cdec_slice,synth_cells,87788
cdec_slice,timed_endpoints,117077
cdec_slice,wire_length_um,930024
cdec_slice_938,bench_record_cycles,228
cdec_slice_938,cell_area_um2,22157
cdec_slice_938,core_area_um2,54622.1
cdec_slice_938,die_area_um2,56653.7
cdec_slice_938,excepted_endpoints,9977
cdec_slice_938,exceptions,23
cdec_slice_938,hold_slack_ns,0.010135
cdec_slice_938,max_delays_ns,1.066
cdec_slice_938,period_ns,1.066
cdec_slice_938,power_mw,78.0039
cdec_slice_938,setup_slack_ns,0.035652
cdec_slice_938,synth_cells,87025
cdec_slice_938,timed_endpoints,116255
cdec_slice_938,wire_length_um,950965
cdec_slice_eco,bench_record_cycles,228
cdec_slice_eco,cell_area_um2,22523.5
cdec_slice_eco,core_area_um2,54622.1
cdec_slice_eco,die_area_um2,56653.7
cdec_slice_eco,excepted_endpoints,9990
cdec_slice_eco,exceptions,23
cdec_slice_eco,hold_slack_ns,0.006244
cdec_slice_eco,max_delays_ns,1.176
cdec_slice_eco,period_ns,1.176
cdec_slice_eco,power_mw,73.4833
cdec_slice_eco,setup_slack_ns,0.037673
cdec_slice_eco,synth_cells,86707
cdec_slice_eco,timed_endpoints,117312
cdec_slice_eco,wire_length_um,953320
cdec_slice_r2,bench_record_cycles,228
cdec_slice_r2,cell_area_um2,22301.7
cdec_slice_r2,core_area_um2,54622.1
cdec_slice_r2,die_area_um2,56653.7
cdec_slice_r2,excepted_endpoints,10013
cdec_slice_r2,exceptions,23
cdec_slice_r2,hold_slack_ns,0.010334
cdec_slice_r2,max_delays_ns,1.176
cdec_slice_r2,period_ns,1.176
cdec_slice_r2,power_mw,73.189
cdec_slice_r2,setup_slack_ns,0.034941
cdec_slice_r2,synth_cells,86901
cdec_slice_r2,timed_endpoints,116953
cdec_slice_r2,wire_length_um,905393
cdec_slice_r21,bench_record_cycles,228
cdec_slice_r21,cell_area_um2,22301.7
cdec_slice_r21,core_area_um2,54622.1
cdec_slice_r21,die_area_um2,56653.7
cdec_slice_r21,excepted_endpoints,10013
cdec_slice_r21,exceptions,23
cdec_slice_r21,hold_slack_ns,0.010334
cdec_slice_r21,max_delays_ns,1.176
cdec_slice_r21,period_ns,1.176
cdec_slice_r21,power_mw,73.1951
cdec_slice_r21,setup_slack_ns,0.034941
cdec_slice_r21,synth_cells,86462
cdec_slice_r21,timed_endpoints,116965
cdec_slice_r21,wire_length_um,905806
