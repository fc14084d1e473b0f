source flow/common.tcl
# The second round (ROUTE_ECO_ROUND=2) works on the first round's database and extraction.
set round [expr {[info exists ::env(ROUTE_ECO_ROUND)] ? $::env(ROUTE_ECO_ROUND) : 1}]
set source [dict get {1 route_repair 2 route_eco} $round]
set stage [dict get {1 route_eco 2 route_eco_2} $round]
set out [stage_dir $stage]
open_stage $source
set ::clock_tree_built 1
read_constraints func

# Buffers on the nets that the extraction finds over the slew or capacitance limit, and far clock pins on a leaf of
# their own. No cell of the repaired database moves, since the reroute of moved cells lengthened their nets.

set_dont_use $synth_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ECO SETTINGS
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10
set detail_iterations 64
set extraction_rules $platform_dir/IHP_rcx_patterns.rules
set block [ord::get_db_block]

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# EXTRACTED TIMING OF THE REPAIRED DATABASE
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$source/${design}_$corner.spef
}
report_modes $out before

proc placed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set routed [placed_cells]

# NETS OVER THE ELECTRICAL LIMITS
# Read from the extracted timing: the routed repair's estimates left some of these nets under the limits. Clock nets
# keep their tree and port nets their port buffer.
set eco_buffer sg13g2_buf_8
proc over_limit_pins {} {
  set file $::out/violators.txt
  report_to $file {
    report_check_types -max_slew -max_capacitance -violators
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)\s*$} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      error "route_eco: unparsed violation line: $line"
    }
  }
  return [lsort -unique $pins]
}
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}
set eco_nets {}
set over_limit [over_limit_pins]
foreach pin $over_limit {
  set slash [string last / $pin]
  if {$slash < 0} continue                        ;# a port: its own buffer stands
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "route_eco: no instance for the violating pin $pin"
  }
  set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$term eq "NULL" || [set net [$term getNet]] eq "NULL"} {
    error "route_eco: no net on the violating pin $pin"
  }
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  dict set eco_nets [$net getName] $driver
}

# HOLD ROOM
# A buffer beside the driver speeds up every load, the ones left on the driver too, and the split nets have no
# parasitics in this session. Such a net is buffered only where every load keeps 0.25 ns of extracted hold slack in
# both modes. Otherwise, where those loads are themselves the pins over the limit, they go behind a buffer at their
# centroid, which delays them. A buffer there cannot relieve a driver over its capacitance limit, and on
# accumulate_clear its reroute added 0.09 pF to the driver's net.
set hold_room 0.25
set setup_room 0.5
proc load_slacks {net property} {
  set slacks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "route_eco: the timer has no pin $name"
    }
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF"} {
      set slack 1e9
    }
    dict set slacks $name $slack
  }
  return $slacks
}
set room {}
foreach mode {func shift} {
  read_constraints $mode
  dict for {name driver} $eco_nets {
    dict for {pin slack} [load_slacks [$driver getNet] slack_min] {
      if {![dict exists $room $name $pin] || $slack < [dict get $room $name $pin]} {
        dict set room $name $pin $slack
      }
    }
  }
}
read_constraints func
set near_loads {}
dict for {name slacks} $room {
  set short {}
  dict for {pin slack} $slacks {
    if {$slack < $hold_room} {
      lappend short $pin
    }
  }
  if {[llength $short] == 0} continue
  set driver [dict get $eco_nets $name]
  set apart {}
  foreach pin $short {
    if {[string map {\\ {}} $pin] ni $over_limit} {
      lappend apart $pin
    }
  }
  if {[llength $apart] > 0} {
    dict unset eco_nets $name
    puts "ECO: $name left unbuffered, loads short of hold room within the limits: $apart"
    continue
  }
  set setup [load_slacks [$driver getNet] slack_max]
  dict unset eco_nets $name
  set tight {}
  foreach pin $short {
    if {[dict get $setup $pin] < $setup_room} {
      lappend tight [format "%s %.3f" $pin [dict get $setup $pin]]
    }
  }
  if {[llength $tight] > 0} {
    puts "ECO: $name left unbuffered, loads short of hold room also short of setup room: $tight"
    continue
  }
  dict set near_loads $name [list $driver $short]
  puts [format "ECO: %s keeps its driver; %d loads under %.2f ns of hold slack go behind a buffer of their own" \
    $name [llength $short] $hold_room]
}

