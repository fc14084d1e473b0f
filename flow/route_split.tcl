source flow/common.tcl
# The extraction session of proc extract below: the copy of the database in SPLIT_EXTRACT to nominal SPEF
if {[info exists ::env(SPLIT_EXTRACT)]} {
  read_libraries
  read_db $::env(SPLIT_EXTRACT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef [file dirname $::env(SPLIT_EXTRACT)]/$design.spef
  exit
}
set source route_eco_2
set stage route_split
set out [stage_dir $stage]
open_stage $source
set ::clock_tree_built 1
read_constraints func

# A net still over the capacitance or slew limit after the routed ECO rounds is split: its loads with hold room go
# behind a buffer beside the driver, and the loads short of hold room stay on the driver, which the split makes
# faster. Once the split nets are routed and extracted, each of those loads whose hold slack fell under the target
# gets a delay cell before it, and so does every endpoint short of hold. An SRAM whose write inputs miss setup gets
# buffers before its clock pin, and so does a register whose data input misses setup where the paths from it have
# room. Pins are held to the limits with a margin on the extraction. No cell of the database moves.

set_dont_use $synth_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# SPLIT SETTINGS
set split_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_room 0.25                           ;# ns, loads under it stay on the driver
set hold_target 0.05                         ;# ns, extracted hold slack a load keeps after the split
set setup_room 0.15                          ;# ns, setup slack a load keeps behind its delay cell
set buffer_reach 30.0                        ;# um from the driver or a point on the way to the far loads
set buffer_shares {0.0 0.1 0.2 0.3}          ;# of the way from the driver to the far loads' centroid
set delay_reaches {20.0 40.0 80.0 120.0 160.0} ;# um from the loads, in turn
set delay_chain 2                            ;# delay cells in a row before the loads, at most
set delay_setup 0.35                         ;# ns, setup slack a further delay cell needs over the room
set hold_end_count 200                       ;# endpoints short of hold that the stage takes, at most
set slew_buffers_cells {sg13g2_buf_4 sg13g2_buf_2}
set slew_reaches {20.0 40.0 60.0}            ;# um from a load over the slew limit
set slew_setup 0.3                           ;# ns, setup slack a buffer before such a load needs over the room
set limit_margin 0.05                        ;# wire capacitance added to the extraction when pins are held to the limits
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10
set detail_iterations 64
set extraction_rules $platform_dir/IHP_rcx_patterns.rules
set block [ord::get_db_block]
set dbu [$block getDefUnits]
unset_dont_use $delay_cells

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc read_extraction {folder} {
  foreach corner {slow fast} {
    read_spef -corner $corner $folder/${::design}_$corner.spef
  }
}
read_extraction $build_dir/$source
set extraction_folder $build_dir/$source
report_modes $out before

# CELLS AND PINS
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDefUnits])}] }
proc term_xy {term} {
  set box [$term getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc term_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}
proc sta_pin {term} {
  set pin [get_pins -quiet [term_name $term]]
  if {$pin eq ""} {
    error "route_split: the timer has no pin [term_name $term]"
  }
  return $pin
}
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}
proc placed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set routed [placed_cells]

# worst slack of each pin over both modes, as a dict: property slack_min or slack_max
proc worst_slacks {terms property} {
  set worst {}
  foreach mode {func shift} {
    read_constraints $mode
    foreach term $terms {
      set slack [get_property [sta_pin $term] $property]
      if {$slack eq "" || $slack eq "INF"} {
        set slack 1e9
      }
      if {![dict exists $worst $term] || $slack < [dict get $worst $term]} {
        dict set worst $term $slack
      }
    }
  }
  read_constraints func
  return $worst
}

