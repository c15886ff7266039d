set iqc_mode func_estoff
set core_period 1017.2
set ring_period 10000.0

source constraints/iqc_common.sdc
