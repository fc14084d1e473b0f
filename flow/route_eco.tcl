source flow/common.tcl
set out [stage_dir route_eco]
open_stage route
set ::clock_tree_built 1
read_constraints func

set_dont_use $synth_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# SETTINGS
set eco_slack 0.05                 ;# ns at the slow corner, func
set eco_paths 1000
set eco_min_load 0.030             ;# pF on the driver
set eco_near 40.0                  ;# um, a sink this close stays on the driver
set eco_strong {sg13g2_buf_8 sg13g2_buf_16}
set congestion_iterations 50
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10
set detail_iterations 64
set extraction_rules $platform_dir/IHP_rcx_patterns.rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
unset_dont_use $antenna_diode

proc read_extracted {folder} {
  foreach corner {slow fast} {
    read_spef -corner $corner $folder/${::design}_$corner.spef
  }
}

proc extract {folder} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $folder/$::design.spef
  set channel [open $folder/$::design.spef]
  set nominal [read $channel]
  close $channel
  dict for {corner scale} $::capacitance_scale {
    if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
      error "route_eco: no capacitance unit in $folder/$::design.spef"
    }
    set channel [open $folder/${::design}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
  }
  read_extracted $folder
}

proc pin_location {pin} {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL" || $term eq ""} {
    return {}
  }
  lassign [[$term getInst] getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc net_load {net} {
  return [expr {1e12 * [$net capacitance [sta::find_scene slow] max]}]
}

# LONG NETS ON SLOW PATHS
# Extracted timing showed that the paths that fail are gates and registers of drive strength 1 on nets of 0.1 to
# 0.35 pF that run through the spine, which the routed repair could only upsize. Every such net on a path below the
# slack bound gets a buffer of its own beside the driver. A sink close to the driver stays on the driver, so that
# only the long part of the net is buffered.
proc slow_path_nets {} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $::eco_paths \
      -endpoint_path_count 1 -slack_max $::eco_slack] {
    set pins [[$path_end path] pins]
    for {set index 1} {$index < [llength $pins]} {incr index} {
      set pin [lindex $pins $index]
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} break
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] eq "CLOCK"} break
      if {[get_property $pin direction] ne "output"} continue
      set name [get_full_name $net]
      if {[dict exists $found $name]} continue
      dict set found $name [list $pin [lindex $pins [expr {$index - 1}]]]
    }
  }
  return $found
}

proc buffer_long_nets {} {
  set inserted 0
  set upsized 0
  set report [open $::out/buffers.txt w]
  dict for {name pins} [slow_path_nets] {
    lassign $pins driver sink
    set net [get_nets $name]
    set load [net_load $net]
    if {$load < $::eco_min_load} continue
    set driver_cell [get_cells -of_objects $driver]
    set master [get_property $driver_cell ref_name]
    if {$master in $::eco_strong} continue
    if {[string match sg13g2_buf_* $master]} {
      replace_cell $driver_cell sg13g2_buf_8
      incr upsized
      puts $report [format "%-60s %6.3f pF  %s upsized to sg13g2_buf_8" $name $load $master]
      continue
    }
    set here [pin_location $driver]
    set near [pin_location $sink]
    set loads {}
    foreach load_pin [get_pins -of_objects $net -filter "direction == input"] {
      lappend loads $load_pin
    }
    set moved $loads
    if {[llength $here] && [llength $near] && [llength $loads] > 1 &&
        abs([lindex $here 0] - [lindex $near 0]) + abs([lindex $here 1] - [lindex $near 1]) < $::eco_near} {
      set moved [lsearch -all -inline -not -exact $loads $sink]
    }
    if {![llength $moved] || ![llength $here]} continue
    set cell [expr {$load >= 0.1 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    incr inserted
    insert_buffer -buffer_cell $cell -net $net -load_pins $moved -location $here \
      -buffer_name long_net_buffer_ -net_name long_net_
    puts $report [format "%-60s %6.3f pF  %s, %d of %d loads behind %s" $name $load $master [llength $moved] \
      [llength $loads] $cell]
  }
  close $report
  puts "Long nets: $inserted buffers inserted, $upsized buffers upsized"
}

# BUFFERS
read_extracted $build_dir/route
report_modes $out before func
free_test_pins
buffer_long_nets

# Legalization as in the routed repair: no padding, clock-tree cells locked.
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
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# SECOND ROUTE
# An incremental reroute of the buffered nets overflowed the spine by 641 gcell edges, because the first detailed
# route had used the tracks that those nets left, so every wire is routed again as in the first route.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -congestion_iterations $congestion_iterations -congestion_report_file $out/congestion.rpt \
  -allow_congestion -verbose
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
check_placement -verbose
global_connect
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
puts "Detailed route after buffering: $markers markers, $antenna_nets antenna nets"
write_stage route_eco
write_def $out/$design.def

# REPORTS
report_to $out/area.txt {
  report_design_area
  report_cell_usage
}
extract $out
report_modes $out timing
if {$markers > 0 || $antenna_nets > 0} {
  puts "route_eco: $markers router markers and $antenna_nets antenna nets remain, see $out/drc.rpt and $out/antenna.rpt"
}
