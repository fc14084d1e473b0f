source flow/common.tcl
set out [stage_dir timing]
open_stage finish
set ::clock_tree_built 1
read_constraints func

# EXTRACTION
# As for the base after routing: one nominal SPEF, read back at each corner with the capacitance scaled by the spread
# of the kit's extraction corners about nominal.
set extraction_rules $platform_dir/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/$design.spef
set channel [open $out/$design.spef]
set nominal [read $channel]
close $channel
dict for {corner scale} $capacitance_scale {
  if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
    error "timing: no capacitance unit in $out/$design.spef"
  }
  set channel [open $out/${design}_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
  read_spef -corner $corner $out/${design}_$corner.spef
}

# REPORTS
report_modes $out timing
report_to $out/area.txt {
  report_design_area
  report_cell_usage
}

# FAST CORNER SETUP
# The summary above gives setup at the slow corner only, and the ECO runs report both corners.
set channel [open $out/timing.txt a]
foreach mode {func shift} {
  read_constraints $mode
  set scene [sta::find_scene fast]
  puts $channel [format "%-5s %-4s %-5s worst %7.3f ns, total %9.3f ns" $mode fast setup \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]
}
close $channel
read_constraints func
