source flow/common.tcl
# Router markers left on a revision's routed, repaired database: every signal net that a marker names loses its wires
# and is routed again, with the flow's layer reserve, until no marker is left or three rounds have run.
set out [stage_dir route_repair]
open_stage route_repair
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]

set_dont_use $synth_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# MARKERS
# The last detailed route of the revision wrote the report: the antenna rounds, or the sizing's reroute where the
# antenna rounds found nothing to repair.
proc read_markers {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers [regexp -all -line {^\s*violation type:} $text]
  set names {}
  foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
    if {$name ni $names} {
      lappend names $name
    }
  }
  return [list $markers $names]
}

set report $out/drc.rpt
if {![file exists $report]} {
  set report $build_dir/close/drc.rpt
}
if {![file exists $report]} {
  error "markers: no router report in $out or $build_dir/close"
}
lassign [read_markers $report] markers names
set first $markers
puts "Markers: $markers in [file tail [file dirname $report]]/drc.rpt"

# REROUTE
set detail_iterations 64
set rounds 0
while {$markers > 0 && $rounds < 3} {
  incr rounds
  global_route -start_incremental
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend nets $name
  }
  if {[llength $nets] == 0} {
    puts "Markers: no signal net among [join $names {, }], nothing to reroute"
    break
  }
  puts "Markers round $rounds: rerouting [join $nets {, }]"
  global_route -end_incremental -congestion_report_file $out/congestion_markers.rpt -allow_congestion -verbose
  global_connect
  set report $out/drc.rpt
  detailed_route -droute_end_iter $detail_iterations -output_drc $report -verbose 1
  lassign [read_markers $report] markers names
}

set antenna_nets [check_antennas -report_file $out/antenna_markers.rpt]
puts "Markers: $first before, $markers after $rounds rounds, $antenna_nets antenna nets"
if {$rounds > 0} {
  write_stage route_repair
}
