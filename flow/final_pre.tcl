# SUPPLIES
# The flow connects every cell again by the grid's global rules after this
# hook, which would put the region's cells on VDD. The rules are cleared and
# each cell is connected by its domain instead, fill and diodes included.
clear_global_connect
set ::iqc_keep_places 1
source [file join [file dirname [info script]] region.tcl]

# UPPER METALS
# The platform gives M8 and M9 no resistance. They carry only the grid.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
