source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] sdc_figures.tcl]

# SS LIBRARIES AND FINAL PARASITICS
# at_mean_arrival picks its register at each corner on its own, and the
# sign-off run holds one corner in a session. The file gets the picks at
# SS, the corner of the targets.
define_corners ss
foreach vt $vt_flavours {
  foreach group {AO_*_nldm_211120 INVBUF_*_nldm_220122 OA_*_nldm_211120 SEQ_*_nldm_220123 SIMPLE_*_nldm_211120} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${vt}VT_SS] $group].lib*]
    if {[llength $files] != 1} {
      error "no single Liberty file for $group, $vt, SS"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $platform/lib/NLDM/$ram_master.lib
read_liberty $platform/lib/NLDM/$regfile_master.lib
read_db $build/6_final.odb
read_spef $build/6_final_ss.spef

# MODE AS SIGN-OFF READS IT
# SIGNOFF_MODE leaves out the flow's own bound on the test inputs.
set ::env(SIGNOFF_MODE) [file rootname [file tail $::env(PNR_SDC)]]
set ::clock_tree_built 1
read_flow_sdc

# CONSTRAINTS AS APPLIED
# write_sdc gives its values in the session's units, which come from the
# first Liberty read, and leaves them unnamed. They are named at the top.
set sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $sdc
set file [open $sdc]
set text [read $file]
close $file
set file [open $sdc w]
puts $file "set_units -time [sta::unit_scale_abbrev_suffix time] -capacitance [sta::unit_scale_abbrev_suffix capacitance]"
puts -nonewline $file $text
close $file

set file [open $::env(HANDOFF_FIGURES) w]
puts $file [sdc_figures $sdc]
close $file
