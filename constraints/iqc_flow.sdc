# The flow's constraints: those of func, with scan_en left free (see
# iqc_common.sdc), so that placement and repair buffer the scan enable net
# and the shift paths get hold repair. Sign-off times the modes func,
# func_estoff and shift with their own files.
set iqc_mode func
set iqc_scan_en_free 1
set core_period 1017.2
set ring_period 10000.0

source constraints/iqc_common.sdc
