name,figure,value
isu,bench_decode_to_issue_cycles,4
isu,bench_dependent_issue_gap_cycles,1
isu,bench_issued_per_100_cycles,400
isu,bench_mispredict_to_rename_cycles,3
isu,bench_renamed_per_100_cycles,400
isu,bench_two_branch_renamed_per_100_cycles,200
isu,cell_area_um2,8158.49
isu,core_area_um2,19315.6
isu,die_area_um2,20612.6
isu,die_aspect_ratio,2
isu,excepted_endpoints,0
isu,exceptions,1
isu,hold_slack_ns,0.011953
isu,period_ns,1.25
isu,power_mw,32.936
isu,setup_slack_ns,0.116187
isu,synth_cells,47864
isu,timed_endpoints,40674
isu,wire_length_um,511007
