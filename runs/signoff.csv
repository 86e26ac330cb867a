name,figure,value
cdec_slice,bench_record_cycles,228
cdec_slice,cell_area_um2,22080.2
cdec_slice,core_area_um2,54622.1
cdec_slice,die_area_um2,56653.7
cdec_slice,excepted_endpoints,9536
cdec_slice,exceptions,21
cdec_slice,hold_slack_ns,0.011425
cdec_slice,max_delays_ns,1.176
cdec_slice,period_ns,1.176
cdec_slice,power_mw,74.0895
cdec_slice,setup_slack_ns,0.046492
cdec_slice,synth_cells,86067
cdec_slice,timed_endpoints,116599
cdec_slice,wire_length_um,914406