# FREE SITES
# Each new cell goes to the nearest free stretch of a row that fits it, as in the routed ECO rounds.
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient] \
    [lindex [$row getOrigin] 0]]
}
set occupied {}
proc occupy {inst} {
  set box [$inst getBBox]
  set step [expr {round($::row_height * [[ord::get_db_block] getDefUnits])}]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $step} {
    dict lappend ::occupied $y [list [$box xMin] [$box xMax]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED} && ![[$inst getMaster] isBlock]} {
    occupy $inst
  }
}
# nearest stretch within reach um of (x, y): {x y orientation} in database units, or empty
proc free_site {master x y reach {band {}}} {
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
    if {[llength $band] && ($row_y < [lindex $band 0] || $row_y >= [lindex $band 1])} continue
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
# insert_buffer with its result placed on a free site
proc insert_placed {net loads cell site} {
  set args [list -net [get_nets [$net getName]] -buffer_cell $cell \
    -location [list [um [lindex $site 0]] [um [lindex $site 1]]] -buffer_name route_split_cell_ \
    -net_name route_split_net_]
  if {[llength $loads] > 0} {
    lappend args -load_pins [lmap term $loads {sta_pin $term}]
  }
  set made [insert_buffer {*}$args]
  set inst [expr {$made eq "" ? "NULL" : [[ord::get_db_block] findInst [get_full_name $made]]}]
  if {$inst eq "NULL"} {
    error "route_split: insert_buffer made no cell on [$net getName]"
  }
  place_new $inst $site
  return $inst
}

# REROUTE
# Every net on a new or resized cell loses its wires and is routed again; no base cell moves.
proc reroute {label} {
  set block [ord::get_db_block]
  set moved 0
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $::routed $name]} {
      set before [dict get $::routed $name]
      if {[lrange $before 1 end] ne [lrange $now 1 end]} {
        incr moved
      }
      if {$before eq $now} continue
    }
    puts [format "SPLIT cell %s (%s) at %.1f %.1f um" $name [lindex $now 0] [um [lindex $now 1]] [um [lindex $now 2]]]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  if {$moved > 0} {
    error "route_split: $moved cells of the routed database moved"
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "SPLIT $label: [dict size $nets] nets to route again"
  if {[dict size $nets] == 0} {
    global_route -end_incremental
    return 0
  }
  global_route -end_incremental -congestion_report_file $::out/congestion_$label.rpt -allow_congestion -verbose
  global_connect
  detailed_route -droute_end_iter $::detail_iterations -output_drc $::out/drc.rpt -verbose 1
  set ::routed [placed_cells]
  return 1
}

# extract_parasitics takes the router's patches off every wire: the stage of 79c6542 wrote its database after an
# extraction, and sign-off found 7,884 Metal2, 1,477 Metal3 and 443 Metal4 wires under the minimum area. The
# database is therefore extracted in a session of its own, from a copy, and this session only reads the result.
proc extract {} {
  write_db $::out/extract.odb
  set ::env(SPLIT_EXTRACT) $::out/extract.odb
  set failed [catch {exec openroad -no_init -no_splash -threads $::threads -exit flow/route_split.tcl \
    > $::out/extract.log 2>@1} message]
  unset ::env(SPLIT_EXTRACT)
  file delete $::out/extract.odb
  if {$failed || ![file exists $::out/$::design.spef]} {
    error "route_split: extraction failed, see $::out/extract.log: $message"
  }
  set channel [open $::out/$::design.spef]
  set nominal [read $channel]
  close $channel
  file delete $::out/$::design.spef
  dict for {corner scale} $::capacitance_scale {
    if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
      error "route_split: no capacitance unit in the extraction of $::out"
    }
    set channel [open $::out/${::design}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
  }
  read_extraction $::out
  set ::extraction_folder $::out
}

# PINS OVER THE LIMITS
# The pins that the extracted timing finds over a slew or capacitance limit, ports left out, which keep their buffer
proc violating_terms {file} {
  report_to $file {
    report_check_types -max_slew -max_capacitance -violators
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set block [ord::get_db_block]
  set terms [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)\s*$} $line -> pin]} {
      set slash [string last / $pin]
      if {$slash < 0} continue
      set inst_name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "route_split: no instance for the violating pin $pin"
      }
      set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$term eq "NULL" || [set net [$term getNet]] eq "NULL"} {
        error "route_split: no net on the violating pin $pin"
      }
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [driver_of $net] eq "NULL"} continue
      dict set terms [term_name $term] $term
    } elseif {[regexp {VIOLATED} $line]} {
      error "route_split: unparsed violation line: $line"
    }
  }
  return [lmap name [lsort [dict keys $terms]] {dict get $terms $name}]
}
# Sign-off extracts afresh and read more than this extraction on pins that it left just under their limits: lane 1's
# slope SRAM output A_DOUT[27] at 64.97 fF against 64 in the clean rebuild of 6b46199, and its data input A_DIN[10]
# at 0.5974 ns of slew against 0.5952 in the build of b45a6ba. Pins are therefore held to the limits with the wire
# capacitance of the extraction in folder raised by limit_margin, and the extraction is then read again as it is.
proc margin_violators {file folder} {
  set unit_pattern {\*C_UNIT ([0-9.eE+-]+) PF}
  foreach corner {slow fast} {
    set channel [open $folder/${::design}_$corner.spef]
    set text [read $channel]
    close $channel
    if {![regexp $unit_pattern $text -> unit]} {
      error "route_split: no capacitance unit in $folder/${::design}_$corner.spef"
    }
    regsub $unit_pattern $text "*C_UNIT [expr {$unit * (1.0 + $::limit_margin)}] PF" text
    set channel [open $::out/margin_$corner.spef w]
    puts -nonewline $channel $text
    close $channel
    read_spef -corner $corner $::out/margin_$corner.spef
  }
  set terms [violating_terms $file]
  read_extraction $folder
  foreach corner {slow fast} {
    file delete $::out/margin_$corner.spef
  }
  return $terms
}
# A driver over its limit has its net split; a load over the slew limit waits for the last step.
set split_nets {}
puts "SPLIT: [llength [violating_terms $out/violators_extracted.txt]] pins over the limits as extracted"
foreach term [margin_violators $out/violators.txt $extraction_folder] {
  if {![$term isOutputSignal]} continue
  set net [$term getNet]
  dict set split_nets [$net getName] $net
}
puts "SPLIT: [dict size $split_nets] signal nets whose driver is over the slew or capacitance limit"