# FREE SITES
# Each new cell goes to the nearest free stretch of a row that fits it. The legalizer, with the base cells locked,
# took some buffers across an SRAM row.
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDefUnits])}] }
proc term_xy {term} {
  set box [$term getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient] \
    [lindex [$row getOrigin] 0]]
}
set occupied {}
proc occupy {inst} {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y [expr {round($::row_height * [[ord::get_db_block] getDefUnits])}]} {
    dict lappend ::occupied $y [list [$box xMin] [$box xMax]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED} && ![[$inst getMaster] isBlock]} {
    occupy $inst
  }
}
# nearest stretch within reach um of (x, y): {x y orientation} in database units, or empty
proc free_site {master x y reach} {
  set dbu [[ord::get_db_block] getDefUnits]
  set width [$master getWidth]
  set best {}
  set best_cost 1e18
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set limit [expr {round($reach * $dbu)}]
  dict for {row_y segments} $::row_segments {
    set dy [expr {abs($row_y - $py)}]
    if {$dy > $limit} continue
    set taken [expr {[dict exists $::occupied $row_y] ? [lsort -integer -index 0 [dict get $::occupied $row_y]] : {}}]
    foreach segment $segments {
      lassign $segment x0 x1 pitch orientation origin
      set start $x0
      foreach interval [concat $taken [list [list $x1 $x1]]] {
        lassign $interval a b
        if {$b <= $start} continue
        set end [expr {min($a, $x1)}]
        set first [expr {$origin + (($start - $origin + $pitch - 1) / $pitch) * $pitch}]
        set last [expr {$end - $width}]
        if {$last >= $first} {
          set want [expr {$px - $width / 2}]
          set at [expr {min(max($want, $first), $last)}]
          set at [expr {$origin + (($at - $origin) / $pitch) * $pitch}]
          if {$at < $first} { set at $first }
          set cost [expr {abs($at + $width / 2 - $px) + $dy}]
          if {$cost <= $limit && $cost < $best_cost} {
            set best_cost $cost
            set best [list $at $row_y $orientation]
          }
        }
        set start [expr {max($start, $b)}]
        if {$start >= $x1} break
      }
    }
  }
  return $best
}
proc place_new {inst site} {
  lassign $site x y orientation
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  occupy $inst
}

