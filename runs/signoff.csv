name,figure,value
vlane,bench_bank_alu_other_bank_cycles_per_group,1
vlane,bench_bank_alu_own_conflict_cycles_per_group,1.65
vlane,bench_bank_alu_two_operands_cycles_per_group,2
vlane,bench_bank_conflicting_allocation_cycles_per_group,2.62
vlane,bench_bank_load_write_cycles_per_group,2
vlane,bench_bank_mac_alu_read_cycles_per_group,1.62
vlane,bench_bank_mac_alu_write_cycles_per_group,1.62
vlane,bench_bank_mac_three_operands_cycles_per_group,3
vlane,bench_bank_mac_two_operands_cycles_per_group,2
vlane,bench_bank_store_read_cycles_per_group,1.75
vlane,bench_compare_to_masked_consumer_cycles,8
vlane,bench_cycles,1516
vlane,bench_cycles_per_active_group,1.0229
vlane,bench_lane_mults,16
vlane,bench_load_cycles_per_group,1
vlane,bench_load_to_store_cycles,10
vlane,bench_mac_groups,1482
vlane,bench_workload_end_ns,1770.7
vlane,bench_workload_start_ns,480.6
vlane,cell_area_um2,11943.9
vlane,core_area_um2,18414.2
vlane,die_area_um2,18414.2
vlane,excepted_endpoints,0
vlane,exceptions,1
vlane,hold_slack_ns,0.005786
vlane,period_ns,0.851
vlane,power_mw,98.1902
vlane,setup_slack_ns,0.01315
vlane,synth_cells,50574
vlane,timed_endpoints,53700
vlane,wire_length_um,656290
vseq,bench_compare_to_masked_consumer_cycles,8
vseq,bench_cycles,1516
vseq,bench_cycles_per_active_group,1.0229
vseq,bench_lane_mults,16
vseq,bench_load_cycles_per_group,1
vseq,bench_load_to_store_cycles,10
vseq,bench_mac_groups,1482
vseq,bench_workload_end_ns,1770.7
vseq,bench_workload_start_ns,480.6
vseq,cell_area_um2,2780.23
vseq,core_area_um2,3644.77
vseq,die_area_um2,3644.77
vseq,excepted_endpoints,0
vseq,exceptions,1
vseq,hold_slack_ns,0.012187
vseq,period_ns,0.851
vseq,power_mw,6.46218
vseq,setup_slack_ns,0.021491
vseq,synth_cells,17226
vseq,timed_endpoints,10324
vseq,wire_length_um,111252
