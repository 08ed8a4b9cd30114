name,figure,value
pet_trainer,bench_skid_high_water,1
pet_trainer,bench_update_interval_cycles,400
pet_trainer,bench_update_latency_cycles,545
pet_trainer,cell_area_um2,1.39107e+06
pet_trainer,core_area_um2,3.0339e+06
pet_trainer,die_area_um2,3.11148e+06
pet_trainer,excepted_endpoints,2600
pet_trainer,exceptions,16
pet_trainer,hold_slack_ns,0.043904
pet_trainer,max_delays_ns,7.14
pet_trainer,period_ns,7.14
pet_trainer,power_mw,52.2617
pet_trainer,setup_slack_ns,0.126928
pet_trainer,synth_cells,73187
pet_trainer,timed_endpoints,39424
pet_trainer,wire_length_um,4.8742e+06
