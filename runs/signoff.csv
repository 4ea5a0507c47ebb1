name,figure,value
honfleur_drb,bench_realtime_ratio,1.7578
honfleur_drb,cell_area_um2,11127.8
honfleur_drb,core_area_um2,82745.6
honfleur_drb,die_area_um2,85613.8
honfleur_drb,excepted_endpoints,238
honfleur_drb,exceptions,17
honfleur_drb,hold_slack_ns,0.00794
honfleur_drb,max_delays_ns,7.00445
honfleur_drb,period_ns,0.888889
honfleur_drb,power_mw,101.02
honfleur_drb,setup_slack_ns,0.073789
honfleur_drb,synth_cells,48116
honfleur_drb,timed_endpoints,76338
honfleur_drb,wire_length_um,641340
honfleur_drb_eco,bench_realtime_ratio,1.7578
honfleur_drb_eco,cell_area_um2,11127.8
honfleur_drb_eco,core_area_um2,82745.6
honfleur_drb_eco,die_area_um2,85613.8
honfleur_drb_eco,excepted_endpoints,238
honfleur_drb_eco,exceptions,17
honfleur_drb_eco,hold_slack_ns,0.00794
honfleur_drb_eco,max_delays_ns,7.00445
honfleur_drb_eco,period_ns,0.888889
honfleur_drb_eco,power_mw,101.023
honfleur_drb_eco,setup_slack_ns,0.073791
honfleur_drb_eco,synth_cells,48537
honfleur_drb_eco,timed_endpoints,76338
honfleur_drb_eco,wire_length_um,641494
