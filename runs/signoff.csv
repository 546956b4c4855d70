name,figure,value
lobelia_vio,bench_update_cycles,2675
lobelia_vio,cell_area_um2,20314.9
lobelia_vio,core_area_um2,79456.3
lobelia_vio,die_area_um2,80678.7
lobelia_vio,excepted_endpoints,32319
lobelia_vio,exceptions,38
lobelia_vio,hold_slack_ns,0.014317
lobelia_vio,max_delays_ns,2.836
lobelia_vio,period_ns,0.986
lobelia_vio,power_mw,110.364
lobelia_vio,setup_slack_ns,-4.20427
lobelia_vio,synth_cells,120103
lobelia_vio,timed_endpoints,149015
lobelia_vio,wire_length_um,1.23864e+06
