name,figure,value
oilfish_sce,bench_fold_cycles,11810
oilfish_sce,bench_fold_end_ns,20334
oilfish_sce,bench_fold_start_ns,9835
oilfish_sce,cell_area_um2,8333.24
oilfish_sce,core_area_um2,22870.8
oilfish_sce,die_area_um2,23542.6
oilfish_sce,excepted_endpoints,342
oilfish_sce,exceptions,12
oilfish_sce,hold_slack_ns,0.003265
oilfish_sce,max_delays_ns,0.889
oilfish_sce,period_ns,0.889
oilfish_sce,power_mw,43.9581
oilfish_sce,setup_slack_ns,0.018712
oilfish_sce,synth_cells,57018
oilfish_sce,timed_endpoints,31600
oilfish_sce,wire_length_um,511221
