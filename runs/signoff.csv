name,figure,value
tamegan_acq,bench_full_end_ns,997469
tamegan_acq,bench_full_start_ns,276219
tamegan_acq,bench_idle_end_ns,3.29732e+06
tamegan_acq,bench_idle_start_ns,2.90059e+06
tamegan_acq,bench_segment_cycles,7794
tamegan_acq,cell_area_um2,677847
tamegan_acq,core_area_um2,5.07582e+06
tamegan_acq,die_area_um2,5.27726e+06
tamegan_acq,die_aspect,1.50128
tamegan_acq,excepted_endpoints,8966
tamegan_acq,exceptions,28
tamegan_acq,hold_slack_ns,0.036871
tamegan_acq,max_delays_ns,51.764
tamegan_acq,period_ns,11.764
tamegan_acq,power_mw,46.1076
tamegan_acq,setup_slack_ns,0.956256
tamegan_acq,synth_cells,43322
tamegan_acq,timed_endpoints,23748
tamegan_acq,wire_length_um,2.43193e+06
tamegan_acq_eco1,bench_full_end_ns,997469
tamegan_acq_eco1,bench_full_start_ns,276219
tamegan_acq_eco1,bench_idle_end_ns,3.29731e+06
tamegan_acq_eco1,bench_idle_start_ns,2.90059e+06
tamegan_acq_eco1,bench_segment_cycles,7794
tamegan_acq_eco1,cell_area_um2,670686
tamegan_acq_eco1,core_area_um2,5.07582e+06
tamegan_acq_eco1,die_area_um2,5.27726e+06
tamegan_acq_eco1,die_aspect,1.50128
tamegan_acq_eco1,excepted_endpoints,8890
tamegan_acq_eco1,exceptions,28
tamegan_acq_eco1,hold_slack_ns,0.052778
tamegan_acq_eco1,max_delays_ns,51.764
tamegan_acq_eco1,period_ns,11.764
tamegan_acq_eco1,power_mw,47.1074
tamegan_acq_eco1,setup_slack_ns,0.445394
tamegan_acq_eco1,synth_cells,43509
tamegan_acq_eco1,timed_endpoints,23672
tamegan_acq_eco1,wire_length_um,2.41302e+06
