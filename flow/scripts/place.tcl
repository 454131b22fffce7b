source [file join [file dirname [info script]] load.tcl]

load_stage $build/3_2_stitch.odb
set block [ord::get_db_block]
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $layer_adjustment

# Detailed placement takes a partial blockage as a hard one, so the density
# caps in the pin channels end with global placement. They go before any
# repair, which legalizes its new cells.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

pad_eco_cells
estimate_parasitics -placement

# ELECTRICAL REPAIR
buffer_ports
repair_design

# TIMING REPAIR
# The margins are in the libraries' picoseconds. Setup keeps room for the
# clock tree and routing, hold for the difference between flat and block
# timing.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
# Paths from one find_timing_paths are freed by the next, so each slack is
# read before the next query.
proc report_clock_slack {clock corner delay} {
  set worst [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner]
  if {[llength $worst] == 0} {
    error "no $delay path on $clock at $corner"
  }
  set worst_slack [get_property [lindex $worst 0] slack]
  set total 0.0
  set failing [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts [format "%-8s %-2s %-5s worst %8.1f ps  total %10.1f ps  failing endpoints %d" \
    $clock $corner [expr {$delay eq "max" ? "setup" : "hold"}] $worst_slack $total [llength $failing]]
}
foreach clock {clk_core clk_mac} {
  report_clock_slack $clock ss max
  report_clock_slack $clock ff min
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators

set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
puts [format "cells %d without taps, SLVT %.1f%%, cell area %.1f um2, utilization %.1f%%" $cells \
  [expr {100.0 * $slvt / $cells}] $cell_area \
  [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]]

write_stage 3_3_place

# LAYOUT PICTURE
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/3_3_place.png
