# Before global routing: the routing layers and their adjustments, then a diffusion beside each SRAM pin and each
# input that an SRAM drives (flow/block_diodes.tcl). A second round takes the pins that the first round's diodes
# left out of reach once legalized.
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] block_diodes.tcl]
cps_block_diodes_place block_diode 1
cps_block_diodes_place block_diode 1
cps_block_diodes_check 1
