name,figure,value
pucch_head,bench_slot_cycles,62312
pucch_head,cell_area_um2,7626.19
pucch_head,core_area_um2,16669.3
pucch_head,die_area_um2,16743.7
pucch_head,excepted_endpoints,19594
pucch_head,exceptions,17
pucch_head,hold_slack_ns,0.00648
pucch_head,max_delays_ns,13.0345
pucch_head,period_ns,1
pucch_head,power_mw,28.1114
pucch_head,setup_slack_ns,0.007587
pucch_head,synth_cells,43385
pucch_head,timed_endpoints,46883
pucch_head,wire_length_um,246096
pucch_top,bench_slot_cycles,62312
pucch_top,cell_area_um2,3102.97
pucch_top,core_area_um2,97516.8
pucch_top,die_area_um2,97902
pucch_top,die_aspect,5.00501
pucch_top,excepted_endpoints,7620
pucch_top,exceptions,18
pucch_top,hold_slack_ns,0.001172
pucch_top,max_delays_ns,33.0345
pucch_top,period_ns,1
pucch_top,power_mw,129.575
pucch_top,setup_slack_ns,0.014118
pucch_top,synth_cells,18421
pucch_top,timed_endpoints,17942
pucch_top,wire_length_um,222848
pucch_top_eco,bench_slot_cycles,62312
pucch_top_eco,cell_area_um2,3152.69
pucch_top_eco,core_area_um2,97516.8
pucch_top_eco,die_area_um2,97902
pucch_top_eco,die_aspect,5.00501
pucch_top_eco,excepted_endpoints,7620
pucch_top_eco,exceptions,17
pucch_top_eco,hold_slack_ns,0.004108
pucch_top_eco,max_delays_ns,33.0345
pucch_top_eco,period_ns,1
pucch_top_eco,power_mw,128.6
pucch_top_eco,setup_slack_ns,0.023268
pucch_top_eco,synth_cells,18431
pucch_top_eco,timed_endpoints,17934
pucch_top_eco,wire_length_um,232679
pucch_top_square,bench_slot_cycles,62312
pucch_top_square,cell_area_um2,2946.05
pucch_top_square,core_area_um2,92654.7
pucch_top_square,die_area_um2,92826
pucch_top_square,die_aspect,0.969556
pucch_top_square,excepted_endpoints,7620
pucch_top_square,exceptions,18
pucch_top_square,hold_slack_ns,0.00493
pucch_top_square,max_delays_ns,33.0345
pucch_top_square,period_ns,1
pucch_top_square,power_mw,128.123
pucch_top_square,setup_slack_ns,0.010574
pucch_top_square,synth_cells,18421
pucch_top_square,timed_endpoints,17942
pucch_top_square,wire_length_um,141555
