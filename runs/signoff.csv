name,figure,value
bogor_mds,bench_bist_cycles,13533
bogor_mds,bench_cycles,3174
bogor_mds,bench_forwarded_loads_per_cycle,2
bogor_mds,cell_area_um2,6010.6
bogor_mds,core_area_um2,16053.4
bogor_mds,die_area_um2,17199.3
bogor_mds,excepted_endpoints,8602
bogor_mds,exceptions,18
bogor_mds,hold_slack_ns,0.006843
bogor_mds,max_delays_ns,1.111
bogor_mds,period_ns,1.111
bogor_mds,power_mw,39.4904
bogor_mds,setup_slack_ns,0.027158
bogor_mds,synth_cells,35889
bogor_mds,timed_endpoints,69669
bogor_mds,wire_length_um,401480
bogor_mds_eco1,bench_bist_cycles,13533
bogor_mds_eco1,bench_cycles,3174
bogor_mds_eco1,bench_forwarded_loads_per_cycle,2
bogor_mds_eco1,cell_area_um2,6014.28
bogor_mds_eco1,core_area_um2,16053.4
bogor_mds_eco1,die_area_um2,17199.3
bogor_mds_eco1,excepted_endpoints,8626
bogor_mds_eco1,exceptions,18
bogor_mds_eco1,hold_slack_ns,0.006896
bogor_mds_eco1,max_delays_ns,1.111
bogor_mds_eco1,period_ns,1.111
bogor_mds_eco1,power_mw,39.4986
bogor_mds_eco1,setup_slack_ns,0.027272
bogor_mds_eco1,synth_cells,35843
bogor_mds_eco1,timed_endpoints,69705
bogor_mds_eco1,wire_length_um,402098
bogor_mds_eco2,bench_bist_cycles,13533
bogor_mds_eco2,bench_cycles,3174
bogor_mds_eco2,bench_forwarded_loads_per_cycle,2
bogor_mds_eco2,cell_area_um2,6282.51
bogor_mds_eco2,core_area_um2,16053.4
bogor_mds_eco2,die_area_um2,17199.3
bogor_mds_eco2,excepted_endpoints,8612
bogor_mds_eco2,exceptions,18
bogor_mds_eco2,hold_slack_ns,0.007274
bogor_mds_eco2,max_delays_ns,1.111
bogor_mds_eco2,period_ns,1.111
bogor_mds_eco2,power_mw,40.0364
bogor_mds_eco2,setup_slack_ns,0.013237
bogor_mds_eco2,synth_cells,37140
bogor_mds_eco2,timed_endpoints,69723
bogor_mds_eco2,wire_length_um,432797
