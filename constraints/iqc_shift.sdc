set iqc_mode shift
set core_period 10000.0
set ring_period 10000.0

source constraints/iqc_common.sdc
