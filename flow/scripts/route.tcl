source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage $build/4_cts.odb
set block [ord::get_db_block]
set_dont_use $::env(PNR_DONT_USE)

# HELD M7 TRACKS
set held [[ord::get_db_tech] findLayer $held_layer]
set held_count 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $held} {
    incr held_count
  }
}
if {$held_count == 0} {
  error "no $held_layer track is held, so signals could take the crossing buses' tracks"
}
puts "$held_count $held_layer tracks held"

# LAYERS
# M2 takes every pin escape from M1 and loses a track in four to the
# rails, so it is derated most. M7 is derated least, because the held
# tracks already stand in the database as blockages.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach layer {M2 M3 M4 M5 M6 M7} adjustment {0.45 0.30 0.25 0.25 0.20 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON ROUTED WIRES
# Wire loads from the global route replace the placement estimate, so
# slew, capacitance and timing are repaired again where they moved. The
# routed design lost about 10 ps of setup and 5 ps of hold against these
# estimates and broke the 320 ps slew limit on 55 pins (run 06), so both
# repairs run to their margins whatever the slack, and slew and
# capacitance keep a fifth in hand.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $hold_margin
set_dont_use {HB*xp67_ASAP7_75t_*}
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_macro_pins

# ANTENNAS
# The kit's technology LEF carries no antenna rules, so both commands are
# expected to find nothing. They stay in the flow to catch a LEF that does.
repair_antennas -iterations 5
check_antennas -report_file $build/5_1_antennas.rpt

write_stage 5_1_grt

# CONGESTION MAP
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option [list "Heat Maps/Routing Congestion" true] \
  $build/5_1_congestion.png
