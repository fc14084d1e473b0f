source flow/common.tcl
# The changes of one stage on the routed database of the stage before it: the buffers of eco/buffer.tcl on the
# patched database, the sizes and hold cells of eco/size.tcl on the buffered one, or the sizes in place of
# eco/close.tcl on the sized one.
set stage $::env(ECO_STAGE)
set sources {buffer route size buffer close size}
if {![dict exists $sources $stage]} {
  error "reroute: no stage '$stage' (buffer, size or close)"
}
set out [stage_dir $stage]
set report [open $out/$stage.txt a]
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# ROUTING SETUP
open_stage [dict get $sources $stage]
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set_dont_use $synth_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# CHANGES
set channel [open $out/changes.txt]
set changes [split [string trim [read $channel]] \n]
close $channel
set old_masters [dict create]
set base_sizes [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places $inst [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach change $changes {
  lassign $change kind name value
  switch $kind {
    size {
      dict set old_masters $name [[[$block findInst $name] getMaster] getName]
      replace_cell $name $value
    }
    base_size - in_place {
      dict set base_sizes $name [[[$block findInst $name] getMaster] getName]
      replace_cell $name $value
    }
    place {
      # a cell of the patch resized into a gap of eco/close.tcl, which stays there, locked like the cells around it
      lassign $change kind name master x y orient
      replace_cell $name $master
      set inst [$block findInst $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      note [format "Placed: %s as %s in a gap at %.2f %.2f" $name $master [expr {$x / double([$block getDefUnits])}] \
        [expr {$y / double([$block getDefUnits])}]]
    }
    buffer {
      set pins [lmap pin [lrange $change 6 end] {sta::find_pin $pin}]
      if {"" in $pins || "NULL" in $pins} {
        error "reroute: a load pin of $name is missing"
      }
      set made [insert_buffer -buffer_cell $value -net [get_nets $name] -load_pins $pins \
        -location [lrange $change 3 4] -buffer_name [lindex $change 5] -net_name [lindex $change 5]_net]
      if {$made eq "" || $made eq "NULL"} {
        error "reroute: insert_buffer made no buffer on $name"
      }
    }
    hold {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin $name]] -buffer_name $value \
        -net_name ${value}_net
    }
  }
}

# LEGALIZATION
# Only resized new cells, new delay cells and new buffers move, with every other cell locked; a base cell is resized
# only where the larger cell fits in place, and stays locked. A resized cell that finds no room nearby goes back to its
# former size, because the other new cells would otherwise move far to make room for it.
set status [dict create]
set moving [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $places $inst] || [dict exists $old_masters [$inst getName]]} {
    dict set moving $inst 1
  } else {
    dict set status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      $inst setPlacementStatus LOCKED
    }
  }
}
# A new buffer on a long net or on a net over a limit, or a new cell resized above its former size, that finds no room
# within the legalizer's reach keeps its size and takes the nearest gap that fits it within gap_reach (eco/gaps.tcl),
# where it is locked for the legalizer's next attempts. Stepping such cells down to the room at hand left eco_a's
# buffers of the hull engine's length registers as buf_2 on nets of 0.5 pF, and func setup 0.33 ns below the sizing's
# estimate (run eco_a_80f1ef5). Only a cell with no such gap takes the steps below: a buffer the next smaller size, and
# out again, its loads back on the driver's net, where even a buf_1 finds none (the foot of the spine had no room left
# for the last of eco_b's 67 buffers within the legalizer's reach in a trial).
source eco/gaps.tcl
set gap_reach {100 40}
set intended [dict create]
dict for {inst flag} $moving {
  dict set intended $inst [$inst getLocation]
}
take_room $block $moving
# A resized cell that finds no room at any size goes back to its former place, which no gap may therefore take.
dict for {name master} $old_masters {
  lassign [dict get $places [$block findInst $name]] current x y
  hold_place $master $x $y
}
set gap_placed [dict create]
proc place_in_gap {inst} {
  lassign [dict get $::intended $inst] x y
  set place [nearest_gap [[$inst getMaster] getWidth] $x $y {*}$::gap_reach]
  if {![llength $place]} {
    return 0
  }
  take_gap $inst $place
  $inst setPlacementStatus LOCKED
  dict set ::gap_placed $inst 1
  note [format "Legalization: %s (%s) placed in a gap %.1f um from its place, no room within the legalizer's reach" \
    [$inst getName] [[$inst getMaster] getName] [lindex $place 3]]
  return 1
}
set smaller {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_1}
set dropped 0
proc drop_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
# The legalizer's own reach of 500 sites and 100 rows let a buffer resized to buf_16 in eco_a's sizing move 280 um
# to the first room, after which its net read 0.75 pF and func setup fell from an estimate of -0.168 ns to -1.361 ns
# extracted (eco_a of 68545c8 on the closing base). A moving cell may therefore go 40 um along its row and 20 um
# across, and one that finds no room there is named as failed and takes the steps below. A failed cell that has no
# such step, a delay cell for hold, gets the legalizer's own reach in the next attempt.
set_placement_padding -global -left 0 -right 0
set reverted 0
set reach {40 20}
# A resized cell without room steps down one size at a time towards its former size, which keeps part of the gain
# where a middle size fits.
proc next_smaller {master former} {
  regexp {^(sg13g2_[a-z0-9]+)_[0-9]+$} $master -> function
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[regexp "^${function}_\[0-9\]+\$" $name] && [lsearch -exact $::synth_dont_use $name] < 0} {
        lappend sizes [list $name [$candidate getWidth]]
      }
    }
  }
  set width [[[ord::get_db] findMaster $master] getWidth]
  set former_width [[[ord::get_db] findMaster $former] getWidth]
  set best $former
  set best_width $former_width
  foreach entry $sizes {
    lassign $entry name candidate_width
    if {$candidate_width < $width && $candidate_width > $best_width} {
      set best $name
      set best_width $candidate_width
    }
  }
  return $best
}
for {set attempt 0} {$attempt < 16} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_placement -max_displacement $reach} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  set names [regexp -all -line -inline {DPL-0035\]\s+(\S+)} $log]
  if {![llength $names]} {
    error "reroute: legalization failed without naming a cell: $message"
  }
  set failed_names [lsort -unique [lmap {line name} $names {set name}]]
  foreach name $failed_names {
    set inst [$block findInst $name]
    if {[dict exists $intended $inst] && ![dict exists $gap_placed $inst]
        && ((![dict exists $places $inst] && [regexp "^$::env(ECO_NAME)_(long|limit)_" $name])
            || ([dict exists $old_masters $name]
                && [[$inst getMaster] getWidth] > [[[ord::get_db] findMaster [dict get $old_masters $name]] getWidth]))} {
      if {[place_in_gap $inst]} continue
    }
    if {![dict exists $places $inst] && [regexp "^$::env(ECO_NAME)_(long|limit)_" $name]} {
      set master [[$inst getMaster] getName]
      if {[dict exists $smaller $master]} {
        replace_cell $name [dict get $smaller $master]
        note "Legalization: $name from $master to [dict get $smaller $master], no room nearby"
      } else {
        drop_buffer $inst
        note "Legalization: $name taken out, no room nearby"
        incr dropped
      }
      continue
    }
    if {![dict exists $old_masters $name]} {
      if {$reach eq "0"} {
        error "reroute: no room for $name, which was not resized"
      }
      set reach 0
      note "Legalization: no room for $name within 40 um, the legalizer's own reach follows"
      continue
    }
    if {[[$inst getMaster] getName] eq [dict get $old_masters $name]} {
      # Back at its former size, it still found no room, since the cells moving beside it took the space
      # (eco_b_long_5423020 in eco_b of 2e77c39). It goes back to its former place, where it fitted, and is locked there.
      lassign [dict get $places $inst] master x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      dict set status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
      note "Legalization: $name back to its former place, locked"
      continue
    }
    set step [next_smaller [[$inst getMaster] getName] [dict get $old_masters $name]]
    replace_cell $name $step
    if {$step eq [dict get $old_masters $name]} {
      note "Legalization: $name back to $step, no room nearby"
      incr reverted
    } else {
      note "Legalization: $name down to $step, no room nearby"
    }
  }
}
if {$failed} {
  error "reroute: the resized cells cannot be legalized: $message"
}
dict for {inst placement} $status {
  $inst setPlacementStatus $placement
}
dict for {inst flag} $gap_placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
dict for {name master} $base_sizes {
  set inst [$block findInst $name]
  if {[lrange [dict get $places $inst] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    error "reroute: the cell $name, resized in place, moved"
  }
  note "In place: $name from $master to [[$inst getMaster] getName]"
}

# REROUTE
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $places $inst]
      && [dict get $places $inst] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "Reroute: [dict size $touched] nets, $reverted cells back to their former size, $dropped buffers taken out"
global_route -end_incremental -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
global_connect

# DETAILED ROUTE
set detail_iterations 64
detailed_route -droute_end_iter $detail_iterations -output_drc $out/drc.rpt -verbose 1
write_stage $stage
close $report
