name,figure,value
ruhr_det,bench_cycles,50435
ruhr_det,bench_rb_cycles,9612
ruhr_det,cell_area_um2,15643.6
ruhr_det,core_area_um2,40049.5
ruhr_det,die_area_um2,41990.4
ruhr_det,excepted_endpoints,112
ruhr_det,exceptions,8
ruhr_det,hold_slack_ns,0.009067
ruhr_det,max_delays_ns,1
ruhr_det,period_ns,1
ruhr_det,power_mw,114.358
ruhr_det,setup_slack_ns,0.04734
ruhr_det,synth_cells,79937
ruhr_det,timed_endpoints,86106
ruhr_det,wire_length_um,874825
