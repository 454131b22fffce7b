# Clock periods and command counts of an SDC that write_sdc wrote from
# this session
proc sdc_figures {sdc} {
  set figures {}
  foreach clock [all_clocks] {
    dict set figures "period [get_name $clock]" [format %.1f [get_property $clock period]]
  }

  set file [open $sdc]
  set text [read $file]
  close $file
  foreach command {create_clock create_generated_clock set_propagated_clock set_clock_uncertainty
      set_clock_latency set_clock_groups set_input_delay set_output_delay set_case_analysis
      set_timing_derate set_false_path set_multicycle_path set_max_delay set_min_delay
      set_disable_timing set_driving_cell set_load set_max_transition set_max_capacitance set_max_fanout} {
    dict set figures $command [regexp -all -line "^$command\\M" $text]
  }

  foreach command {set_input_delay set_output_delay} {
    set ports {}
    foreach {line port} [regexp -all -inline -line "^$command .*\\\[get_ports \\{(\[^\}\]+)\\}\\\]\$" $text] {
      lappend ports $port
    }
    dict set figures "ports with $command" [llength [lsort -unique $ports]]
  }
  dict set figures "reference pins" [regexp -all -- {-reference_pin } $text]
  return $figures
}
