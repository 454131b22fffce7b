source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage $build/4_2_scan.odb
set block [ord::get_db_block]
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at SS and hold at FF in
# the same passes.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# The delay cells are freed for hold repair alone. Every macro data pin
# needs about 50 ps of hold, which would cost several buffers a pin.
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $hold_margin
set_dont_use {HB*xp67_ASAP7_75t_*}
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -scenes ss -fields {slew capacitance fanout}
report_checks -path_delay min -scenes ff -fields {slew capacitance fanout}

# Worst slew on the tree at either corner, at any pin and at register
# clock pins, which are held to 60 ps at the typical corner
set worst [dict create tree {0 ""} register {0 ""}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    set kinds tree
    if {[get_property $pin is_register_clock] || [[[$iterm getInst] getMaster] isBlock]} {
      lappend kinds register
    }
    foreach kind $kinds {
      if {$slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew [get_full_name $pin]]
      }
    }
  }
}
dict for {kind found} $worst {
  puts [format "worst %s clock slew %.1f ps at %s" $kind {*}$found]
}

foreach gate [find_insts ICGx8DC*] {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$gate getLocation] x y
      set box [$iterm getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      puts [format "%s is %.1f um from %s/%s" [$gate getName] [um $distance] \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
}
report_macro_pins

write_stage 4_cts
