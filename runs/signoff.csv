name,figure,value
oilfish_sce,bench_fold_cycles,11810
oilfish_sce,bench_fold_end_ns,20334
oilfish_sce,bench_fold_start_ns,9835
oilfish_sce,cell_area_um2,8309.07
oilfish_sce,core_area_um2,22870.8
oilfish_sce,die_area_um2,23542.6
oilfish_sce,excepted_endpoints,342
oilfish_sce,exceptions,12
oilfish_sce,hold_slack_ns,0.007592
oilfish_sce,max_delays_ns,0.889
oilfish_sce,period_ns,0.889
oilfish_sce,power_mw,44.4885
oilfish_sce,setup_slack_ns,0.038478
oilfish_sce,synth_cells,56939
oilfish_sce,timed_endpoints,31595
oilfish_sce,wire_length_um,506340
