name,figure,value
honfleur_drb,bench_realtime_ratio,1.7578
honfleur_drb,cell_area_um2,13194.6
honfleur_drb,core_area_um2,85975.3
honfleur_drb,die_area_um2,88926.3
honfleur_drb,excepted_endpoints,238
honfleur_drb,exceptions,17
honfleur_drb,hold_slack_ns,0.002636
honfleur_drb,max_delays_ns,7.00445
honfleur_drb,period_ns,0.888889
honfleur_drb,power_mw,104.642
honfleur_drb,setup_slack_ns,0.097158
honfleur_drb,synth_cells,62896
honfleur_drb,timed_endpoints,106210
honfleur_drb,wire_length_um,1.12668e+06
