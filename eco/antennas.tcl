source flow/common.tcl
set out [stage_dir route_repair]
open_stage close
set ::clock_tree_built 1
read_constraints func

set_dont_use $synth_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $out/drc.rpt

# BASE DIODES
# The repair names its diodes ANTENNA_0, ANTENNA_1 and on in every session, and crashes when a name is taken
# (signal 11 in RepairAntennas::setDiodeLoc). The base's diodes therefore carry other names while it runs, and the
# new diodes take the revision's name afterwards.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[string match ANTENNA_* [$inst getName]]} {
    lappend held $inst [$inst getName]
    $inst rename held_[$inst getName]
  }
}

# ANTENNAS
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10
set detail_iterations 64
unset_dont_use $antenna_diode
for {set round 0} {$round < 3 && [check_antennas -report_file $out/antenna.rpt] > 0} {incr round} {
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
  detailed_route -droute_end_iter $detail_iterations -output_drc $out/drc.rpt -verbose 1
}
set antenna_nets [check_antennas -report_file $out/antenna.rpt]
set markers 0
if {[file exists $out/drc.rpt]} {
  set channel [open $out/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "Detailed route: $markers markers, $antenna_nets antenna nets"

set added 0
foreach inst [$block getInsts] {
  if {[string match ANTENNA_* [$inst getName]]} {
    $inst rename $::env(ECO_NAME)_[string tolower [$inst getName]]
    incr added
  }
}
foreach {inst name} $held {
  $inst rename $name
}
puts "Antenna diodes added: $added"

# Written where flow/finish.tcl takes the routed, repaired database, so that the revision is finished as the base is.
write_stage route_repair
if {$markers > 0 || $antenna_nets > 0} {
  puts "antennas: $markers router markers and $antenna_nets antenna nets remain, see $out/drc.rpt and $out/antenna.rpt"
}
