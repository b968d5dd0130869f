name,figure,value
powassan_rl,bench_attack_end_ns,3222.8
powassan_rl,bench_attack_start_ns,1206.8
powassan_rl,bench_cycles,16409
powassan_rl,bench_group0_slot_end_ns,17234.4
powassan_rl,bench_group0_slot_start_ns,17232.4
powassan_rl,bench_group1_slot_end_ns,17236.4
powassan_rl,bench_group1_slot_start_ns,17234.4
powassan_rl,bench_group2_slot_end_ns,17238.4
powassan_rl,bench_group2_slot_start_ns,17236.4
powassan_rl,bench_group3_slot_end_ns,17240.4
powassan_rl,bench_group3_slot_start_ns,17238.4
powassan_rl,bench_group4_slot_end_ns,17242.4
powassan_rl,bench_group4_slot_start_ns,17240.4
powassan_rl,bench_mpps,2380.95
powassan_rl,bench_shift_end_ns,17832.7
powassan_rl,bench_shift_start_ns,16632.7
powassan_rl,cell_area_um2,3930.11
powassan_rl,core_area_um2,96315.5
powassan_rl,die_area_um2,97954.3
powassan_rl,excepted_endpoints,8506
powassan_rl,exceptions,18
powassan_rl,hold_slack_ns,0.003627
powassan_rl,max_delays_ns,13.36
powassan_rl,period_ns,1.12
powassan_rl,power_mw,69.2947
powassan_rl,setup_slack_ns,0.009049
powassan_rl,synth_cells,20470
powassan_rl,timed_endpoints,28507
powassan_rl,wire_length_um,402786
rl_partition,bench_attack_end_ns,3222.8
rl_partition,bench_attack_start_ns,1206.8
rl_partition,bench_cycles,16409
rl_partition,bench_group0_slot_end_ns,17234.4
rl_partition,bench_group0_slot_start_ns,17232.4
rl_partition,bench_group1_slot_end_ns,17236.4
rl_partition,bench_group1_slot_start_ns,17234.4
rl_partition,bench_group2_slot_end_ns,17238.4
rl_partition,bench_group2_slot_start_ns,17236.4
rl_partition,bench_group3_slot_end_ns,17240.4
rl_partition,bench_group3_slot_start_ns,17238.4
rl_partition,bench_group4_slot_end_ns,17242.4
rl_partition,bench_group4_slot_start_ns,17240.4
rl_partition,bench_mpps,2380.95
rl_partition,bench_shift_end_ns,17832.7
rl_partition,bench_shift_start_ns,16632.7
rl_partition,cell_area_um2,2537.17
rl_partition,core_area_um2,15633.6
rl_partition,die_area_um2,16181.8
rl_partition,excepted_endpoints,0
rl_partition,exceptions,3
rl_partition,hold_slack_ns,0.006866
rl_partition,period_ns,1.12
rl_partition,power_mw,14.9976
rl_partition,setup_slack_ns,0.019755
rl_partition,synth_cells,14873
rl_partition,timed_endpoints,17215
rl_partition,wire_length_um,117516
