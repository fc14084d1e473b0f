source flow/common.tcl
set out [stage_dir route_repair]
open_stage route
set ::clock_tree_built 1
read_constraints func

set_dont_use $synth_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR SETTINGS
set repair_setup_margin 0.02
set repair_hold_margin 0.03
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10
set detail_iterations 64
set extraction_rules $platform_dir/IHP_rcx_patterns.rules
set block [ord::get_db_block]

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# EXTRACTED TIMING
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route/${design}_$corner.spef
}
report_modes $out before func

# REPAIR
# The routed cells are recorded first, so that the nets of new, resized and moved cells can be found afterwards.
proc placed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set routed [placed_cells]

global_route -start_incremental
free_test_pins
repair_design
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $repair_hold_margin
read_constraints shift
repair_timing -hold -hold_margin $repair_hold_margin
read_constraints func

# LEGALIZATION
# No cell is padded, as at global route, so that each new or resized cell finds room beside its old place. Locking
# the unchanged cells instead sent some of them 170 um away.
# Cells on the clock tree keep their places, so that no clock net is routed again: in the first routed repair a
# leaf that followed its moved registers came back with a clock slew of 381 ps.
set_placement_padding -global -left 0 -right 0
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      break
    }
  }
}
puts "Legalization: [llength $locked] cells on the clock tree locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
# Every net on a new, resized or moved cell loses its wires and is routed again from an incremental global route.
set changed 0
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $routed $name] && [dict get $routed $name] eq $now} continue
  incr changed
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Repair: $changed cells new, resized or moved, [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
global_connect
detailed_route -droute_end_iter $detail_iterations -output_drc $out/drc.rpt -verbose 1

# ANTENNAS
unset_dont_use $antenna_diode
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
puts "Detailed route after repair: $markers markers, $antenna_nets antenna nets"
write_stage route_repair
write_def $out/$design.def

# REPORTS
report_to $out/area.txt {
  report_design_area
  report_cell_usage
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/$design.spef
set channel [open $out/$design.spef]
set nominal [read $channel]
close $channel
dict for {corner scale} $capacitance_scale {
  if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
    error "route_repair: no capacitance unit in $out/$design.spef"
  }
  set channel [open $out/${design}_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
  read_spef -corner $corner $out/${design}_$corner.spef
}
report_modes $out timing
if {$markers > 0 || $antenna_nets > 0} {
  puts "route_repair: $markers router markers and $antenna_nets antenna nets remain"
}
