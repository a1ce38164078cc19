name,figure,value
vrs_tile,bench_fine_quads_per_cycle,8
vrs_tile,bench_tile_to_bank_cycles,3
vrs_tile,cell_area_um2,5502.36
vrs_tile,core_area_um2,8121.88
vrs_tile,die_area_um2,8556.71
vrs_tile,excepted_endpoints,0
vrs_tile,exceptions,2
vrs_tile,hold_slack_ns,0.008938
vrs_tile,period_ns,0.9434
vrs_tile,power_mw,5.81897
vrs_tile,setup_slack_ns,0.018532
vrs_tile,synth_cells,27240
vrs_tile,timed_endpoints,35000
vrs_tile,wire_length_um,202732
