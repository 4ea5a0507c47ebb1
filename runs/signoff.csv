name,figure,value
honfleur_drb,bench_realtime_ratio,1.7578
honfleur_drb,cell_area_um2,13448.5
honfleur_drb,core_area_um2,85984.4
honfleur_drb,die_area_um2,88935.7
honfleur_drb,excepted_endpoints,234
honfleur_drb,exceptions,17
honfleur_drb,hold_slack_ns,0.006791
honfleur_drb,max_delays_ns,7.00445
honfleur_drb,period_ns,0.888889
honfleur_drb,power_mw,104.455
honfleur_drb,setup_slack_ns,0.068525
honfleur_drb,synth_cells,62937
honfleur_drb,timed_endpoints,106210
honfleur_drb,wire_length_um,1.13506e+06
