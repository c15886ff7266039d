name,figure,value
iqc,bench_converge_updates,320
iqc,bench_corrector_latency,12
iqc,bench_corrector_latency_spread,0
iqc,bench_residual_image_dbc,-60
iqc,bench_residual_leakage_dbfs,-55.3
iqc,bench_ring_forward_cycles,2
iqc,bench_tx_cycles_per_sample,8
iqc,bench_update_cycles,56
iqc,cell_area_um2,21705.8
iqc,core_area_um2,41444.5
iqc,die_area_um2,41665
iqc,excepted_endpoints,528
iqc,exceptions,10
iqc,hold_slack_ns,0.002553
iqc,max_delays_ns,1
iqc,period_ns,1.0172
iqc,power_mw,83.4465
iqc,setup_slack_ns,0.018888
iqc,synth_cells,140122
iqc,timed_endpoints,108428
iqc,wire_length_um,794134