# BUFFERS BESIDE THE DRIVERS
set dbu [$block getDefUnits]
set inserted 0
global_route -start_incremental
dict for {name driver} $eco_nets {
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  # A macro's pin lies on its edge, inside the halo where no row is: the search starts one row beyond the halo.
  set macro [$driver getInst]
  if {[[$macro getMaster] isBlock]} {
    set outline [$macro getBBox]
    if {$y >= ([$outline yMin] + [$outline yMax]) / 2.0 / $dbu} {
      set y [expr {[$outline yMax] / double($dbu) + $macro_halo + $row_height}]
    } else {
      set y [expr {[$outline yMin] / double($dbu) - $macro_halo - 2 * $row_height}]
    }
  }
  # Most free sites are two-site gaps between cells, and some rows in lane 3's channel have no stretch for a buf_8
  # or buf_4 within 120 um. The search then moves toward the loads, where the buffer acts as a repeater, and then
  # takes a buf_2.
  set lx 0.0
  set ly 0.0
  set count 0
  foreach term [[$driver getNet] getITerms] {
    if {[$term isOutputSignal]} continue
    lassign [term_xy $term] px py
    set lx [expr {$lx + $px}]
    set ly [expr {$ly + $py}]
    incr count
  }
  set lx [expr {$lx / $count}]
  set ly [expr {$ly / $count}]
  set site {}
  foreach {cell shares} [list $eco_buffer 0.0 sg13g2_buf_4 0.0 $eco_buffer {0.25 0.5} sg13g2_buf_4 {0.25 0.5} \
      sg13g2_buf_2 {0.0 0.25 0.5 0.75}] {
    foreach share $shares {
      set tx [expr {$x + $share * ($lx - $x)}]
      set ty [expr {$y + $share * ($ly - $y)}]
      set site [free_site [[ord::get_db] findMaster $cell] $tx $ty 30]
      if {$site ne ""} break
    }
    if {$site ne ""} break
  }
  if {$site eq ""} {
    puts [format "ECO: %s left unbuffered, no free site near its driver at %.1f %.1f um or on the way to its loads" \
      $name $x $y]
    continue
  }
  set sta_net [get_nets -quiet $name]
  if {$sta_net eq ""} {
    error "route_eco: the timer has no net $name"
  }
  set made [insert_buffer -net $sta_net -buffer_cell $cell -location [list [um [lindex $site 0]] [um [lindex $site 1]]] \
    -buffer_name route_eco_buffer_ -net_name route_eco_net_]
  set buffer [expr {$made eq "" ? "NULL" : [$block findInst [get_full_name $made]]}]
  if {$buffer eq "NULL"} {
    error "route_eco: insert_buffer made no buffer on $name"
  }
  place_new $buffer $site
  puts [format "ECO buffer %s (%s) on %s, driver %s/%s at %.1f %.1f um, buffer at %.1f %.1f um" [$buffer getName] \
    $cell $name [[$driver getInst] getName] [[$driver getMTerm] getName] $x $y [um [lindex $site 0]] \
    [um [lindex $site 1]]]
  incr inserted
}
puts "ECO: $inserted buffers on nets over the slew or capacitance limit"

# BUFFERS BEFORE LOADS SHORT OF HOLD ROOM
set near_inserted 0
dict for {name entry} $near_loads {
  lassign $entry driver pins
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "route_eco: no instance for the load $pin"
    }
    lassign [term_xy [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] px py
    set x [expr {$x + $px / [llength $pins]}]
    set y [expr {$y + $py / [llength $pins]}]
  }
  set site {}
  foreach reach {30 45} {
    foreach cell {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1} {
      set site [free_site [[ord::get_db] findMaster $cell] $x $y $reach]
      if {$site ne ""} break
    }
    if {$site ne ""} break
  }
  if {$site eq ""} {
    puts [format "ECO: %s left unbuffered, no free site near its loads at %.1f %.1f um" $name $x $y]
    continue
  }
  set sta_net [get_nets -quiet $name]
  if {$sta_net eq ""} {
    error "route_eco: the timer has no net $name"
  }
  set load_pins [lmap pin $pins {get_pins $pin}]
  set made [insert_buffer -net $sta_net -load_pins $load_pins -buffer_cell $cell \
    -location [list [um [lindex $site 0]] [um [lindex $site 1]]] -buffer_name route_eco_buffer_ -net_name route_eco_net_]
  set buffer [expr {$made eq "" ? "NULL" : [$block findInst [get_full_name $made]]}]
  if {$buffer eq "NULL"} {
    error "route_eco: insert_buffer made no buffer on $name"
  }
  place_new $buffer $site
  puts [format "ECO buffer %s (%s) on %s before %d loads short of hold room, at %.1f %.1f um" [$buffer getName] $cell \
    $name [llength $pins] [um [lindex $site 0]] [um [lindex $site 1]]]
  incr near_inserted
}
puts "ECO: $near_inserted buffers before loads short of hold room"

