source flow/common.tcl
set out [stage_dir route]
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
set route_hold_margin 0.04
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10                        ;# percent below the rule, so that detailed routing keeps it clean
set detail_iterations 64
set extraction_rules $platform_dir/IHP_rcx_patterns.rules

# A mode is read outside the report redirection, which read_constraints uses itself.
proc report_modes {folder name {modes {func shift}}} {
  set summary {}
  foreach mode $modes {
    read_constraints $mode
    foreach {corner check} {slow max fast min slow min} {
      set scene [sta::find_scene $corner]
      lappend summary [format "%-5s %-4s %-5s worst %7.3f ns, total %9.3f ns" $mode $corner \
        [dict get {max setup min hold} $check] [expr {1e9 * [sta::worst_slack_scene $scene $check]}] \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $check]}]]
    }
    report_to $folder/${name}_$mode.txt {
      report_checks -path_delay max -scenes slow -group_path_count 10 -format end
      report_checks -path_delay min -scenes fast -group_path_count 10 -format end
      report_checks -path_delay max -scenes slow -group_path_count 2 -fields {fanout capacitance slew}
      report_checks -path_delay min -scenes fast -group_path_count 1
      report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
  }
  report_to $folder/$name.txt {
    puts [join $summary \n]
  }
  read_constraints func
}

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
write_guides $out/$design.guide
write_db $out/global_route.odb
if {$overflow > 0} {
  error "route: global route leaves an overflow of $overflow, see $out/congestion.rpt"
}

estimate_parasitics -global_routing
report_modes $out global_route_timing func

# REPAIR AT GLOBAL ROUTE
# Routed lengths exceed the placement estimate where the router detours around the spine, so slew, capacitance and
# timing are repaired again on the global routes. Each repair is legalized and its nets routed again incrementally.
# Shift mode is read last, as in the clock tree stage, because its scan port budgets stay in place.
read_constraints func
free_test_pins
repair_design
global_route -start_incremental
detailed_placement
set overflow [routed_overflow {
  global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_repair.rpt -verbose
}]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
read_constraints shift
repair_timing -hold -hold_margin $route_hold_margin
read_constraints func
global_route -start_incremental
detailed_placement
incr overflow [routed_overflow {
  global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_repair.rpt -verbose
}]
puts "Global route overflow after repair: $overflow"
estimate_parasitics -global_routing
report_modes $out repaired_timing
if {$overflow > 0} {
  error "route: the repairs leave an overflow of $overflow, see $out/congestion_repair.rpt"
}

# ANTENNAS
unset_dont_use $antenna_diode
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
global_connect

# DETAILED ROUTE
detailed_route -droute_end_iter $detail_iterations -output_drc $out/drc.rpt -verbose 1
for {set round 0} {$round < 2 && [check_antennas -report_file $out/antenna.rpt] > 0} {incr round} {
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
report_modes $out timing
if {$markers > 0 || $antenna_nets > 0} {
  error "route: the router leaves $markers markers and $antenna_nets antenna nets, see $out/drc.rpt and $out/antenna.rpt"
}