# SPLIT
# A split net's loads with hold room go behind a buffer beside the driver, or on the way to those loads; the loads
# short of hold room stay on the driver and join near_loads. Returns 0 where the net is left.
proc split_net {name net} {
  set driver [driver_of $net]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  set holds [worst_slacks $loads slack_min]
  set near {}
  set far {}
  foreach term $loads {
    set hold [dict get $holds $term]
    puts [format "SPLIT load %s of %s: hold %.3f ns" [term_name $term] $name $hold]
    if {$hold < $::hold_room} {
      lappend near $term
    } else {
      lappend far $term
    }
  }
  if {[llength $far] == 0} {
    puts "SPLIT: $name left, every load is short of hold room"
    return 0
  }
  # Beside the driver, or else on the way to the far loads' centroid, where the buffer acts as a repeater
  lassign [term_xy $driver] x y
  set lx 0.0
  set ly 0.0
  foreach term $far {
    lassign [term_xy $term] px py
    set lx [expr {$lx + $px / [llength $far]}]
    set ly [expr {$ly + $py / [llength $far]}]
  }
  # The strongest buffer that finds a site on the way, before a weaker one beside the driver: a buf_2 beside the
  # driver left three nets of lane 3's intake over the slew limit in the last check of 79c6542.
  set site {}
  foreach cell $::split_buffers {
    foreach share $::buffer_shares {
      set site [free_site [[ord::get_db] findMaster $cell] [expr {$x + $share * ($lx - $x)}] \
        [expr {$y + $share * ($ly - $y)}] $::buffer_reach]
      if {$site ne ""} break
    }
    if {$site ne ""} break
  }
  if {$site eq ""} {
    puts [format "SPLIT: %s left, no free site near its driver or on the way to its far loads" $name]
    return 0
  }
  set buffer [insert_placed $net $far $cell $site]
  puts [format "SPLIT buffer %s (%s) on %s takes %d of its %d loads" [$buffer getName] $cell $name [llength $far] \
    [expr {[llength $far] + [llength $near]}]]
  dict set ::near_loads $name $near
  return 1
}
global_route -start_incremental
set near_loads {}
dict for {name net} $split_nets {
  split_net $name $net
}
if {[reroute split]} {
  extract
  report_modes $out split
}

# HOLD ENDPOINTS
# The routed ECO rounds buffer nets without a hold repair after their reroute, and the clean rebuild of 3209810 kept
# three endpoints 17 ps short of hold to sign-off. Every endpoint short of hold at the fast corner in either mode
# joins the delay-cell step below, with the other short loads of the net that feeds it. Ports keep their buffers.
# Endpoints a few picoseconds over zero join too, since the later reroutes move them either way: the input registers
# u_intake.port_data[46] and [62] read +0.00 ns here in 7beb6cb and -0.003 ns at the end of the stage.
set hold_end_slack 0.02                      ;# ns, hold slack at the fast corner under which an endpoint is taken
set hold_ends {}
foreach mode {func shift} {
  read_constraints $mode
  foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count $hold_end_count \
      -slack_max $hold_end_slack] {
    set pin [get_property $end endpoint]
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    dict set hold_ends [term_name $term] $term
  }
}
read_constraints func
if {[dict size $hold_ends] >= $hold_end_count} {
  error "route_split: $hold_end_count or more endpoints short of hold, more than this stage is for"
}
foreach name [lsort [dict keys $hold_ends]] {
  set term [dict get $hold_ends $name]
  set net_name [[$term getNet] getName]
  if {![dict exists $near_loads $net_name] || $term ni [dict get $near_loads $net_name]} {
    dict lappend near_loads $net_name $term
  }
}
puts "SPLIT: [dict size $hold_ends] endpoints under $hold_end_slack ns of hold"

