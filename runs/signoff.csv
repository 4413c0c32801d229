name,figure,value
drv_stripe,bench_cycles,33320
drv_stripe,bench_rate_permille,998
drv_stripe,cell_area_um2,13473.2
drv_stripe,core_area_um2,31313.4
drv_stripe,die_area_um2,31717
drv_stripe,excepted_endpoints,460
drv_stripe,exceptions,11
drv_stripe,hold_slack_ns,0.001429
drv_stripe,max_delays_ns,0.7407
drv_stripe,period_ns,0.7407
drv_stripe,power_mw,146.153
drv_stripe,setup_slack_ns,0.030165
drv_stripe,synth_cells,78121
drv_stripe,timed_endpoints,69160
drv_stripe,wire_length_um,588016
drv_stripe-1500,bench_cycles,33324
drv_stripe-1500,bench_floor_clip_pixels,426
drv_stripe-1500,bench_floor_late_beats,187
drv_stripe-1500,bench_floor_rows_all,3
drv_stripe-1500,bench_floor_rows_none,10
drv_stripe-1500,bench_floor_rows_one,12
drv_stripe-1500,bench_floor_rows_two,3
drv_stripe-1500,bench_floor_weak_pixels,61440
drv_stripe-1500,bench_rate_permille,998
drv_stripe-1500,cell_area_um2,13786
drv_stripe-1500,core_area_um2,31313.4
drv_stripe-1500,die_area_um2,31717
drv_stripe-1500,excepted_endpoints,604
drv_stripe-1500,exceptions,13
drv_stripe-1500,hold_slack_ns,0.005667
drv_stripe-1500,max_delays_ns,0.6666
drv_stripe-1500,period_ns,0.6666
drv_stripe-1500,power_mw,162.833
drv_stripe-1500,setup_slack_ns,0.017875
drv_stripe-1500,synth_cells,81712
drv_stripe-1500,timed_endpoints,69424
drv_stripe-1500,wire_length_um,603811
drv_stripe-eco,bench_cycles,33320
drv_stripe-eco,bench_floor_late_beats,378
drv_stripe-eco,bench_floor_rows_all,3
drv_stripe-eco,bench_floor_rows_none,6
drv_stripe-eco,bench_floor_rows_one,12
drv_stripe-eco,bench_floor_rows_two,3
drv_stripe-eco,bench_floor_weak_pixels,61440
drv_stripe-eco,bench_rate_permille,998
drv_stripe-eco,cell_area_um2,13547.8
drv_stripe-eco,core_area_um2,31313.4
drv_stripe-eco,die_area_um2,31717
drv_stripe-eco,excepted_endpoints,604
drv_stripe-eco,exceptions,13
drv_stripe-eco,hold_slack_ns,0.000494
drv_stripe-eco,max_delays_ns,0.7407
drv_stripe-eco,period_ns,0.7407
drv_stripe-eco,power_mw,146.421
drv_stripe-eco,setup_slack_ns,0.029986
drv_stripe-eco,synth_cells,78236
drv_stripe-eco,timed_endpoints,69424
drv_stripe-eco,wire_length_um,599951
drv_stripe-metal,bench_cycles,33320
drv_stripe-metal,bench_floor_clip_pixels,426
drv_stripe-metal,bench_floor_late_beats,376
drv_stripe-metal,bench_floor_rows_all,3
drv_stripe-metal,bench_floor_rows_none,10
drv_stripe-metal,bench_floor_rows_one,12
drv_stripe-metal,bench_floor_rows_two,3
drv_stripe-metal,bench_floor_weak_pixels,61440
drv_stripe-metal,bench_rate_permille,998
drv_stripe-metal,cell_area_um2,13522.9
drv_stripe-metal,core_area_um2,31313.4
drv_stripe-metal,die_area_um2,31717
drv_stripe-metal,excepted_endpoints,604
drv_stripe-metal,exceptions,13
drv_stripe-metal,hold_slack_ns,0.008837
drv_stripe-metal,max_delays_ns,0.7407
drv_stripe-metal,period_ns,0.7407
drv_stripe-metal,power_mw,146.208
drv_stripe-metal,setup_slack_ns,0.010547
drv_stripe-metal,synth_cells,78218
drv_stripe-metal,timed_endpoints,69424
drv_stripe-metal,wire_length_um,590714
drv_stripe-spare,bench_cycles,33320
drv_stripe-spare,bench_floor_late_beats,378
drv_stripe-spare,bench_floor_rows_all,3
drv_stripe-spare,bench_floor_rows_none,6
drv_stripe-spare,bench_floor_rows_one,12
drv_stripe-spare,bench_floor_rows_two,3
drv_stripe-spare,bench_floor_weak_pixels,61440
drv_stripe-spare,bench_rate_permille,998
drv_stripe-spare,cell_area_um2,13522.9
drv_stripe-spare,core_area_um2,31313.4
drv_stripe-spare,die_area_um2,31717
drv_stripe-spare,excepted_endpoints,604
drv_stripe-spare,exceptions,13
drv_stripe-spare,hold_slack_ns,0.008837
drv_stripe-spare,max_delays_ns,0.7407
drv_stripe-spare,period_ns,0.7407
drv_stripe-spare,power_mw,146.205
drv_stripe-spare,setup_slack_ns,0.011806
drv_stripe-spare,synth_cells,78236
drv_stripe-spare,timed_endpoints,69424
drv_stripe-spare,wire_length_um,590521
drv_top,bench_cycles,33320
drv_top,bench_rate_permille,998
drv_top,cell_area_um2,5509.17
drv_top,core_area_um2,145946
drv_top,die_area_um2,147031
drv_top,excepted_endpoints,660
drv_top,exceptions,13
drv_top,hold_slack_ns,0.010474
drv_top,max_delays_ns,0.7407
drv_top,period_ns,0.7407
drv_top,power_mw,616.315
drv_top,setup_slack_ns,0.026034
drv_top,synth_cells,29295
drv_top,timed_endpoints,31858
drv_top,wire_length_um,358980
drv_top-1500,bench_cycles,33324
drv_top-1500,bench_floor_clip_pixels,426
drv_top-1500,bench_floor_late_beats,187
drv_top-1500,bench_floor_rows_all,3
drv_top-1500,bench_floor_rows_none,10
drv_top-1500,bench_floor_rows_one,12
drv_top-1500,bench_floor_rows_two,3
drv_top-1500,bench_floor_weak_pixels,61440
drv_top-1500,bench_rate_permille,998
drv_top-1500,cell_area_um2,5956.06
drv_top-1500,core_area_um2,145946
drv_top-1500,die_area_um2,147031
drv_top-1500,excepted_endpoints,660
drv_top-1500,exceptions,13
drv_top-1500,hold_slack_ns,0.00844
drv_top-1500,max_delays_ns,0.6666
drv_top-1500,period_ns,0.6666
drv_top-1500,power_mw,687.918
drv_top-1500,setup_slack_ns,0.016067
drv_top-1500,synth_cells,31643
drv_top-1500,timed_endpoints,33574
drv_top-1500,wire_length_um,375333
drv_top-eco,bench_cycles,33320
drv_top-eco,bench_floor_late_beats,378
drv_top-eco,bench_floor_rows_all,3
drv_top-eco,bench_floor_rows_none,6
drv_top-eco,bench_floor_rows_one,12
drv_top-eco,bench_floor_rows_two,3
drv_top-eco,bench_floor_weak_pixels,61440
drv_top-eco,bench_rate_permille,998
drv_top-eco,cell_area_um2,5509.17
drv_top-eco,core_area_um2,145946
drv_top-eco,die_area_um2,147031
drv_top-eco,excepted_endpoints,660
drv_top-eco,exceptions,13
drv_top-eco,hold_slack_ns,0.010474
drv_top-eco,max_delays_ns,0.7407
drv_top-eco,period_ns,0.7407
drv_top-eco,power_mw,617.383
drv_top-eco,setup_slack_ns,0.026034
drv_top-eco,synth_cells,29295
drv_top-eco,timed_endpoints,31858
drv_top-eco,wire_length_um,358980
drv_top-metal,bench_cycles,33320
drv_top-metal,bench_floor_clip_pixels,426
drv_top-metal,bench_floor_late_beats,376
drv_top-metal,bench_floor_rows_all,3
drv_top-metal,bench_floor_rows_none,10
drv_top-metal,bench_floor_rows_one,12
drv_top-metal,bench_floor_rows_two,3
drv_top-metal,bench_floor_weak_pixels,61440
drv_top-metal,bench_rate_permille,998
drv_top-metal,cell_area_um2,5607.6
drv_top-metal,core_area_um2,145946
drv_top-metal,die_area_um2,147031
drv_top-metal,excepted_endpoints,660
drv_top-metal,exceptions,13
drv_top-metal,hold_slack_ns,0.008617
drv_top-metal,max_delays_ns,0.7407
drv_top-metal,period_ns,0.7407
drv_top-metal,power_mw,616.708
drv_top-metal,setup_slack_ns,0.030408
drv_top-metal,synth_cells,29626
drv_top-metal,timed_endpoints,31858
drv_top-metal,wire_length_um,361176
drv_top-spare,bench_cycles,33320
drv_top-spare,bench_floor_late_beats,378
drv_top-spare,bench_floor_rows_all,3
drv_top-spare,bench_floor_rows_none,6
drv_top-spare,bench_floor_rows_one,12
drv_top-spare,bench_floor_rows_two,3
drv_top-spare,bench_floor_weak_pixels,61440
drv_top-spare,bench_rate_permille,998
drv_top-spare,cell_area_um2,5607.6
drv_top-spare,core_area_um2,145946
drv_top-spare,die_area_um2,147031
drv_top-spare,excepted_endpoints,660
drv_top-spare,exceptions,13
drv_top-spare,hold_slack_ns,0.008617
drv_top-spare,max_delays_ns,0.7407
drv_top-spare,period_ns,0.7407
drv_top-spare,power_mw,616.696
drv_top-spare,setup_slack_ns,0.030418
drv_top-spare,synth_cells,29626
drv_top-spare,timed_endpoints,31858
drv_top-spare,wire_length_um,361176
