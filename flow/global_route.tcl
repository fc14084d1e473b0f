source flow/common.tcl
set out [stage_dir global_route]
open_stage cts
set ::clock_tree_built 1
read_constraints func

set_dont_use $synth_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTE SETTINGS
# Metal4 and Metal5 keep most of their tracks. At the placement stage's 0.3 and 0.15 the clock tree and hold buffers
# push the spine over capacity.
set global_route_adjustments {Metal2 0.15 Metal3 0.15 Metal4 0.05 Metal5 0.05}
set congestion_iterations 50
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10                        ;# percent below the rule, so that detailed routing keeps it clean

# Runs a global route command and returns the total overflow of its congestion report.
proc routed_overflow {command} {
  utl::teeStringBegin
  uplevel 1 $command
  set log [utl::teeStringEnd]
  set overflow -1
  foreach line [split $log \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
      set overflow $total
    }
  }
  if {$overflow < 0} {
    error "route: no congestion summary in the global router's output"
  }
  return $overflow
}

# GLOBAL ROUTE
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -global -left $place_pad -right $place_pad

# Congestion is judged here, before detailed routing: the stage stops on any overflow.
set overflow [routed_overflow {
  global_route -congestion_iterations $congestion_iterations -congestion_report_file $out/congestion.rpt \
    -allow_congestion -verbose
}]
puts "Global route overflow: $overflow"
write_db $out/unrepaired.odb
if {$overflow > 0} {
  error "global_route: an overflow of $overflow remains, see $out/congestion.rpt"
}

estimate_parasitics -global_routing
report_modes $out global_route_timing func

# REPAIR AT GLOBAL ROUTE
# Repair runs in rounds of resizing and buffering, legalization and an incremental route, until the legal, routed
# database meets setup. Legalization here pads no cell, because with the placement's padding a resized cell found its
# nearest room across an SRAM row, up to 212 um away, and the reroute round the row undid the repair.
# The setup margin is for the detailed router's detours. With 0.05 ns the first routed database lost 2.5 to 3.2 ns
# against global route, partly in the slow corner's capacitance, which the estimates now carry.
set repair_rounds 4
set repair_setup_margin 0.3
set_placement_padding -global -left 0 -right 0
read_constraints func
free_test_pins
for {set round 1} {$round <= $repair_rounds} {incr round} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
  detailed_placement
  set overflow [routed_overflow {
    global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_repair.rpt -verbose
  }]
  estimate_parasitics -global_routing
  set slack [sta::worst_slack -max]
  puts [format "Repair round %d: setup worst %.3f ns, overflow %d" $round $slack $overflow]
  if {$overflow > 0 || $slack >= 0} break
}

# Hold is repaired once setup holds, in both modes, with the test pins free in functional mode.
set repair_hold_margin 0.03
global_route -start_incremental
repair_timing -hold -hold_margin $repair_hold_margin
read_constraints shift
repair_timing -hold -hold_margin $repair_hold_margin
read_constraints func
free_test_pins
detailed_placement
incr overflow [routed_overflow {
  global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_repair.rpt -verbose
}]
puts "Global route overflow after hold repair: $overflow"
read_constraints func
estimate_parasitics -global_routing
report_modes $out repaired_timing
if {$overflow > 0} {
  error "global_route: the repairs leave an overflow of $overflow, see $out/congestion_repair.rpt"
}

# ANTENNAS
# The diodes and jumpers are routed in with congestion allowed, since the incremental route otherwise stops on the
# spine's last few gcells, and the detailed router clears what is left.
unset_dont_use $antenna_diode
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
check_placement -verbose
global_connect
write_guides $out/$design.guide
write_stage global_route