# DELAY CELLS
# The short loads of a net, those of a split net whose hold slack fell under the target after the split and the
# endpoints short of hold, go behind one delay cell near them, since the rows there seldom hold a free site for each.
# The cell takes the next larger size, and then a second cell goes in front of it, while the loads are still short
# and their setup slack keeps the setup room. All nets take each step together and are timed once a step in each
# mode, since reading a mode's constraints takes over a minute on this block. Before routing, the timer sees the new
# short nets without wires.
# The stretch of rows, in database units, between the SRAMs below and above a point at its x, so that a delay cell
# stays on its loads' side of an SRAM row: one across the row put its wires round through the spine and cost a
# register 0.3 ns of setup in a trial (route_split_trial_hold).
proc band_at {x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set core [[ord::get_db_block] getCoreArea]
  set low [$core yMin]
  set high [$core yMax]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$px < [$box xMin] || $px > [$box xMax]} continue
    if {[$box yMax] <= $py} { set low [expr {max($low, [$box yMax])}] }
    if {[$box yMin] >= $py} { set high [expr {min($high, [$box yMin])}] }
  }
  return [list $low $high]
}
proc place_delay {name loads x y} {
  set site {}
  set band [band_at $x $y]
  foreach reach $::delay_reaches {
    set site [free_site [[ord::get_db] findMaster [lindex $::delay_cells end]] $x $y $reach $band]
    if {$site ne ""} break
  }
  if {$site eq ""} {
    puts [format "SPLIT %s: no free site for a delay cell near %.1f %.1f um" $name $x $y]
    return NULL
  }
  return [insert_placed [[lindex $loads 0] getNet] $loads [lindex $::delay_cells 0] $site]
}
global_route -start_incremental
set delays 0
set all_terms {}
dict for {name terms} $near_loads {
  lappend all_terms {*}$terms
}
set holds [expr {[llength $all_terms] ? [worst_slacks $all_terms slack_min] : {}}]
# per net: short loads, delay cells from the first in the chain, size of the first, state
set groups {}
dict for {name terms} $near_loads {
  set short {}
  foreach term $terms {
    set hold [dict get $holds $term]
    puts [format "SPLIT load %s: hold %.3f ns after the split" [term_name $term] $hold]
    if {$hold < $hold_target} {
      lappend short $term
    }
  }
  if {[llength $short] == 0} continue
  set x 0.0
  set y 0.0
  foreach term $short {
    lassign [term_xy $term] px py
    set x [expr {$x + $px / [llength $short]}]
    set y [expr {$y + $py / [llength $short]}]
  }
  set inst [place_delay $name $short $x $y]
  if {$inst eq "NULL"} continue
  incr delays
  dict set groups $name [list $short [list $inst] 0]
}
for {set step 0} {[dict size $groups] > 0} {incr step} {
  set terms {}
  dict for {name group} $groups {
    lappend terms {*}[lindex $group 0]
  }
  set holds [worst_slacks $terms slack_min]
  set setups [worst_slacks $terms slack_max]
  set next {}
  dict for {name group} $groups {
    lassign $group short chain size
    set inst [lindex $chain 0]
    set hold [tcl::mathfunc::min {*}[lmap term $short {dict get $holds $term}]]
    set setup [tcl::mathfunc::min {*}[lmap term $short {dict get $setups $term}]]
    puts [format "SPLIT %s: %d loads behind %s, hold %.3f ns, setup %.3f ns" $name [llength $short] \
      [join [lmap cell $chain {[$cell getMaster] getName}] " + "] $hold $setup]
    if {$setup < $setup_room && $size > 0} {
      incr size -1
      replace_cell [get_cells [$inst getName]] [lindex $delay_cells $size]
      puts "SPLIT $name: back to [lindex $delay_cells $size] for the setup room"
      continue
    }
    if {$hold >= $hold_target || $setup < $setup_room} continue
    if {$size + 1 < [llength $delay_cells]} {
      incr size
      replace_cell [get_cells [$inst getName]] [lindex $delay_cells $size]
      dict set next $name [list $short $chain $size]
      continue
    }
    if {[llength $chain] >= $delay_chain || $setup < $setup_room + $delay_setup} continue
    lassign [term_xy [$inst findITerm A]] x y
    set first [place_delay $name [list [$inst findITerm A]] $x $y]
    if {$first eq "NULL"} continue
    incr delays
    dict set next $name [list $short [linsert $chain 0 $first] 0]
  }
  set groups $next
}
puts "SPLIT: $delays delay cells"
set changed [reroute delay]

