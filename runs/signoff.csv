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
