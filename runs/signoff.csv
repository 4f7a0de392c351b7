name,figure,value
slc_bank,bench_dat_in_gbps,32
slc_bank,bench_dat_out_gbps,32
slc_bank,bench_hit_latency_bank0_cycles,10
slc_bank,bench_hit_latency_bank0_sub0_cycles,10
slc_bank,bench_hit_latency_bank0_sub1_cycles,10
slc_bank,bench_hit_latency_bank0_sub2_cycles,10
slc_bank,bench_hit_latency_bank0_sub3_cycles,10
slc_bank,bench_hit_latency_bank1_cycles,10
slc_bank,bench_hit_latency_bank1_sub0_cycles,10
slc_bank,bench_hit_latency_bank1_sub1_cycles,10
slc_bank,bench_hit_latency_bank1_sub2_cycles,10
slc_bank,bench_hit_latency_bank1_sub3_cycles,10
slc_bank,bench_hit_latency_bank2_cycles,10
slc_bank,bench_hit_latency_bank2_sub0_cycles,10
slc_bank,bench_hit_latency_bank2_sub1_cycles,10
slc_bank,bench_hit_latency_bank2_sub2_cycles,10
slc_bank,bench_hit_latency_bank2_sub3_cycles,10
slc_bank,bench_hit_latency_bank3_cycles,10
slc_bank,bench_hit_latency_bank3_sub0_cycles,10
slc_bank,bench_hit_latency_bank3_sub1_cycles,10
slc_bank,bench_hit_latency_bank3_sub2_cycles,10
slc_bank,bench_hit_latency_bank3_sub3_cycles,10
slc_bank,bench_hit_latency_cycles,10
slc_bank,bench_req_per_cycle,1
slc_bank,cell_area_um2,3235.46
slc_bank,core_area_um2,30131.6
slc_bank,die_area_um2,30208
slc_bank,excepted_endpoints,0
slc_bank,exceptions,2
slc_bank,hold_slack_ns,0.001596
slc_bank,period_ns,1
slc_bank,power_mw,40.3471
slc_bank,setup_slack_ns,0.000258
slc_bank,synth_cells,17583
slc_bank,timed_endpoints,23382
slc_bank,wire_length_um,275168
slc_tag,bench_dat_in_gbps,32
slc_tag,bench_dat_out_gbps,32
slc_tag,bench_hit_latency_bank0_cycles,10
slc_tag,bench_hit_latency_bank0_sub0_cycles,10
slc_tag,bench_hit_latency_bank0_sub1_cycles,10
slc_tag,bench_hit_latency_bank0_sub2_cycles,10
slc_tag,bench_hit_latency_bank0_sub3_cycles,10
slc_tag,bench_hit_latency_bank1_cycles,10
slc_tag,bench_hit_latency_bank1_sub0_cycles,10
slc_tag,bench_hit_latency_bank1_sub1_cycles,10
slc_tag,bench_hit_latency_bank1_sub2_cycles,10
slc_tag,bench_hit_latency_bank1_sub3_cycles,10
slc_tag,bench_hit_latency_bank2_cycles,10
slc_tag,bench_hit_latency_bank2_sub0_cycles,10
slc_tag,bench_hit_latency_bank2_sub1_cycles,10
slc_tag,bench_hit_latency_bank2_sub2_cycles,10
slc_tag,bench_hit_latency_bank2_sub3_cycles,10
slc_tag,bench_hit_latency_bank3_cycles,10
slc_tag,bench_hit_latency_bank3_sub0_cycles,10
slc_tag,bench_hit_latency_bank3_sub1_cycles,10
slc_tag,bench_hit_latency_bank3_sub2_cycles,10
slc_tag,bench_hit_latency_bank3_sub3_cycles,10
slc_tag,bench_hit_latency_cycles,10
slc_tag,bench_req_per_cycle,1
slc_tag,cell_area_um2,5204.2
slc_tag,core_area_um2,14796.3
slc_tag,die_area_um2,14880
slc_tag,excepted_endpoints,0
slc_tag,exceptions,2
slc_tag,hold_slack_ns,0.007116
slc_tag,period_ns,1
slc_tag,power_mw,38.7323
slc_tag,setup_slack_ns,0.002903
slc_tag,synth_cells,29343
slc_tag,timed_endpoints,34148
slc_tag,wire_length_um,241252
slc_top,bench_dat_in_gbps,32
slc_top,bench_dat_out_gbps,32
slc_top,bench_hit_latency_bank0_cycles,10
slc_top,bench_hit_latency_bank0_sub0_cycles,10
slc_top,bench_hit_latency_bank0_sub1_cycles,10
slc_top,bench_hit_latency_bank0_sub2_cycles,10
slc_top,bench_hit_latency_bank0_sub3_cycles,10
slc_top,bench_hit_latency_bank1_cycles,10
slc_top,bench_hit_latency_bank1_sub0_cycles,10
slc_top,bench_hit_latency_bank1_sub1_cycles,10
slc_top,bench_hit_latency_bank1_sub2_cycles,10
slc_top,bench_hit_latency_bank1_sub3_cycles,10
slc_top,bench_hit_latency_bank2_cycles,10
slc_top,bench_hit_latency_bank2_sub0_cycles,10
slc_top,bench_hit_latency_bank2_sub1_cycles,10
slc_top,bench_hit_latency_bank2_sub2_cycles,10
slc_top,bench_hit_latency_bank2_sub3_cycles,10
slc_top,bench_hit_latency_bank3_cycles,10
slc_top,bench_hit_latency_bank3_sub0_cycles,10
slc_top,bench_hit_latency_bank3_sub1_cycles,10
slc_top,bench_hit_latency_bank3_sub2_cycles,10
slc_top,bench_hit_latency_bank3_sub3_cycles,10
slc_top,bench_hit_latency_cycles,10
slc_top,bench_req_per_cycle,1
slc_top,cell_area_um2,4903.98
slc_top,core_area_um2,216610
slc_top,die_area_um2,217008
slc_top,excepted_endpoints,448
slc_top,exceptions,11
slc_top,hit_latency_bank_spread_cycles,0
slc_top,hold_slack_ns,-0.008354
slc_top,max_delays_ns,1
slc_top,period_ns,1
slc_top,power_mw,215.492
slc_top,setup_slack_ns,0.002293
slc_top,synth_cells,15932
slc_top,timed_endpoints,35792
slc_top,wire_length_um,644777