# LOADS OVER THE SLEW LIMIT
# A reroute can take a long net's slew at a far load over its limit, as it did at an SRAM data input that the
# split's reroute left 2 ps over. Such a load gets a buffer beside it, which delays it and so costs no hold, where
# its setup slack keeps the setup room.
if {$changed} {
  extract
}
global_route -start_incremental
set slew_loads {}
foreach term [margin_violators $out/violators_after.txt $extraction_folder] {
  if {[$term isInputSignal]} {
    lappend slew_loads $term
  }
}
set slew_buffers 0
if {[llength $slew_loads] > 0} {
  set setups [worst_slacks $slew_loads slack_max]
}
# A buffer beside a load, placed one row beyond the halo of a macro's pin; returns 0 where the load is left
proc buffer_load {term setup} {
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [term_xy $term] x y
  # A macro's pin lies on its edge, inside the halo where no row is: the search starts one row beyond the halo.
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} {
    set outline [$inst getBBox]
    if {$y >= ([$outline yMin] + [$outline yMax]) / 2.0 / $dbu} {
      set y [expr {[$outline yMax] / double($dbu) + $::macro_halo + $::row_height}]
    } else {
      set y [expr {[$outline yMin] / double($dbu) - $::macro_halo - 2 * $::row_height}]
    }
  }
  if {$setup < $::setup_room + $::slew_setup} {
    puts [format "SPLIT load %s over the slew limit left, setup %.3f ns" [term_name $term] $setup]
    return 0
  }
  set site {}
  foreach reach $::slew_reaches {
    foreach cell $::slew_buffers_cells {
      set site [free_site [[ord::get_db] findMaster $cell] $x $y $reach]
      if {$site ne ""} break
    }
    if {$site ne ""} break
  }
  if {$site eq ""} {
    puts [format "SPLIT load %s over the slew limit left, no free site near %.1f %.1f um" [term_name $term] $x $y]
    return 0
  }
  set buffer [insert_placed [$term getNet] [list $term] $cell $site]
  puts [format "SPLIT load %s over the slew limit behind %s (%s), setup %.3f ns before" [term_name $term] \
    [$buffer getName] $cell $setup]
  return 1
}
# A buffer's input takes the limit of the load that it replaces, so only a macro's pin, whose limit is a fraction of
# a cell's, gains from a buffer beside it. A cell's input over the limit sits on a net whose driver is too weak for
# it, which is split at the driver: a buffer before such a load in 6b6b340 took 2.585 ns at its own input against
# 2.507.
set weak_nets {}
foreach term $slew_loads {
  if {[[[$term getInst] getMaster] isBlock]} {
    incr slew_buffers [buffer_load $term [dict get $setups $term]]
  } else {
    dict set weak_nets [[$term getNet] getName] [$term getNet]
  }
}
dict for {name net} $weak_nets {
  incr slew_buffers [split_net $name $net]
}
puts "SPLIT: $slew_buffers buffers before SRAM pins over the slew limit or on weak drivers"

# SRAM CLOCKS
# An SRAM shares a branch buffer with the registers that capture its read data, so its clock pin takes the edge about
# 2 ns before the registers that write it, and its read data has that time to spare. Where a write input still
# misses setup here (the store SRAM's A_DIN[31] at -0.33 ns in the clean rebuild of 9bf232f), the clock pin gets
# buffers of its own, which take its edge later: the read data gives up what the write inputs gain. Hold at the write
# inputs loses the fast corner's share of the shift.
set sram_clock_pin A_CLK
set sram_delay_cell sg13g2_buf_4
set sram_delay_step 0.12                     ;# ns, late delay of one buffer at the slow corner, first guess
set sram_delay_margin 0.1                    ;# ns, setup slack the write inputs gain over their miss
set sram_delay_max 6                         ;# buffers before one clock pin, at most
set sram_read_room 1.0                       ;# ns, setup slack the read data keeps after the shift
set sram_hold_room 0.3                       ;# ns, hold slack the write inputs need before the shift
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set srams [$inst getName] $inst
  }
}
set sram_inputs {}
set sram_outputs {}
dict for {name inst} $srams {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [driver_of $net] eq "NULL"} continue
    if {[$term isInputSignal] && [[$term getMTerm] getName] ne $sram_clock_pin} {
      dict lappend sram_inputs $name $term
    } elseif {[$term isOutputSignal]} {
      dict lappend sram_outputs $name $term
    }
  }
}
set input_terms [concat {*}[dict values $sram_inputs]]
set output_terms [concat {*}[dict values $sram_outputs]]
set sram_setups [worst_slacks [concat $input_terms $output_terms] slack_max]
set sram_holds [worst_slacks $input_terms slack_min]
set sram_delays 0
foreach name [lsort [dict keys $srams]] {
  if {![dict exists $sram_inputs $name] || ![dict exists $sram_outputs $name]} continue
  set write [tcl::mathfunc::min {*}[lmap term [dict get $sram_inputs $name] {dict get $sram_setups $term}]]
  set read [tcl::mathfunc::min {*}[lmap term [dict get $sram_outputs $name] {dict get $sram_setups $term}]]
  set hold [tcl::mathfunc::min {*}[lmap term [dict get $sram_inputs $name] {dict get $sram_holds $term}]]
  if {$write >= 0} continue
  set count [expr {int(ceil((-$write + $sram_delay_margin) / $sram_delay_step))}]
  if {$count > $sram_delay_max || $read - $count * $sram_delay_step < $sram_read_room || $hold < $sram_hold_room} {
    puts [format "SPLIT %s: write setup %.3f ns left, read setup %.3f ns, write hold %.3f ns, %d buffers needed" \
      $name $write $read $hold $count]
    continue
  }
  set inst [dict get $srams $name]
  set clock [$inst findITerm $sram_clock_pin]
  lassign [term_xy $clock] x y
  set outline [$inst getBBox]
  if {$y >= ([$outline yMin] + [$outline yMax]) / 2.0 / $dbu} {
    set y [expr {[$outline yMax] / double($dbu) + $macro_halo + $row_height}]
  } else {
    set y [expr {[$outline yMin] / double($dbu) - $macro_halo - 2 * $row_height}]
  }
  set loads [list $clock]
  for {set index 0} {$index < $count} {incr index} {
    set site {}
    foreach reach $slew_reaches {
      set site [free_site [[ord::get_db] findMaster $sram_delay_cell] $x $y $reach]
      if {$site ne ""} break
    }
    if {$site eq ""} {
      puts [format "SPLIT %s: no free site for a clock buffer near %.1f %.1f um" $name $x $y]
      break
    }
    set buffer [insert_placed [[lindex $loads 0] getNet] $loads $sram_delay_cell $site]
    foreach term [$buffer getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        $net setSigType CLOCK
      }
    }
    set loads [list [$buffer findITerm A]]
    lassign [term_xy [lindex $loads 0]] x y
    incr sram_delays
  }
  puts [format "SPLIT %s: %d of %d clock buffers before %s, write setup %.3f ns, read setup %.3f ns, write hold %.3f ns" \
    $name $index $count $sram_clock_pin $write $read $hold]
}
puts "SPLIT: $sram_delays clock buffers before SRAM clock pins"

