source flow/common.tcl
set out [stage_dir place]
open_stage global_place
read_constraints func
free_test_pins

set_dont_use $synth_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# RESET TREE
source flow/reset_tree.tcl
build_reset_trees

# ELECTRICAL REPAIR
repair_design
global_connect

# LEGALIZATION
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# TIMING REPAIR
if {$place_repair_timing} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
global_connect

# CHECKS
source flow/checks.tcl
check_macros
check_supplies

# REPORTS
read_constraints func
estimate_parasitics -placement
report_to $out/timing.txt {
  puts "slow corner, func"
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -scenes slow -group_path_count 20 -format summary
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew}
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_to $out/area.txt {
  report_design_area
  report_cell_usage
}
write_stage place
