# Slack, load count and place of given pins on a final database, at one
# corner, for choosing among the equal nets that eco_rename.py --candidates
# lists. One corner is loaded per session, as sign-off does.
#
#   PIN_SLACK_ODB=build/hosho_ipp_eco1/6_final.odb PIN_SLACK_CORNER=ss \
#   PIN_SLACK_PINS=pins.txt PNR_BUILD=build/hosho_ipp_eco1 \
#   PNR_SDC=constraints/flow.sdc FLOW_HOME=/opt/orfs/flow \
#     openroad -exit -no_splash scripts/pin_slack.tcl
#
# PIN_SLACK_PINS holds one pin a line as INSTANCE@PIN, as in a written
# patch. The SPEF is the database's own 6_final_<corner>.spef. A pin that
# is not in the database stops the script.
source [file join [file dirname [info script]] .. flow scripts load.tcl]

set corner $::env(PIN_SLACK_CORNER)
set tag [dict get {ss SS ff FF} $corner]
define_corners $corner
foreach vt $vt_flavours {
  foreach group {AO_*_nldm_211120 INVBUF_*_nldm_220122 OA_*_nldm_211120 SEQ_*_nldm_220123 SIMPLE_*_nldm_211120} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${vt}VT_$tag] $group].lib*]
    if {[llength $files] != 1} {
      error "no single Liberty file for $group, $vt, $tag"
    }
    read_liberty -corner $corner [lindex $files 0]
  }
}
read_liberty -corner $corner $platform/lib/NLDM/$ram_master.lib
read_liberty -corner $corner $platform/lib/NLDM/$regfile_master.lib
set odb $::env(PIN_SLACK_ODB)
read_db $odb
# The flow SDC propagates the clocks once the tree is built.
set ::clock_tree_built 1
read_flow_sdc
read_spef -corner $corner [file join [file dirname $odb] 6_final_$corner.spef]

set block [ord::get_db_block]
set file [open $::env(PIN_SLACK_PINS)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  set at [string last @ $line]
  set instance [string map {[ \\[ ] \\]} [string range $line 0 [expr {$at - 1}]]]
  set pin_name [string range $line [expr {$at + 1}] end]
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "$line is not a pin of $odb"
  }
  set pin [get_pins $instance/$pin_name]
  set net [[$inst findITerm $pin_name] getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  lassign [$inst getLocation] x y
  puts [format "%s setup %.1f hold %.1f loads %d at %.1f %.1f" $line \
    [expr {[get_property $pin slack_max] * 1.0}] [expr {[get_property $pin slack_min] * 1.0}] \
    $loads [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $file