# REGISTER CLOCKS
# A register whose data input still misses setup in func at the slow corner, or meets it by less than the slack
# target below, while the paths that start at it have room, takes its clock edge later behind buffers of its own that hang on its leaf: lane 1's select registers
# selected_length[80] to [95] missed by up to 0.129 ns in the clean rebuild of 6b46199, on nets across lane 1's SRAM
# rows that the routed repair keeps as routed. The paths from the registers give up what their inputs gain, and
# hold at the inputs loses the fast corner's share of the shift. At most eight registers hang on one chain, a chain
# stays on its registers' side of an SRAM row, and the leaf keeps its other loads.
set register_delay_cell sg13g2_buf_4
# A smaller buffer where no buf_4 fits: lane 1's selected_length[40] found no site for one within 160 um in its band
# on the extraction after the first pass of 6956d00, and kept its miss of 0.034 ns.
set register_delay_cells {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set register_delay_step 0.12                 ;# ns, late delay of one buffer at the slow corner, first guess
set register_delay_margin 0.08               ;# ns, setup slack the data inputs gain over their miss
set register_delay_max 4                     ;# buffers in one chain, at most
set register_out_room 0.15                   ;# ns, setup slack the paths from the registers keep after the shift
set register_hold_room 0.25                  ;# ns, hold slack a data input needs before the shift
set register_group 8                         ;# registers on one chain, at most (Liberty's fanout limit)
set register_end_count 200                   ;# endpoints under the slack target that the step takes, at most
# Registers a few picoseconds over zero are taken too, since each later reroute moves near endpoints by some
# picoseconds either way: lane 1's selected_length[42] read +0.02 ns on the extraction of the second pass of 04e1226
# and -0.0039 ns at sign-off (run signoff_04e1226).
set register_slack_target 0.05               ;# ns, setup slack under which a register takes the later clock edge
proc clock_term {inst} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[[$term getMTerm] getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $term
    }
  }
  return NULL
}
proc output_terms {inst} {
  return [lsearch -all -inline -not -exact [lmap term [$inst getITerms] {
    expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? $term : ""}
  }] {}]
}
# The step runs once on the split nets' extraction and once more on the extraction after their reroute, since the
# reroute moves endpoints under zero: lane 1's selected_length[40], from read_slopes[33], read -0.034 ns at sign-off
# of 79c6542 after the first pass. It runs at the top level, where the stage's settings are.
proc register_clocks {} {
  uplevel #0 {
    read_constraints func
    set late_regs {}
    foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count $register_end_count \
        -slack_max $register_slack_target] {
      set term [sta::sta_to_db_pin [get_property $end endpoint]]
      if {$term eq "NULL"} continue
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[clock_term $inst] eq "NULL"} {
        puts "SPLIT register [term_name $term]: no clock pin on a clock net, left"
        continue
      }
      if {[llength [lmap pin [output_terms $inst] {expr {[[$pin getNet] getSigType] eq "CLOCK" ? $pin : [continue]}}]]} {
        puts "SPLIT register [term_name $term]: drives a clock, left"
        continue
      }
      dict set late_regs [$inst getName] $term
    }
    if {[dict size $late_regs] >= $register_end_count} {
      error "route_split: $register_end_count or more endpoints under the slack target, more than this stage is for"
    }
    puts "SPLIT: [dict size $late_regs] registers under $register_slack_target ns of setup in func at the slow corner"
    # register name -> {data input, outputs, clock pin}
    proc register_slacks {regs} {
      set data {}
      set outs {}
      dict for {name term} $regs {
        lappend data $term
        lappend outs {*}[output_terms [$term getInst]]
      }
      set setups [worst_slacks [concat $data $outs] slack_max]
      set holds [worst_slacks $data slack_min]
      set result {}
      dict for {name term} $regs {
        set worst_out 1e9
        foreach pin [output_terms [$term getInst]] {
          set worst_out [expr {min($worst_out, [dict get $setups $pin])}]
        }
        dict set result $name [list [dict get $setups $term] $worst_out [dict get $holds $term]]
      }
      return $result
    }
    set register_delays 0
    set chains {}
    if {[dict size $late_regs] > 0} {
      set slacks [register_slacks $late_regs]
      # per leaf net: the registers that can take the shift, with the buffers each needs
      set leaves {}
      foreach name [lsort [dict keys $late_regs]] {
        lassign [dict get $slacks $name] setup from_outputs hold
        set count [expr {max(1, int(ceil((-$setup + $register_delay_margin) / $register_delay_step)))}]
        set text [format "SPLIT register %s: setup %.3f ns, from its outputs %.3f ns, hold %.3f ns, %d buffers needed" \
          [term_name [dict get $late_regs $name]] $setup $from_outputs $hold $count]
        # fewer buffers where the paths from the register lack the room for the margin, while they still cover the miss
        set fit [expr {int(floor(($from_outputs - $register_out_room) / $register_delay_step))}]
        if {$fit < $count && $fit >= 1 && $fit * $register_delay_step > -$setup} {
          set count $fit
          append text ", $count for the room from its outputs"
        }
        if {$count > $register_delay_max || $from_outputs - $count * $register_delay_step < $register_out_room \
            || $hold < $register_hold_room} {
          puts "$text, left"
          continue
        }
        puts $text
        set inst [$block findInst $name]
        dict lappend leaves [[[clock_term $inst] getNet] getName] [list $name $count]
      }
      foreach leaf [lsort [dict keys $leaves]] {
        set regs [lsort -integer -decreasing -index 1 [dict get $leaves $leaf]]
        # registers that need the same number of buffers share a chain, so that none takes more than it needs
        set groups {}
        set group {}
        foreach entry $regs {
          if {[llength $group] == $register_group || ([llength $group] && [lindex $group 0 1] != [lindex $entry 1])} {
            lappend groups $group
            set group {}
          }
          lappend group $entry
        }
        lappend groups $group
        foreach group $groups {
          set count [lindex $group 0 1]
          set loads [lmap entry $group {clock_term [$block findInst [lindex $entry 0]]}]
          set x 0.0
          set y 0.0
          foreach term $loads {
            lassign [term_xy $term] px py
            set x [expr {$x + $px / [llength $loads]}]
            set y [expr {$y + $py / [llength $loads]}]
          }
          set band [band_at $x $y]
          set chain {}
          for {set index 0} {$index < $count} {incr index} {
            set site {}
            foreach reach $delay_reaches {
              foreach cell $register_delay_cells {
                set site [free_site [[ord::get_db] findMaster $cell] $x $y $reach $band]
                if {$site ne ""} break
              }
              if {$site ne ""} break
            }
            if {$site eq ""} {
              puts [format "SPLIT %s: no free site for a clock buffer near %.1f %.1f um" $leaf $x $y]
              break
            }
            set buffer [insert_placed [[lindex $loads 0] getNet] $loads $cell $site]
            foreach term [$buffer getITerms] {
              set net [$term getNet]
              if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                $net setSigType CLOCK
              }
            }
            set chain [linsert $chain 0 $buffer]
            set loads [list [$buffer findITerm A]]
            lassign [term_xy [lindex $loads 0]] x y
            incr register_delays
          }
          puts [format "SPLIT %s: %d of %d clock buffers before %s" $leaf $index $count \
            [join [lmap entry $group {lindex $entry 0}] " "]]
          if {$index > 0} {
            lappend chains [list [lmap entry $group {lindex $entry 0}] $chain $band]
          }
        }
      }
    }
    # One more buffer in front of a chain whose registers still miss setup, while their outputs keep the room and their
    # inputs keep the hold target, and back off by one where the outputs lost the room; before routing, the timer sees
    # the new clock nets without wires.
    for {set round 0} {$round < 2 && [llength $chains] > 0} {incr round} {
      set regs {}
      foreach chain $chains {
        foreach name [lindex $chain 0] {
          dict set regs $name [dict get $late_regs $name]
        }
      }
      set slacks [register_slacks $regs]
      set next {}
      foreach chain $chains {
        lassign $chain names buffers band
        set setup [tcl::mathfunc::min {*}[lmap name $names {lindex [dict get $slacks $name] 0}]]
        set from_outputs [tcl::mathfunc::min {*}[lmap name $names {lindex [dict get $slacks $name] 1}]]
        set hold [tcl::mathfunc::min {*}[lmap name $names {lindex [dict get $slacks $name] 2}]]
        puts [format "SPLIT registers %s behind %d clock buffers: setup %.3f ns, from their outputs %.3f ns, hold %.3f ns" \
          [lindex $names 0] [llength $buffers] $setup $from_outputs $hold]
        if {$setup >= $register_slack_target || [llength $buffers] >= $register_delay_max || $hold < $hold_target + $register_delay_step \
            || $from_outputs < $register_out_room + $register_delay_step} continue
        set head [lindex $buffers 0]
        lassign [term_xy [$head findITerm A]] x y
        set site {}
        foreach reach $delay_reaches {
          set site [free_site [[ord::get_db] findMaster $register_delay_cell] $x $y $reach $band]
          if {$site ne ""} break
        }
        if {$site eq ""} continue
        set buffer [insert_placed [[$head findITerm A] getNet] [list [$head findITerm A]] $register_delay_cell $site]
        foreach term [$buffer getITerms] {
          set net [$term getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            $net setSigType CLOCK
          }
        }
        incr register_delays
        lappend next [list $names [linsert $buffers 0 $buffer] $band]
      }
      set chains $next
    }
    puts "SPLIT: $register_delays clock buffers before registers under the slack target"
  }
}
register_clocks
set changed [reroute slew]
if {$changed} {
  extract
}
global_route -start_incremental
register_clocks
set changed [reroute registers]

