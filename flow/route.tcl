source flow/common.tcl
set out [stage_dir route]
open_stage global_route
set ::clock_tree_built 1
read_constraints func

set_dont_use $synth_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTE SETTINGS
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10                        ;# percent below the rule, so that detailed routing keeps it clean
set detail_iterations 64
set extraction_rules $platform_dir/IHP_rcx_patterns.rules
unset_dont_use $antenna_diode

# DETAILED ROUTE
detailed_route -droute_end_iter $detail_iterations -output_drc $out/drc.rpt -verbose 1
for {set round 0} {$round < 2 && [check_antennas -report_file $out/antenna.rpt] > 0} {incr round} {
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

# The database and the DEF are written before extraction, which drops the router's patches.
write_stage route
write_def $out/$design.def

# REPORTS
report_to $out/area.txt {
  report_design_area
  report_cell_usage
}
# Extraction gives one nominal SPEF, which the timer only sees once it is read back. The slow and fast corners
# scale its capacitance by the spread of the kit's extraction corners about nominal.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/$design.spef
set channel [open $out/$design.spef]
set nominal [read $channel]
close $channel
dict for {corner scale} $capacitance_scale {
  if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
    error "route: no capacitance unit in $out/$design.spef"
  }
  set channel [open $out/${design}_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
  read_spef -corner $corner $out/${design}_$corner.spef
}
report_modes $out timing
# Markers and antenna nets left here are the routing ECO stage's to clear, so the database stays for it.
if {$markers > 0 || $antenna_nets > 0} {
  puts "route: $markers router markers and $antenna_nets antenna nets remain, see $out/drc.rpt and $out/antenna.rpt"
}
