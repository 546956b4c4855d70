name,figure,value
lobelia_vio,bench_update_cycles,2675
lobelia_vio,cell_area_um2,20260.6
lobelia_vio,core_area_um2,79456.3
lobelia_vio,die_area_um2,80678.7
lobelia_vio,excepted_endpoints,32317
lobelia_vio,exceptions,38
lobelia_vio,hold_slack_ns,0.015693
lobelia_vio,max_delays_ns,2.836
lobelia_vio,period_ns,0.986
lobelia_vio,power_mw,110.18
lobelia_vio,setup_slack_ns,-4.20515
lobelia_vio,synth_cells,120301
lobelia_vio,timed_endpoints,149012
lobelia_vio,wire_length_um,1.23223e+06