# LAST CHECK
# The steps after the split change nets that it did not judge, and a buffer before a load leaves the rest of a slow
# net as it was: on the finished database of 6b6b340, sign-off read lane 2's length SRAM A_REN at 0.7207 ns of slew
# against 0.5952, on a net whose other SRAM pin the stage had buffered, and 2.585 ns against 2.507 at the input of a
# buffer that the stage had put before a far load. Every net with a pin over a limit after the last reroute is split
# once more at its driver, as above, and the extraction is checked again with the margin. A load short of hold room
# stays on its driver, so a miss there is reported and left.
if {$changed} {
  extract
}
set last_nets {}
foreach term [margin_violators $out/violators_last.txt $extraction_folder] {
  set net [$term getNet]
  puts "SPLIT pin [term_name $term] over the limits after the last reroute, on [$net getName]"
  dict set last_nets [$net getName] $net
}
puts "SPLIT: [dict size $last_nets] nets with a pin over the limits after the last reroute"
global_route -start_incremental
set last_splits 0
dict for {name net} $last_nets {
  incr last_splits [split_net $name $net]
}
puts "SPLIT: $last_splits nets split after the last reroute"
if {[reroute last]} {
  extract
}
# A load still over the slew limit behind a split sits at the far end of a long wire: lane 2's length SRAM A_REN
# stayed 0.01 ns over behind a buf_8 at the driver in the last check of 79c6542. It gets a buffer beside it, as in
# the step above, and a driver still over its limit is split once more.
set left [margin_violators $out/violators_left.txt $extraction_folder]
puts "SPLIT: [llength $left] pins over the limits with the margin after the last split"
global_route -start_incremental
set left_loads [lsearch -all -inline -not [lmap term $left {expr {[$term isInputSignal] ? $term : ""}}] {}]
set left_setups [expr {[llength $left_loads] ? [worst_slacks $left_loads slack_max] : {}}]
set left_nets {}
set last_buffers 0
foreach term $left {
  if {[$term isInputSignal] && [[[$term getInst] getMaster] isBlock]} {
    incr last_buffers [buffer_load $term [dict get $left_setups $term]]
  } else {
    dict set left_nets [[$term getNet] getName] [$term getNet]
  }
}
dict for {name net} $left_nets {
  incr last_buffers [split_net $name $net]
}
puts "SPLIT: $last_buffers buffers before loads or on drivers still over the limits"
if {[reroute left]} {
  extract
}
set left [margin_violators $out/violators_end.txt $extraction_folder]
foreach term $left {
  puts "SPLIT pin [term_name $term] still over the limits with the margin"
}
puts "SPLIT: [llength $left] pins over the limits with the margin at the end"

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
puts "Detailed route after the split: $markers markers, $antenna_nets antenna nets"
write_stage $stage
write_def $out/$design.def

# REPORTS
report_to $out/area.txt {
  report_design_area
  report_cell_usage
}
extract
report_modes $out timing
if {$markers > 0 || $antenna_nets > 0} {
  puts "route_split: $markers router markers and $antenna_nets antenna nets remain"
}
