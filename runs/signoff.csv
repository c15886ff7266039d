name,figure,value
iqc,bench_converge_updates,320
iqc,bench_corrector_latency,12
iqc,bench_corrector_latency_spread,0
iqc,bench_residual_image_dbc,-60
iqc,bench_residual_leakage_dbfs,-55.3
iqc,bench_ring_forward_cycles,2
iqc,bench_tx_cycles_per_sample,8
iqc,bench_update_cycles,56
iqc,synth_cells,151638