# FAR CLOCK PINS
# Sign-off's clock pin limit is 150 ps at the typical corner, which this session does not load; the pins over it read
# 0.234 to 0.488 ns at the slow corner and the next ones 0.170 ns. A clock pin over 0.2 ns and more than 100 um from
# its driver moves to a nearby leaf buffer of the same net, or to a new buffer at the far pins' centroid. The new
# buffer hangs on the same net, because fed from the net above it clocked its flops early enough to miss hold.
set clock_slew_limit 0.2
set clock_reach 100.0
set clock_buffer sg13g2_buf_8
set clock_fanout 8
set far_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_limit} continue
  set name [get_full_name $pin]
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "route_eco: no instance for the clock pin $name"
  }
  set term [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$term eq "NULL" || [set net [$term getNet]] eq "NULL"} {
    error "route_eco: no net on the clock pin $name"
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    error "route_eco: clock net [$net getName] has no driver"
  }
  set reach [distance [term_xy $term] [term_xy $driver]]
  puts [format "ECO clock pin %s: %.3f ns at the slow corner, %.0f um from its driver %s" $name $slew $reach \
    [[$driver getInst] getName]]
  if {$reach > $clock_reach} {
    dict lappend far_clock_pins [$net getName] $term
  }
}
set moved_clock_pins 0
set clock_buffers 0
set clock_nets {}
dict for {name terms} $far_clock_pins {
  set net [$block findNet $name]
  dict set clock_nets $name $net
  set driver [driver_of $net]
  set rest {}
  foreach term $terms {
    set here [term_xy $term]
    set leaf NULL
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] getName] ne $clock_buffer || [$other isOutputSignal]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] - 1 >= $clock_fanout} continue
      if {[distance $here [term_xy $other]] <= 50.0} {
        set leaf $output
        break
      }
    }
    if {$leaf ne "NULL"} {
      $term disconnect
      $term connect $leaf
      dict set clock_nets [$leaf getName] $leaf
      puts "ECO clock pin [[$term getInst] getName]/CLK moves to [$leaf getName]"
      incr moved_clock_pins
    } else {
      lappend rest $term
    }
  }
  if {[llength $rest] == 0} continue
  set parent $net
  set x 0.0
  set y 0.0
  foreach term $rest {
    lassign [term_xy $term] px py
    set x [expr {$x + $px / [llength $rest]}]
    set y [expr {$y + $py / [llength $rest]}]
  }
  set site [free_site [[ord::get_db] findMaster $clock_buffer] $x $y 60]
  if {$site eq ""} {
    error "route_eco: no free site within 60 um of the far clock pins of $name"
  }
  set buffer_name [expr {$round == 1 ? "route_eco_clkbuf_$clock_buffers" : "route_eco_${round}_clkbuf_$clock_buffers"}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $buffer_name]
  place_new $buffer $site
  set leaf [odb::dbNet_create $block "${buffer_name}_net"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $leaf
  dict set clock_nets [$parent getName] $parent
  dict set clock_nets [$leaf getName] $leaf
  foreach term $rest {
    $term disconnect
    $term connect $leaf
    incr moved_clock_pins
  }
  puts [format "ECO clock buffer %s at %.1f %.1f um on %s drives %d pins from %s" $buffer_name $x $y \
    [$parent getName] [llength $rest] $name]
  incr clock_buffers
}
puts "ECO: $moved_clock_pins register clock pins on another leaf, $clock_buffers new clock buffers"

# PLACEMENT CHECK
check_placement -verbose
set moved_base 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $routed $name]} {
    puts [format "ECO cell %s (%s) placed at %.1f %.1f um" $name [[$inst getMaster] getName] \
      [um [lindex $now 1]] [um [lindex $now 2]]]
  } elseif {[dict get $routed $name] ne $now} {
    incr moved_base
  }
}
if {$moved_base > 0} {
  error "route_eco: $moved_base cells of the repaired database moved"
}

# REROUTE
set changed 0
set rerouted $clock_nets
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
puts "ECO: $changed cells new, resized or moved, [dict size $rerouted] nets to route again"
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
puts "Detailed route after the ECO: $markers markers, $antenna_nets antenna nets"
# The database and the DEF are written before extraction, which drops the router's patches.
write_stage $stage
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
    error "route_eco: no capacitance unit in $out/$design.spef"
  }
  set channel [open $out/${design}_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
  read_spef -corner $corner $out/${design}_$corner.spef
}
report_modes $out timing
if {$markers > 0 || $antenna_nets > 0} {
  puts "route_eco: $markers router markers and $antenna_nets antenna nets remain"
}
