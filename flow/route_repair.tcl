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
# The placement estimate comes first, so that the resizer estimates each net that it changes or adds with the fitted
# wire values. The extraction then replaces it on every routed net. Without the estimate, new and changed nets had no
# wire load at all, and repair_design built buf_1 fanout chains that cost 1.16 ns after the reroute.
estimate_parasitics -placement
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

# NETS ACROSS AN SRAM ROW
# A net with pins on both sides of an SRAM row crosses it on the few vertical tracks beside the core edge or goes
# round through the spine. The detailed route found the short way for most of them, but a reroute after the repair
# finds those tracks taken: in the clean rebuild of 3209810 three of lane 3's commit_block nets came back 2 mm longer
# after hold buffers were put on them, and cost 1.15 ns of setup. These nets, and the cells on them, are kept as they
# are, so that their wires stay; the routed ECO stage and the split-net stage treat what remains on them. The nets
# are dont_touch for the resizer. Their cells are not, since the resizer stops on a dont_touch load of a net that it
# buffers (RSZ-3006): a kept cell that the repair resizes gets its old size back before legalization, which keeps it
# in place.
proc sram_row_nets {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend rows [$inst getBBox] }
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      lassign [$term getAvgXY] found x y
      if {!$found} { lassign [[$term getInst] getLocation] x y }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < 2} continue
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    foreach box $rows {
      if {$y_low < [$box yMin] && $y_high > [$box yMax] && $x_high > [$box xMin] && $x_low < [$box xMax]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}
set kept_nets [sram_row_nets]
set kept_cells {}
foreach net $kept_nets {
  $net setDoNotTouch 1
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![[$inst getMaster] isBlock]} {
      dict set kept_cells [$inst getName] [list $inst [$inst getMaster]]
    }
  }
}
puts "Kept: [llength $kept_nets] nets across an SRAM row, [dict size $kept_cells] cells on them"

# Pins are not swapped: a swap changes no cell's place or size, so the swapped nets would keep wires that end on
# each other's pins. No buffer is removed: merging the two nets of a removed buffer stopped the incremental global
# route on a pin without a route segment (GRT-0703).
global_route -start_incremental
free_test_pins
repair_design
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $repair_hold_margin
read_constraints shift
repair_timing -hold -hold_margin $repair_hold_margin
read_constraints func
set restored 0
dict for {name kept} $kept_cells {
  lassign $kept inst master
  if {[$inst getMaster] ne $master} {
    $inst swapMaster $master
    incr restored
  }
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
puts "Kept: $restored resized cells on kept nets restored to their routed size"

# LEGALIZATION
# No cell is padded, as at global route, so that each new or resized cell finds room beside its old place. Locking
# the unchanged cells instead sent some of them 170 um away.
# Cells on the clock tree keep their places, so that no clock net is routed again: in the first routed repair a
# leaf that followed its moved registers came back with a clock slew of 381 ps. Cells on kept nets keep theirs too.
set_placement_padding -global -left 0 -right 0
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $kept_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      break
    }
  }
}
puts "Legalization: [llength $locked] cells on the clock tree or on kept nets locked"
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
