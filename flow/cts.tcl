source flow/common.tcl
set out [stage_dir cts]
open_stage place
read_constraints func
free_test_pins

set_dont_use $synth_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# TREE SETTINGS
# The tree builder skips a net that a cell of its own buffer list drives, so the hand-placed buffers use a size
# that the list leaves out.
set root_buffer sg13g2_buf_16
set tap_buffer sg13g2_buf_16
set branch_buffer sg13g2_buf_16
set tap_loads 6                              ;# leaf limit in the lanes, controller, committer and register file
set trunk_loads 8                            ;# the kit's fanout limit
set leaf_sinks 6
set leaf_diameter 60
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8}
set tree_buffer_distance 200
set delay_buffer sg13g2_buf_4
set split_buffer sg13g2_buf_8
set delay_step 0.15                          ;# first guess of one delay buffer, late at the slow corner, in ns
set delay_step_range_min 0.1                 ;# bounds on the learned delay of one buffer
set delay_step_range_max 0.3
set first_share 0.7                          ;# of the missing delay added in the first round
set balance_rounds 6
set cts_hold_margin 0.04

# GEOMETRY
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set edge_tolerance [expr {5 * $dbu}]

# The SRAM columns touch the west and east core edges. The rows between their SRAMs are the bands, and the gap
# between the columns is the spine.
set column_rows {}
set west_edge [$core xMin]
set east_edge [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] - [$core xMin] < $edge_tolerance} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } elseif {[$core xMax] - [$box xMax] < $edge_tolerance} {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  } else {
    continue
  }
  lappend column_rows [list [$box yMin] [$box yMax]]
}
if {![llength $column_rows] || $west_edge >= $east_edge} {
  error "cts: no SRAM columns with a spine between them"
}
set spine_x [expr {($west_edge + $east_edge) / 2}]

set bands {}
set band_bottom [$core yMin]
foreach row [lsort -integer -index 0 $column_rows] {
  lassign $row bottom top
  if {$bottom > $band_bottom} { lappend bands [list $band_bottom $bottom] }
  set band_bottom [expr {max($band_bottom, $top)}]
}
lappend bands [list $band_bottom [$core yMax]]

