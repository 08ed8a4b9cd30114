name,figure,value
pet_trainer,bench_skid_high_water,1
pet_trainer,bench_update_interval_cycles,400
pet_trainer,bench_update_latency_cycles,545
pet_trainer,bench_write_storms_skid_high_water,4
pet_trainer,cell_area_um2,1.38512e+06
pet_trainer,core_area_um2,3.0339e+06
pet_trainer,die_area_um2,3.11148e+06
pet_trainer,excepted_endpoints,2618
pet_trainer,exceptions,16
pet_trainer,hold_slack_ns,0.050269
pet_trainer,max_delays_ns,7.14
pet_trainer,period_ns,7.14
pet_trainer,power_mw,53.5533
pet_trainer,setup_slack_ns,0.025584
pet_trainer,synth_cells,72793
pet_trainer,timed_endpoints,39496
pet_trainer,wire_length_um,4.71873e+06
