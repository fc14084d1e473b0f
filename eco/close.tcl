source flow/common.tcl
# Last sizing of a revision, on its routed database after eco/size.tcl: every cell on a path whose setup slack at the
# slow corner is below a margin may take a larger drive strength of its function where the larger cell fits in its
# place, up to the next cell or the row's end. A cell of the patch may also take a larger size that does not fit in its
# place, in the nearest gap that fits it within close_gap_reach (eco/gaps.tcl), since the rows near the patch hold
# gaps of a few sites only. A base cell does not move. The estimate here is the extraction that the revision is timed
# on, less the rerouted nets of the changed cells. eco/reroute.tcl then applies the sizes and places and routes their
# nets again.
set out [stage_dir close]
set report [open $out/close.txt w]
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# DATABASES
open_stage size
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE)
set base_names [dict create]
foreach inst [[[$base_db getChip] getBlock] getInsts] {
  dict set base_names [$inst getName] 1
}
odb::dbDatabase_destroy $base_db
source eco/sizing.tcl
source eco/gaps.tcl
extract_corners $out
source eco/limits.tcl
read_constraints func
free_test_pins
take_rows $block

# SETTINGS
# The sized paths are to keep this much setup slack at the slow corner, for the rerouted nets and the diodes that
# follow. Paths beyond fail_paths are not seen. A size is kept when it lowers the sum of the endpoints' shortfall
# below the margin by at least min_gain without a worse worst slack, and keeps hold at the fast corner at or above the
# hold margin. A scan flop may take the larger size of its own function, which has the same pins in the same places
# but Q and Q_N; a delay cell, diode, tie, clock gate or filler keeps its size, and so does a cell on a clock net.
set close_margin 0.03                 ;# ns
set fail_paths 400
set min_gain 0.002                    ;# ns
set close_passes 4
set close_gap_reach {40 20}            ;# um along and across the rows
set hold_margin 0.02                  ;# ns
set scan_flops {^sg13g2_sdfrbp_[0-9]+$}
set fixed_cells {^sg13g2_(s?df|dly|antenna|tie|.*lgcp|fill|decap)}

# Shortfall of the endpoints below the margin, summed over the worst path of each, and the worst slack, both in ns
proc shortfall {} {
  set sum 0.0
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -group_path_count $::fail_paths -endpoint_path_count 1 \
      -slack_max $::close_margin] {
    set slack [get_property $path slack]
    set sum [expr {$sum + $::close_margin - $slack}]
    if {$slack < $worst} { set worst $slack }
  }
  return [list $sum $worst]
}

# Sizes of a cell that fit in its place and are larger than its own, with its own first, or an empty list. A logic
# cell of the patch has every larger size of its function, and one that does not fit in place needs a gap; a flop
# stays in place, on its clock wire.
proc larger_sizes {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_[a-z0-9]+)_[0-9]+$} $master -> function]} {
    return {}
  }
  if {[regexp $::scan_flops $master]} {
    set choices {}
    foreach lib [$::db getLibs] {
      foreach candidate [$lib getMasters] {
        if {[regexp $::scan_flops [$candidate getName]]} {
          lappend choices [$candidate getName]
        }
      }
    }
  } elseif {[regexp $::fixed_cells $master]} {
    return {}
  } else {
    set choices [sizes_of $function]
  }
  set room [room_in_place $inst]
  if {![dict exists $::base_names [$inst getName]] && ![regexp $::scan_flops $master]} {
    set room Inf
  }
  set width [[$inst getMaster] getWidth]
  set fitting [list $master]
  foreach candidate [lsort -dictionary $choices] {
    set candidate_width [[$::db findMaster $candidate] getWidth]
    if {$candidate ne $master && $candidate_width > $width && $candidate_width <= $room} {
      lappend fitting $candidate
    }
  }
  return $fitting
}

# Whether a cell at its present size fits where it stands, up to the next cell or the row's end
proc fits_in_place {inst} {
  take_rows $::block
  expr {[[$inst getMaster] getWidth] <= [room_in_place $inst]}
}

# The cells that drive a point of a path below the margin and have a larger size in place, with their output slack.
# The paths are read to the end before any slack is asked for, since a query of the timer frees them.
proc candidates {} {
  set insts [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $::fail_paths -endpoint_path_count 1 \
      -slack_max $::close_margin] {
    foreach point [get_property $path points] {
      set pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$pin eq "NULL" || ![$pin isOutputSignal] || [[$pin getNet] getSigType] ne "SIGNAL"} continue
      dict set insts [$pin getInst] 1
    }
  }
  set found [dict create]
  foreach inst [dict keys $insts] {
    if {[[$inst getMaster] isBlock]} continue
    set sizes [larger_sizes $inst]
    if {[llength $sizes] > 1} {
      dict set found $inst [list [output_slack $inst] $sizes]
    }
  }
  return $found
}