proc band_of {y} {
  set best 0
  set best_distance Inf
  set index 0
  foreach band $::bands {
    lassign $band bottom top
    set distance [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc band_middle {index} {
  return [expr {([lindex $::bands $index 0] + [lindex $::bands $index 1]) / 2}]
}

# NETLIST QUERIES
proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
    lassign $location x y
  }
  return [list $x $y]
}

proc centroid {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc microns {xy} {
  return [lmap value $xy {expr {$value / double($::dbu)}}]
}

proc loads_of {net} {
  return [get_pins -of_objects $net -filter "direction == input"]
}

proc cell_of {pin} {
  return [get_property [$pin instance] ref_name]
}

proc is_macro {pin} {
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

proc pin_of {instance name} {
  return [get_pins -of_objects $instance -filter "lib_pin_name == $name"]
}

proc output_net {instance} {
  return [get_nets -of_objects [get_pins -of_objects $instance -filter "direction == output"]]
}

# Pins that an output reaches through buffers only
proc direct_loads {pin} {
  set found {}
  foreach load [loads_of [get_nets -of_objects $pin]] {
    if {[string match sg13g2_buf_* [cell_of $load]]} {
      lappend found {*}[direct_loads [get_pins -of_objects [$load instance] -filter "direction == output"]]
    } else {
      lappend found $load
    }
  }
  return $found
}

# Clock pins of the registers that take an SRAM's read data
proc capture_clocks {sram} {
  set clocks {}
  foreach output [get_pins -of_objects $sram -filter "direction == output"] {
    foreach load [direct_loads $output] {
      set clock [pin_of [$load instance] CLK]
      if {$clock eq ""} {
        error "cts: [get_full_name $load] takes read data of [get_full_name $sram] and is no register"
      }
      lappend clocks $clock
    }
  }
  return [by_name $clocks]
}

proc net_name {pins} {
  return [get_full_name [get_nets -of_objects [lindex $pins 0]]]
}

proc subtract {pins removed} {
  set names [lmap pin $removed {get_full_name $pin}]
  return [lmap pin $pins {expr {[get_full_name $pin] in $names ? [continue] : $pin}}]
}

proc add_buffer {cell net loads name location} {
  set buffer [insert_buffer -buffer_cell $cell -net $net -load_pins $loads -buffer_name $name -net_name ${name}_clk \
    -location [microns $location]]
  dict set ::manual_locations [get_full_name $buffer] $location
  return $buffer
}

# The tree builder moves the driver of each net that it builds to the middle of the sinks, which leaves a weak clock
# gate driving the long wire to it. The hand-placed buffers go back to where they were put.
proc restore_manual_locations {} {
  dict for {name location} $::manual_locations {
    [[ord::get_db_block] findInst $name] setLocation {*}$location
  }
}

# A clock gate is moved beside the register that drives its enable, so that both hang on the same short stretch of
# the tap's wire. The register stays among the logic that it feeds.
proc move_beside {gate register} {
  set register [sta::sta_to_db_inst $register]
  set gate [sta::sta_to_db_inst $gate]
  lassign [$register getLocation] x y
  $gate setLocation [expr {$x + [[$register getMaster] getWidth]}] $y
}

# Objects by full name, once each. Sorting the timer's handles would order them by address, which differs between runs.
proc by_name {objects} {
  set named [dict create]
  foreach object $objects {
    dict set named [get_full_name $object] $object
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

proc plain_name {object} {
  return [string map {. _ [ {} ] {} \\ {}} [get_full_name $object]]
}

# SRAM BRANCHES
# An SRAM shares a branch buffer with the registers that capture its read data, so that both see one clock path up
# to that buffer. The other registers behind the gate get a root buffer for each band. The buffers sit at the gate,
# which then drives short wires only, and the tree builder grows below each.
proc split_gated_net {gate} {
  set net [output_net $gate]
  set loads [loads_of $net]
  foreach pin $loads {
    if {[cell_of $pin] eq "sg13g2_slgcp_1"} {
      error "cts: [get_full_name $gate] drives another clock gate"
    }
  }
  set location [pin_xy [pin_of $gate GCLK]]
  set roots {}
  foreach sram [by_name [lmap pin $loads {expr {[is_macro $pin] ? [$pin instance] : [continue]}}]] {
    set sram_clock [pin_of $sram A_CLK]
    set branch [concat [list $sram_clock] [capture_clocks $sram]]
    if {[llength [subtract $branch $loads]]} {
      error "cts: read registers of [get_full_name $sram] are not on its clock net [get_full_name $net]"
    }
    set buffer [add_buffer $::branch_buffer $net $branch [plain_name $sram]_branch $location]
    lappend roots [get_full_name [output_net $buffer]]
    set loads [subtract $loads $branch]
  }
  # The other registers get one root for each band that they sit in, so that no net of the tree below a root
  # crosses an SRAM row, which blocks Metal2 to Metal4 and sends such a net round through the spine.
  set by_band {}
  foreach pin $loads {
    lassign [pin_xy $pin] x y
    dict lappend by_band [band_of $y] $pin
  }
  foreach band [lsort -integer [dict keys $by_band]] {
    set name [plain_name $gate]_root[expr {[dict size $by_band] > 1 ? "_band$band" : ""}]
    set buffer [add_buffer $::branch_buffer $net [dict get $by_band $band] $name $location]
    lappend roots [get_full_name [output_net $buffer]]
  }
  set gate_loads [llength [loads_of $net]]
  if {$gate_loads > $::trunk_loads} {
    error "cts: [get_full_name $gate] drives $gate_loads branch and root buffers, more than $::trunk_loads"
  }
  return $roots
}

# An enable register that an input port reaches without a register between is a port register, and sign-off holds
# port registers to the mean clock arrival. Such a register hangs on its band's ungated root instead of its gate's
# tap. Its enable is then launched about 1.5 ns after the gate sees the clock, while the gate's latch is closed for
# the high phase of 3.75 ns, so the gate still passes the next edge only.
proc port_reaches {register} {
  set data [[sta::sta_to_db_inst $register] findITerm D]
  if {$data eq "NULL"} {
    error "cts: enable register [get_full_name $register] has no D pin"
  }
  set nets [list [$data getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[regexp {^sg13g2_(s?df|dl|s?lgcp)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return 0
}

# TRUNK AND TAPS
# The clock enters at the south edge and runs up the spine on one net, which feeds the tap buffers of every band. A
# tap drives clock gates together with the registers that drive their enables, so that an enable is never launched
# later than its gate sees the clock, and the root of the band's ungated registers. An SRAM whose read registers sit
# behind a gate is clocked from that gate's tap.
proc build_trunk {port} {
  set root_net [get_nets $port]
  set loads [loads_of $root_net]
  set gates [by_name [lmap pin $loads {expr {[cell_of $pin] eq "sg13g2_slgcp_1" ? [$pin instance] : [continue]}}]]

  set gate_units {}
  set grouped {}
  foreach gate $gates {
    set enable_driver [get_pins -of_objects [get_nets -of_objects [pin_of $gate GATE]] -filter "direction == output"]
    # Placement can buffer a long enable net, so the register is found through the buffers.
    while {[string match sg13g2_buf_* [cell_of $enable_driver]]} {
      set buffer_input [pin_of [$enable_driver instance] A]
      set enable_driver [get_pins -of_objects [get_nets -of_objects $buffer_input] -filter "direction == output"]
    }
    set enable_clock [pin_of [$enable_driver instance] CLK]
    if {$enable_clock eq "" || [net_name $enable_clock] ne [get_full_name $root_net]} {
      error "cts: the enable of [get_full_name $gate] does not come from a register on $port"
    }
    move_beside $gate [$enable_driver instance]
    if {[port_reaches [$enable_driver instance]]} {
      set unit [list [pin_of $gate CLK]]
      puts "Enable register [get_full_name [$enable_driver instance]] of [get_full_name $gate]: a port reaches it, clocked with the ungated registers"
    } else {
      set unit [list [pin_of $gate CLK] $enable_clock]
    }
    set gated [get_full_name [output_net $gate]]
    foreach pin $loads {
      if {![is_macro $pin]} continue
      set captures [capture_clocks [$pin instance]]
      if {[llength $captures] && [lsort -unique [lmap clock $captures {net_name $clock}]] eq [list $gated]} {
        lappend unit $pin
      }
    }
    lappend gate_units $gate $unit
    lappend grouped {*}$unit
  }
  set free [subtract $loads $grouped]
  foreach pin $free {
    if {[is_macro $pin] || [pin_of [$pin instance] CLK] ne $pin} {
      error "cts: [get_full_name $pin] on $port is neither a register clock nor part of a gate's tap"
    }
  }

  # root buffer at the clock pin
  set port_box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set root_location [list [$port_box xCenter] [expr {[$::core yMin] + 2 * $::dbu}]]
  set root [insert_buffer -buffer_cell $::root_buffer -net $root_net -buffer_name ${port}_root \
    -net_name ${port}_trunk -location [microns $root_location]]
  set trunk [get_full_name [output_net $root]]

  # ungated registers, one root for each band and side of the spine
  # The roots stay on the spine, so that the tree builder buffers the way out to their registers.
  set units_by_band {}
  set band_registers {}
  foreach pin $free {
    lassign [pin_xy $pin] x y
    set side [expr {$x < $::west_edge ? "west" : ($x > $::east_edge ? "east" : "spine")}]
    dict lappend band_registers [list [band_of $y] $side] $pin
  }
  dict for {key pins} $band_registers {
    lassign $key band side
    set buffer [add_buffer $::tap_buffer $trunk $pins ${port}_band${band}_$side [list $::spine_x [band_middle $band]]]
    dict lappend ::tree_roots $port [get_full_name [output_net $buffer]]
    dict lappend units_by_band $band [list [pin_of $buffer A]]
  }
  foreach {gate unit} $gate_units {
    lassign [pin_xy [lindex $unit 0]] x y
    dict lappend units_by_band [band_of $y] $unit
  }

  # taps, filled along x
  set taps 0
  dict for {band units} $units_by_band {
    set units [lsort -command {apply {{a b} {
      expr {[lindex [centroid $a] 0] < [lindex [centroid $b] 0] ? -1 : 1}
    }}} $units]
    set tap {}
    foreach unit [concat $units [list {}]] {
      if {[llength $tap] && ([llength $unit] == 0 || [llength $tap] + [llength $unit] > $::tap_loads)} {
        add_buffer $::tap_buffer $trunk $tap ${port}_tap$taps [list $::spine_x [band_middle $band]]
        incr taps
        set tap {}
      }
      lappend tap {*}$unit
    }
  }
  set trunk_loads [llength [loads_of [get_nets $trunk]]]
  if {$trunk_loads > $::trunk_loads} {
    error "cts: the $port trunk has $trunk_loads taps, more than $::trunk_loads"
  }
  puts "Trunk $port: [llength $gates] gates, $taps taps, [dict size $band_registers] band roots"

  foreach gate $gates {
    dict lappend ::tree_roots $port {*}[split_gated_net $gate]
  }
}

# FANOUT LIMITS
# The tree builder leaves some top nets of small trees with 16 loads. Each net over its limit gets a buffer for
# every group of loads, so that all its loads move down one level together.
proc clock_nets_below {net} {
  set found [list $net]
  foreach pin [loads_of $net] {
    if {[string match sg13g2_buf_* [cell_of $pin]] || [cell_of $pin] eq "sg13g2_slgcp_1"} {
      set below [output_net [$pin instance]]
      if {$below ne ""} { lappend found {*}[clock_nets_below $below] }
    }
  }
  return $found
}

proc split_wide_nets {roots} {
  set split 0
  foreach root $roots {
    foreach net [clock_nets_below [get_nets $root]] {
      set loads [loads_of $net]
      set registers [llength [lmap pin $loads {expr {[get_property $pin lib_pin_name] eq "CLK" ? 1 : [continue]}}]]
      set limit [expr {$registers ? $::leaf_sinks : $::trunk_loads}]
      if {[llength $loads] <= $limit} continue
      set groups [expr {int(ceil([llength $loads] / double($limit)))}]
      set size [expr {int(ceil([llength $loads] / double($groups)))}]
      set loads [lsort -command {apply {{a b} {
        expr {[lindex [pin_xy $a] 0] < [lindex [pin_xy $b] 0] ? -1 : 1}
      }}} $loads]
      for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set name [plain_name $net]_split
        if {[llength $group] == 1} {
          insert_buffer -buffer_cell $::split_buffer -load_pins $group -buffer_name $name \
            -location [microns [pin_xy [lindex $group 0]]]
        } else {
          add_buffer $::split_buffer $net $group $name [centroid $group]
        }
      }
      incr split
    }
  }
  puts "Split $split clock nets over their fanout limit"
}

# LATENCY BALANCE
proc root_driver {root} {
  return [[get_pins -of_objects [get_nets $root] -filter "direction == output"] instance]
}

proc root_sinks {root} {
  set sinks {}
  foreach pin [direct_loads [get_pins -of_objects [get_nets $root] -filter "direction == output"]] {
    if {[get_property $pin lib_pin_name] eq "CLK"} { lappend sinks $pin }
  }
  return $sinks
}

# The late arrival is the slow corner's with both corners loaded, while the early one is the fast corner's, so the
# balance works on the late arrival alone.
proc late_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {[llength $pins] ? $sum / [llength $pins] : 0.0}]
}

# Subtrees that end early get buffers ahead of their root buffer until their mean arrival meets the latest subtree's.
# The first round adds only part of the estimate, and later rounds learn the delay of one buffer subtree by subtree,
# because a buffer once added is not taken out again. Every round is measured on a legal placement, since
# legalizing the stacked buffers moves the arrivals by tenths of a nanosecond.
proc balance_roots {roots} {
  detailed_placement
  estimate_parasitics -placement
  set sinks {}
  set latencies {}
  foreach root $roots {
    dict set sinks $root [root_sinks $root]
    dict set latencies $root [late_arrival [dict get $sinks $root]]
  }
  set target [tcl::mathfunc::max {*}[dict values $latencies]]
  set steps {}
  set added {}
  for {set round 0} {$round < $::balance_rounds} {incr round} {
    set delayed 0
    dict for {root latency} $latencies {
      set step [expr {[dict exists $steps $root] ? [dict get $steps $root] : $::delay_step}]
      set share [expr {$round ? 1.0 : $::first_share}]
      set count [expr {max(0, int($share * ($target - $latency) / $step + 0.3))}]
      dict set added $root $count
      set driver [root_driver $root]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $::delay_buffer -load_pins [pin_of $driver A] \
          -location [microns [pin_xy [pin_of $driver A]]] -buffer_name [plain_name $driver]_delay
      }
      incr delayed $count
    }
    puts [format "Balance round %d: target %.3f ns, %d buffers added" $round $target $delayed]
    if {!$delayed} break
    detailed_placement
    estimate_parasitics -placement
    dict for {root latency} $latencies {
      set now [late_arrival [dict get $sinks $root]]
      set count [dict get $added $root]
      if {$count} {
        set step [expr {($now - $latency) / $count}]
        dict set steps $root [expr {min($::delay_step_range_max, max($::delay_step_range_min, $step))}]
      }
      dict set latencies $root $now
    }
  }
  set spread [expr {$target - [tcl::mathfunc::min {*}[dict values $latencies]]}]
  puts [format "Balanced %d subtrees to %.3f ns, spread of means %.3f ns" [llength $roots] $target $spread]
}

proc report_roots {roots} {
  puts "Late arrival at the slow corner (ns)"
  puts [format "%-70s %6s %7s %7s %7s" subtree sinks first mean last]
  foreach root $roots {
    set values [lsort -real [lmap pin [root_sinks $root] {get_property $pin arrival_max_rise}]]
    if {![llength $values]} continue
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-70s %6d %7.3f %7.3f %7.3f" $root [llength $values] [lindex $values 0] $mean [lindex $values end]]
  }
}

# CLOCK TREE
set tree_roots {}
set manual_locations {}
foreach port {clk_core clk_reg} {
  build_trunk $port
}

# No non-default rules: the global router takes them off one net at a time while the spine is congested, with a
# full round of congestion iterations for each.
clock_tree_synthesis -clk_nets [concat {*}[dict values $tree_roots]] -buf_list $tree_buffers \
  -root_buf [lindex $tree_buffers end] -sink_clustering_enable -sink_clustering_size $leaf_sinks \
  -sink_clustering_max_diameter $leaf_diameter -distance_between_buffers $tree_buffer_distance \
  -repair_clock_nets -dont_use_dummy_load -apply_ndr none
restore_manual_locations
split_wide_nets [concat {*}[dict values $tree_roots]]

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival at the port registers, which needs the built tree.
set ::clock_tree_built 1
read_constraints func
free_test_pins
set_placement_padding -global -left $place_pad -right $place_pad
dict for {port roots} $tree_roots {
  balance_roots $roots
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_to $out/tree.txt {
  report_clock_latency -scenes slow
  report_clock_latency -scenes fast
  dict for {port roots} $tree_roots {
    report_roots $roots
  }
}
report_to $out/tree_timing.txt {
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end
  report_checks -path_delay max -scenes slow -through [get_pins -hierarchical */GATE]
}
write_db $out/tree.odb

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at both, with the test pins free in functional mode. Legalizing the
# hold buffers moves their neighbours, so setup is repaired once more on the legal placement. Shift mode gets a hold
# repair of its own last, because reading its SDC leaves the scan port budgets in place for any later functional
# repair.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
read_constraints shift
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
global_connect
write_stage cts

# REPORTS
estimate_parasitics -placement
report_modes $out timing
report_to $out/area.txt {
  report_design_area
  report_cell_usage
}
