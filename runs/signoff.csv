name,figure,value
hubli_scc,bench_cycles,12615
hubli_scc,bench_stim_accept_pct,100
hubli_scc,bench_virus_end_ns,12686.5
hubli_scc,bench_virus_start_ns,71.5
hubli_scc,cell_area_um2,3843.96
hubli_scc,core_area_um2,73711.8
hubli_scc,die_area_um2,74433.2
hubli_scc,excepted_endpoints,104
hubli_scc,exceptions,10
hubli_scc,hold_slack_ns,0.001496
hubli_scc,max_delays_ns,1
hubli_scc,period_ns,1
hubli_scc,power_mw,118.391
hubli_scc,setup_slack_ns,0.002882
hubli_scc,synth_cells,7351
hubli_scc,timed_endpoints,36604
hubli_scc,wire_length_um,442350
scc_tile,bench_cycles,5699
scc_tile,bench_stim_accept_pct,100
scc_tile,cell_area_um2,3945.71
scc_tile,core_area_um2,6903.22
scc_tile,die_area_um2,7289.53
scc_tile,excepted_endpoints,0
scc_tile,exceptions,2
scc_tile,hold_slack_ns,0.001208
scc_tile,period_ns,1
scc_tile,power_mw,12.6431
scc_tile,setup_slack_ns,0.000491
scc_tile,synth_cells,20324
scc_tile,timed_endpoints,16940
scc_tile,wire_length_um,138539
