name,figure,value
pet_trainer,bench_skid_high_water,1
pet_trainer,bench_update_interval_cycles,400
pet_trainer,bench_update_latency_cycles,545
pet_trainer,cell_area_um2,1.31036e+06
pet_trainer,core_area_um2,3.0339e+06
pet_trainer,die_area_um2,3.11148e+06
pet_trainer,excepted_endpoints,2568
pet_trainer,exceptions,16
pet_trainer,hold_slack_ns,0.050469
pet_trainer,max_delays_ns,7.14
pet_trainer,period_ns,7.14
pet_trainer,power_mw,48.8324
pet_trainer,setup_slack_ns,0.018175
pet_trainer,synth_cells,66605
pet_trainer,timed_endpoints,35338
pet_trainer,wire_length_um,4.64375e+06
