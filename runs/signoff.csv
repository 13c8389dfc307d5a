name,figure,value
ras_stack,bench_noc_to_cmd_cycles,4
ras_stack,bench_poison_to_redirect_cycles,10
ras_stack,bench_queue_depth,18
ras_stack,bench_sustained_accepts,1904
ras_stack,cell_area_um2,1219.86
ras_stack,core_area_um2,10118.5
ras_stack,die_area_um2,10346.4
ras_stack,hold_slack_ns,0.00523
ras_stack,period_ns,0.833
ras_stack,power_mw,49.7544
ras_stack,setup_slack_ns,0.017761
ras_stack,synth_cells,6099
ras_stack,wire_length_um,96826.1
