name,figure,value
vector_unit,bench_bank_alu_other_bank_cycles_per_group,1
vector_unit,bench_bank_alu_own_conflict_cycles_per_group,1.65
vector_unit,bench_bank_alu_two_operands_cycles_per_group,2
vector_unit,bench_bank_conflicting_allocation_cycles_per_group,2.62
vector_unit,bench_bank_load_write_cycles_per_group,2
vector_unit,bench_bank_mac_alu_read_cycles_per_group,1.62
vector_unit,bench_bank_mac_alu_write_cycles_per_group,1.62
vector_unit,bench_bank_mac_three_operands_cycles_per_group,3
vector_unit,bench_bank_mac_two_operands_cycles_per_group,2
vector_unit,bench_bank_store_read_cycles_per_group,1.75
vector_unit,bench_chain_read_cycles,7
vector_unit,bench_cycles,1516
vector_unit,bench_cycles_per_active_group,1.0229
vector_unit,bench_lane_mults,16
vector_unit,bench_load_cycles_per_group,1
vector_unit,bench_load_to_store_cycles,11
vector_unit,bench_mac_groups,1482
vector_unit,bench_workload_end_ns,1770.7
vector_unit,bench_workload_start_ns,480.6
vector_unit,cell_area_um2,1611.6
vector_unit,core_area_um2,110373
vector_unit,die_area_um2,111107
vector_unit,excepted_endpoints,432
vector_unit,exceptions,11
vector_unit,hold_slack_ns,0.008051
vector_unit,mac_issue_rate,1.0229
vector_unit,max_delays_ns,14.851
vector_unit,period_ns,0.851
vector_unit,power_mw,404.803
vector_unit,setup_slack_ns,0.030267
vector_unit,synth_cells,4727
vector_unit,timed_endpoints,11558
vector_unit,wire_length_um,155955
vector_unit_b0,bench_bank_alu_other_bank_cycles_per_group,1
vector_unit_b0,bench_bank_alu_own_conflict_cycles_per_group,1.65
vector_unit_b0,bench_bank_alu_two_operands_cycles_per_group,2
vector_unit_b0,bench_bank_conflicting_allocation_cycles_per_group,2.62
vector_unit_b0,bench_bank_load_write_cycles_per_group,2
vector_unit_b0,bench_bank_mac_alu_read_cycles_per_group,1.62
vector_unit_b0,bench_bank_mac_alu_write_cycles_per_group,1.62
vector_unit_b0,bench_bank_mac_three_operands_cycles_per_group,3
vector_unit_b0,bench_bank_mac_two_operands_cycles_per_group,2
vector_unit_b0,bench_bank_store_read_cycles_per_group,1.75
vector_unit_b0,bench_chain_read_cycles,7
vector_unit_b0,bench_cycles,1516
vector_unit_b0,bench_cycles_per_active_group,1.0229
vector_unit_b0,bench_lane_mults,16
vector_unit_b0,bench_load_cycles_per_group,1
vector_unit_b0,bench_load_to_store_cycles,11
vector_unit_b0,bench_mac_groups,1482
vector_unit_b0,bench_workload_end_ns,1770.7
vector_unit_b0,bench_workload_start_ns,480.6
vector_unit_b0,cell_area_um2,1618.21
vector_unit_b0,core_area_um2,110373
vector_unit_b0,die_area_um2,111107
vector_unit_b0,eco_changed_pct,1.5214
vector_unit_b0,excepted_endpoints,432
vector_unit_b0,exceptions,11
vector_unit_b0,hold_slack_ns,0.003051
vector_unit_b0,mac_issue_rate,1.0229
vector_unit_b0,max_delays_ns,14.851
vector_unit_b0,period_ns,0.851
vector_unit_b0,power_mw,404.89
vector_unit_b0,setup_slack_ns,0.030265
vector_unit_b0,synth_cells,4727
vector_unit_b0,timed_endpoints,11558
vector_unit_b0,wire_length_um,156030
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
vlane,bench_chain_read_cycles,7
vlane,bench_cycles,1516
vlane,bench_cycles_per_active_group,1.0229
vlane,bench_lane_mults,16
vlane,bench_load_cycles_per_group,1
vlane,bench_load_to_store_cycles,11
vlane,bench_mac_groups,1482
vlane,bench_workload_end_ns,1770.7
vlane,bench_workload_start_ns,480.6
vlane,cell_area_um2,12008.9
vlane,core_area_um2,18414.2
vlane,die_area_um2,18414.2
vlane,excepted_endpoints,0
vlane,exceptions,1
vlane,hold_slack_ns,0.008876
vlane,period_ns,0.851
vlane,power_mw,98.0495
vlane,setup_slack_ns,0.015353
vlane,synth_cells,50484
vlane,timed_endpoints,53932
vlane,wire_length_um,650014
vlane_b0,bench_bank_alu_other_bank_cycles_per_group,1
vlane_b0,bench_bank_alu_own_conflict_cycles_per_group,1.65
vlane_b0,bench_bank_alu_two_operands_cycles_per_group,2
vlane_b0,bench_bank_conflicting_allocation_cycles_per_group,2.62
vlane_b0,bench_bank_load_write_cycles_per_group,2
vlane_b0,bench_bank_mac_alu_read_cycles_per_group,1.62
vlane_b0,bench_bank_mac_alu_write_cycles_per_group,1.62
vlane_b0,bench_bank_mac_three_operands_cycles_per_group,3
vlane_b0,bench_bank_mac_two_operands_cycles_per_group,2
vlane_b0,bench_bank_store_read_cycles_per_group,1.75
vlane_b0,bench_chain_read_cycles,7
vlane_b0,bench_cycles,1516
vlane_b0,bench_cycles_per_active_group,1.0229
vlane_b0,bench_lane_mults,16
vlane_b0,bench_load_cycles_per_group,1
vlane_b0,bench_load_to_store_cycles,11
vlane_b0,bench_mac_groups,1482
vlane_b0,bench_workload_end_ns,1770.7
vlane_b0,bench_workload_start_ns,480.6
vlane_b0,cell_area_um2,12020.3
vlane_b0,core_area_um2,18414.2
vlane_b0,die_area_um2,18414.2
vlane_b0,eco_changed_pct,0.393841
vlane_b0,excepted_endpoints,0
vlane_b0,exceptions,1
vlane_b0,hold_slack_ns,0.003876
vlane_b0,period_ns,0.851
vlane_b0,power_mw,98.0705
vlane_b0,setup_slack_ns,0.011427
vlane_b0,synth_cells,50484
vlane_b0,timed_endpoints,53932
vlane_b0,wire_length_um,649521
vseq,bench_bank_alu_other_bank_cycles_per_group,1
vseq,bench_bank_alu_own_conflict_cycles_per_group,1.65
vseq,bench_bank_alu_two_operands_cycles_per_group,2
vseq,bench_bank_conflicting_allocation_cycles_per_group,2.62
vseq,bench_bank_load_write_cycles_per_group,2
vseq,bench_bank_mac_alu_read_cycles_per_group,1.62
vseq,bench_bank_mac_alu_write_cycles_per_group,1.62
vseq,bench_bank_mac_three_operands_cycles_per_group,3
vseq,bench_bank_mac_two_operands_cycles_per_group,2
vseq,bench_bank_store_read_cycles_per_group,1.75
vseq,bench_chain_read_cycles,7
vseq,bench_cycles,1516
vseq,bench_cycles_per_active_group,1.0229
vseq,bench_lane_mults,16
vseq,bench_load_cycles_per_group,1
vseq,bench_load_to_store_cycles,11
vseq,bench_mac_groups,1482
vseq,bench_workload_end_ns,1770.7
vseq,bench_workload_start_ns,480.6
vseq,cell_area_um2,2904.74
vseq,core_area_um2,3644.77
vseq,die_area_um2,3644.77
vseq,excepted_endpoints,0
vseq,exceptions,1
vseq,hold_slack_ns,0.012153
vseq,period_ns,0.851
vseq,power_mw,6.80574
vseq,setup_slack_ns,0.020005
vseq,synth_cells,17115
vseq,timed_endpoints,10730
vseq,wire_length_um,109183
vseq_b0,bench_bank_alu_other_bank_cycles_per_group,1
vseq_b0,bench_bank_alu_own_conflict_cycles_per_group,1.65
vseq_b0,bench_bank_alu_two_operands_cycles_per_group,2
vseq_b0,bench_bank_conflicting_allocation_cycles_per_group,2.62
vseq_b0,bench_bank_load_write_cycles_per_group,2
vseq_b0,bench_bank_mac_alu_read_cycles_per_group,1.62
vseq_b0,bench_bank_mac_alu_write_cycles_per_group,1.62
vseq_b0,bench_bank_mac_three_operands_cycles_per_group,3
vseq_b0,bench_bank_mac_two_operands_cycles_per_group,2
vseq_b0,bench_bank_store_read_cycles_per_group,1.75
vseq_b0,bench_chain_read_cycles,7
vseq_b0,bench_cycles,1516
vseq_b0,bench_cycles_per_active_group,1.0229
vseq_b0,bench_lane_mults,16
vseq_b0,bench_load_cycles_per_group,1
vseq_b0,bench_load_to_store_cycles,11
vseq_b0,bench_mac_groups,1482
vseq_b0,bench_workload_end_ns,1770.7
vseq_b0,bench_workload_start_ns,480.6
vseq_b0,cell_area_um2,2904.74
vseq_b0,core_area_um2,3644.77
vseq_b0,die_area_um2,3644.77
vseq_b0,eco_changed_pct,0.00453947
vseq_b0,excepted_endpoints,0
vseq_b0,exceptions,1
vseq_b0,hold_slack_ns,0.007153
vseq_b0,period_ns,0.851
vseq_b0,power_mw,6.80574
vseq_b0,setup_slack_ns,0.020005
vseq_b0,synth_cells,17115
vseq_b0,timed_endpoints,10730
vseq_b0,wire_length_um,109183
