name,figure,value
iqc,bench_converge_updates,320
iqc,bench_corrector_latency,12
iqc,bench_corrector_latency_spread,0
iqc,bench_peak_from_ns,19501
iqc,bench_peak_to_ns,32508
iqc,bench_residual_image_dbc,-60
iqc,bench_residual_leakage_dbfs,-66.1
iqc,bench_ring_forward_cycles,2
iqc,bench_tx_cycles_per_sample,8
iqc,bench_update_cycles,56
iqc,cell_area_um2,21759.3
iqc,core_area_um2,41444.5
iqc,die_area_um2,41665
iqc,excepted_endpoints,528
iqc,exceptions,10
iqc,hold_slack_ns,0.006658
iqc,max_delays_ns,1
iqc,period_ns,1.0172
iqc,power_mw,113.053
iqc,setup_slack_ns,0.026079
iqc,synth_cells,141448
iqc,timed_endpoints,108732
iqc,wire_length_um,795796
