source [file join [file dirname [info script]] load.tcl]

load_stage $build/2_3_pdn.odb
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $layer_adjustment
pad_eco_cells

# PLACEMENT WITHOUT PINS
global_placement -skip_io -density $place_density

# PINS
constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
write_stage 3_1_gpl

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
