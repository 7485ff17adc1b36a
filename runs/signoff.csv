name,figure,value
sardana_glm,bench_idle_end_ns,4528
sardana_glm,bench_idle_start_ns,528
sardana_glm,bench_read_slack_cycles,221
sardana_glm,bench_window_cycles,128
sardana_glm,bench_workload_end_ns,34073
sardana_glm,bench_workload_start_ns,528
sardana_glm,cell_area_um2,18404.4
sardana_glm,core_area_um2,43861.3
sardana_glm,die_area_um2,45727.5
sardana_glm,excepted_endpoints,576
sardana_glm,exceptions,8
sardana_glm,hold_slack_ns,0.007888
sardana_glm,max_delays_ns,11
sardana_glm,period_ns,1
sardana_glm,power_mw,43.5283
sardana_glm,setup_slack_ns,0.06003
sardana_glm,synth_cells,92925
sardana_glm,timed_endpoints,89396
sardana_glm,wire_length_um,1.13958e+06
sardana_glm_config_done,bench_idle_end_ns,4528
sardana_glm_config_done,bench_idle_start_ns,528
sardana_glm_config_done,bench_read_slack_cycles,221
sardana_glm_config_done,bench_window_cycles,128
sardana_glm_config_done,bench_workload_end_ns,34073
sardana_glm_config_done,bench_workload_start_ns,528
sardana_glm_config_done,cell_area_um2,18404.4
sardana_glm_config_done,core_area_um2,43861.3
sardana_glm_config_done,die_area_um2,45727.5
sardana_glm_config_done,excepted_endpoints,576
sardana_glm_config_done,exceptions,8
sardana_glm_config_done,hold_slack_ns,0.006464
sardana_glm_config_done,max_delays_ns,11
sardana_glm_config_done,period_ns,1
sardana_glm_config_done,power_mw,43.5304
sardana_glm_config_done,setup_slack_ns,0.06003
sardana_glm_config_done,synth_cells,92970
sardana_glm_config_done,timed_endpoints,89408
sardana_glm_config_done,wire_length_um,1.13989e+06
sardana_glm_flat_irq,bench_idle_end_ns,4528
sardana_glm_flat_irq,bench_idle_start_ns,528
sardana_glm_flat_irq,bench_read_slack_cycles,221
sardana_glm_flat_irq,bench_window_cycles,128
sardana_glm_flat_irq,bench_workload_end_ns,34073
sardana_glm_flat_irq,bench_workload_start_ns,528
sardana_glm_flat_irq,cell_area_um2,17770.3
sardana_glm_flat_irq,core_area_um2,43861.3
sardana_glm_flat_irq,die_area_um2,45727.5
sardana_glm_flat_irq,excepted_endpoints,576
sardana_glm_flat_irq,exceptions,8
sardana_glm_flat_irq,hold_slack_ns,0.008661
sardana_glm_flat_irq,max_delays_ns,11
sardana_glm_flat_irq,period_ns,1
sardana_glm_flat_irq,power_mw,42.7726
sardana_glm_flat_irq,setup_slack_ns,0.032418
sardana_glm_flat_irq,synth_cells,92748
sardana_glm_flat_irq,timed_endpoints,89396
sardana_glm_flat_irq,wire_length_um,1.08387e+06
