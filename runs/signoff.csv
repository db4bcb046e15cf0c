name,figure,value
fcal_port,bench_rx_frame_words,527
fcal_port,bench_rx_read_cycles,5
fcal_port,bench_tx_frame_words,527
fcal_port,cell_area_um2,559844
fcal_port,core_area_um2,5.18724e+06
fcal_port,die_area_um2,5.42641e+06
fcal_port,excepted_endpoints,2666
fcal_port,exceptions,18
fcal_port,hold_slack_ns,0.133767
fcal_port,max_delays_ns,96.523
fcal_port,period_ns,12.549
fcal_port,power_mw,121.803
fcal_port,setup_slack_ns,0.285634
fcal_port,synth_cells,32659
fcal_port,timed_endpoints,47399
fcal_port,wire_length_um,3.7674e+06