lassign [shortfall] sum worst
set hold [hold_slack]
note [format "Before: setup worst %.4f ns, shortfall below %.3f ns %.4f ns, hold at the fast corner %.4f ns" \
  $worst $close_margin $sum $hold]

# SIZING
set former [dict create]
set former_places [dict create]
for {set pass 1} {$pass <= $close_passes} {incr pass} {
  take_room $block {}
  set found [candidates]
  set ranked [lsort -real -index 1 [lmap inst [dict keys $found] {list $inst [lindex [dict get $found $inst] 0]}]]
  set changed 0
  foreach entry $ranked {
    set inst [lindex $entry 0]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set kept $master
    set best [list $sum $worst]
    foreach candidate [lrange [lindex [dict get $found $inst] 1] 1 end] {
      replace_cell $name $candidate
      lassign [shortfall] trial_sum trial_worst
      if {$trial_worst >= [lindex $best 1] - 0.0005 && $trial_sum < [lindex $best 0] - $min_gain
          && [hold_slack] >= min($hold, $hold_margin)} {
        set best [list $trial_sum $trial_worst]
        set kept $candidate
      }
    }
    if {$kept ne [[$inst getMaster] getName]} {
      replace_cell $name $kept
    }
    set where ""
    if {$kept ne $master && ![fits_in_place $inst]} {
      lassign [$inst getLocation] x y
      set place [nearest_gap [[$inst getMaster] getWidth] $x $y {*}$close_gap_reach]
      if {![llength $place]} {
        replace_cell $name $master
        note "Sized: $name keeps $master, since $kept finds no gap within $close_gap_reach um"
        continue
      }
      if {![dict exists $former_places $name]} {
        dict set former_places $name [list {*}[$inst getLocation] [$inst getOrient]]
      }
      take_gap $inst $place
      set where [format ", in a gap %.1f um away" [lindex $place 3]]
    } elseif {$kept ne $master} {
      hold_room [$inst getBBox]
    }
    if {$kept ne $master} {
      if {![dict exists $former $name]} {
        dict set former $name $master
      }
      lassign $best sum worst
      incr changed
      note [format "Sized: %s from %s to %s%s, output slack %.4f ns; worst %.4f ns, shortfall %.4f ns" \
        $name $master $kept $where [lindex $entry 1] $worst $sum]
    }
  }
  note [format "Pass %d: %d of %d cells sized, setup worst %.4f ns, shortfall %.4f ns" \
    $pass $changed [llength $ranked] $worst $sum]
  if {!$changed} break
  take_rows $block
}

# ELECTRICAL LIMITS
# A larger cell loads the net before it more. A resized cell that drives or loads a net over a limit on this
# extraction goes back to its former size.
set reverted 0
dict for {net reason} [limit_nets $out 0] {
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $former $name]} {
      replace_cell $name [dict get $former $name]
      if {[dict exists $former_places $name]} {
        set inst [$block findInst $name]
        lassign [dict get $former_places $name] x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        dict unset former_places $name
      }
      note "Limits: $name back to [dict get $former $name], since [$net getName] is over a limit: $reason"
      dict unset former $name
      incr reverted
    }
  }
}
set changes {}
dict for {name master} $former {
  set inst [$block findInst $name]
  if {[dict exists $former_places $name]} {
    lappend changes [list place $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  } else {
    lappend changes [list in_place $name [[$inst getMaster] getName]]
  }
}
note "Resized: [llength $changes] cells, [dict size $former_places] of them in a gap, $reverted back to their former size over a limit"

# CHECKS
foreach mode {func shift} {
  read_constraints $mode
  foreach {corner check} {slow max fast max fast min slow min} {
    set scene [sta::find_scene $corner]
    note [format "Estimate: %-5s %-4s %-5s worst %7.3f ns" $mode $corner [expr {$check eq "max" ? "setup" : "hold"}] \
      [expr {1e9 * [sta::worst_slack_scene $scene $check]}]]
  }
}
read_constraints func
report_to $out/worst_paths.txt {
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 3
}

# CHANGES
set channel [open $out/changes.txt w]
puts $channel [join $changes \n]
close $channel
close $report
