name,figure,value
isu,bench_branch_group_issued_per_100_cycles,400
isu,bench_branch_group_renamed_per_100_cycles,400
isu,bench_decode_to_issue_cycles,4
isu,bench_dependent_issue_gap_cycles,1
isu,bench_issued_per_100_cycles,400
isu,bench_mispredict_to_rename_cycles,3
isu,bench_renamed_per_100_cycles,400
isu,bench_two_branch_renamed_per_100_cycles,200
isu,cell_area_um2,8431.7
isu,core_area_um2,19315.6
isu,die_area_um2,20612.6
isu,die_aspect_ratio,2
isu,excepted_endpoints,0
isu,exceptions,1
isu,hold_slack_ns,0.014199
isu,period_ns,1.25
isu,power_mw,33.3026
isu,setup_slack_ns,0.188402
isu,synth_cells,48834
isu,timed_endpoints,40714
isu,wire_length_um,521142
isu_900,bench_branch_group_issued_per_100_cycles,400
isu_900,bench_branch_group_renamed_per_100_cycles,400
isu_900,bench_decode_to_issue_cycles,4
isu_900,bench_dependent_issue_gap_cycles,1
isu_900,bench_issued_per_100_cycles,400
isu_900,bench_mispredict_to_rename_cycles,3
isu_900,bench_renamed_per_100_cycles,400
isu_900,bench_two_branch_renamed_per_100_cycles,200
isu_900,cell_area_um2,8431.7
isu_900,core_area_um2,19315.6
isu_900,die_area_um2,20612.6
isu_900,die_aspect_ratio,2
isu_900,excepted_endpoints,0
isu_900,exceptions,1
isu_900,hold_slack_ns,0.014199
isu_900,period_ns,1.111
isu_900,power_mw,37.4376
isu_900,setup_slack_ns,0.106035
isu_900,synth_cells,48834
isu_900,timed_endpoints,40714
isu_900,wire_length_um,521142
isu_900_eco,bench_decode_to_issue_cycles,4
isu_900_eco,bench_dependent_issue_gap_cycles,1
isu_900_eco,bench_issued_per_100_cycles,400
isu_900_eco,bench_mispredict_to_rename_cycles,3
isu_900_eco,bench_renamed_per_100_cycles,400
isu_900_eco,bench_two_branch_renamed_per_100_cycles,200
isu_900_eco,cell_area_um2,8374.34
isu_900_eco,core_area_um2,19315.6
isu_900_eco,die_area_um2,20612.6
isu_900_eco,die_aspect_ratio,2
isu_900_eco,excepted_endpoints,0
isu_900_eco,exceptions,1
isu_900_eco,hold_slack_ns,0.007591
isu_900_eco,period_ns,1.111
isu_900_eco,power_mw,37.4678
isu_900_eco,rerouted_nets,274
isu_900_eco,setup_slack_ns,0.031584
isu_900_eco,synth_cells,48024
isu_900_eco,timed_endpoints,40714
isu_900_eco,wire_length_um,535287
isu_eco,bench_decode_to_issue_cycles,4
isu_eco,bench_dependent_issue_gap_cycles,1
isu_eco,bench_issued_per_100_cycles,400
isu_eco,bench_mispredict_to_rename_cycles,3
isu_eco,bench_renamed_per_100_cycles,400
isu_eco,bench_two_branch_renamed_per_100_cycles,200
isu_eco,cell_area_um2,8374.34
isu_eco,core_area_um2,19315.6
isu_eco,die_area_um2,20612.6
isu_eco,die_aspect_ratio,2
isu_eco,excepted_endpoints,0
isu_eco,exceptions,1
isu_eco,hold_slack_ns,0.007591
isu_eco,period_ns,1.25
isu_eco,power_mw,33.3285
isu_eco,rerouted_nets,274
isu_eco,setup_slack_ns,0.161931
isu_eco,synth_cells,48024
isu_eco,timed_endpoints,40714
isu_eco,wire_length_um,535287
