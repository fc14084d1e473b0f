source flow/common.tcl
set out [stage_dir size]
set report [open $out/size.txt w]
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# DATABASES
open_stage buffer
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

# EXTRACTION
source eco/sizing.tcl
extract_corners $out
source eco/limits.tcl
read_constraints func
free_test_pins

# SIZES OF THE NEW CELLS
# A new logic cell may take any drive strength of its own function. Flops, delay cells, diodes, ties and clock gates
# keep theirs.
set new_cells {}
set places [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $base_names [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  dict set places $inst [list $master {*}[$inst getLocation]]
  if {![regexp {^(sg13g2_[a-z0-9]+)_[0-9]+$} $master -> function]} continue
  if {[regexp {^sg13g2_(s?df|dly|antenna|tie|.*lgcp|fill|decap)} $master]} continue
  if {[llength [sizes_of $function]] > 1} {
    lappend new_cells $inst
  }
}
note "New cells: [dict size $places], of which [llength $new_cells] can be resized"
set choices [dict create]
foreach inst $new_cells {
  regexp {^(sg13g2_[a-z0-9]+)_[0-9]+$} [[$inst getMaster] getName] -> function
  dict set choices $inst [sizes_of $function]
}
set changes {}

# Setup and hold are timed with test_mode and scan_en free, as the flow repairs, so that the reset paths of mode shift,
# straight from the pins, and its scan paths count beside those of mode func.
# BASE CELLS ON FAILING PATHS
# A base logic cell on a path that fails setup may take a larger drive strength of its function where the larger cell
# fits in its place, up to the next cell or the row's end, so that it does not move. The new loads of the patch sit
# on base cells sized for the base's loads, and a read register's buffers then carried 1.2 to 1.3 ns of a failing
# path each. Flops, delay cells and diodes keep their size.
set fail_paths 400
take_rows $block
set base_cells {}
# Adds the base cells on the failing paths of the present sizes, since sizing the new cells moves the worst paths.
proc collect_base_cells {} {
  foreach path [find_timing_paths -path_delay max -group_path_count $::fail_paths -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$pin eq "NULL" || ![$pin isOutputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {![dict exists $::base_names [$inst getName]] || ![regexp {^(sg13g2_[a-z0-9]+)_[0-9]+$} $master -> function]
          || [regexp {^sg13g2_(s?df|dly|antenna|tie|.*lgcp|fill|decap)} $master]} continue
      if {[[$pin getNet] getSigType] ne "SIGNAL" || [dict exists $::choices $inst]} continue
      set room [room_in_place $inst]
      set fitting {}
      set width [[$inst getMaster] getWidth]
      foreach candidate [sizes_of $function] {
        set candidate_width [[$::db findMaster $candidate] getWidth]
        if {$candidate_width <= $room && ($candidate_width > $width || $candidate eq $master)} {
          lappend fitting $candidate
        }
      }
      if {[llength $fitting] > 1} {
        dict set ::choices $inst $fitting
        dict set ::places $inst [list $master {*}[$inst getLocation]]
        lappend ::base_cells $inst
      }
    }
  }
}
collect_base_cells
note "Base cells on failing paths that a larger size fits in place: [llength $base_cells]"

lassign [setup_slack] worst total
set hold [hold_slack]
note [format "Before sizing: setup worst %.3f ns, total %.1f ns, hold at the fast corner %.3f ns" $worst $total $hold]

# SIZING
# Each cell with a choice of sizes and negative slack at an output tries every size it has, worst first. A size is
# kept when it improves the total negative slack without a worse worst slack, and keeps hold at the fast corner at or
# above the margin.
set size_passes 6
set resized 0
for {set pass 1} {$pass <= $size_passes} {incr pass} {
  if {$pass > 1} {
    set known [llength $base_cells]
    collect_base_cells
    note "Sizing pass $pass: [expr {[llength $base_cells] - $known}] more base cells on failing paths"
  }
  set ranked {}
  foreach inst [dict keys $choices] {
    set slack [output_slack $inst]
    if {$slack < 0} {
      lappend ranked [list $inst $slack]
    }
  }
  set changed 0
  foreach entry [lsort -real -index 1 $ranked] {
    set inst [lindex $entry 0]
    set name [$inst getName]
    set kept [[$inst getMaster] getName]
    set best [list $worst $total]
    foreach master [dict get $choices $inst] {
      if {$master eq [[$inst getMaster] getName]} continue
      replace_cell $name $master
      lassign [setup_slack] trial_worst trial_total
      if {$trial_worst >= [lindex $best 0] - 0.0005 && $trial_total > [lindex $best 1] + 0.001
          && [hold_slack] >= min($hold, $hold_margin)} {
        set best [list $trial_worst $trial_total]
        set kept $master
      }
    }
    if {$kept ne [[$inst getMaster] getName]} {
      replace_cell $name $kept
    }
    if {[lsearch -exact $base_cells $inst] >= 0} {
      note [format "Base cell %s, output slack %.3f ns, of %s: %s" $name [lindex $entry 1] \
        [join [dict get $choices $inst] " "] $kept]
    }
    if {[lindex $best 1] > $total} {
      lassign $best worst total
      incr changed
    }
  }
  note [format "Sizing pass %d: %d of %d cells changed, setup worst %.3f ns, total %.1f ns" \
    $pass $changed [llength $ranked] $worst $total]
  if {!$changed && $pass > 1 && [llength $base_cells] == $known} break
}
set base_resized 0
foreach inst $new_cells {
  if {[[$inst getMaster] getName] ne [lindex [dict get $places $inst] 0]} {
    lappend changes [list size [$inst getName] [[$inst getMaster] getName]]
    incr resized
  }
}
foreach inst $base_cells {
  if {[[$inst getMaster] getName] ne [lindex [dict get $places $inst] 0]} {
    lappend changes [list base_size [$inst getName] [[$inst getMaster] getName]]
    note "Base cell [$inst getName]: [lindex [dict get $places $inst] 0] -> [[$inst getMaster] getName]"
    incr base_resized
  }
}
note "Resized: $resized new cells, $base_resized base cells in place"

# HOLD AFTER NEW FLOPS
# A scan or data pin whose hold misses at the fast corner, on a net that a new cell drives, gets a delay cell in
# front of it. The patch guards only the pins of the new flops themselves, so the scan input after a new flop can
# still miss by a few ps once the wires are extracted. This comes after the sizing, because each mode's constraints
# are read here, and the port delays that mode shift puts on the scan pins would stay in the sizing's timing, which
# leaves scan_en free.
set hold_margin 0.02
set hold_cell sg13g2_dlygate4sd3_1
set hold_cells 0
foreach mode {func shift} {
  read_constraints $mode
  foreach pass {1 2} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_margin] {
      set pin [get_property $path endpoint]
      set net [[sta::sta_to_db_pin $pin] getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [dict exists $base_names [[$driver getInst] getName]]} continue
      lappend pins $pin
    }
    if {![llength $pins]} break
    foreach pin $pins {
      set name $::env(ECO_NAME)_hold_$hold_cells
      insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -buffer_name $name -net_name ${name}_net
      lappend changes [list hold [get_full_name $pin] $name]
      note "Hold: $name in front of [get_full_name $pin] ($mode)"
      incr hold_cells
    }
  }
}
read_constraints func

# ELECTRICAL LIMITS
# Every net over a slew or capacitance limit on this extraction, with the sizes above, is mended at its driver. A
# logic cell takes the smallest larger size of its function that clears the net, where that size fits in its place
# (a new cell may move). Otherwise the net gets a buffer beside its driver, before the new loads alone where a base
# driver has base loads too and some new load is a logic cell of the patch, so that the base loads keep their wire,
# and before all its loads where the base loads' own wire is too long. The buffer stage holds the nets that the patch
# loads to a margin below their limits, and this pass takes what is left, such as a base net that the buffer stage's
# reroute lengthened. A clock net or a port's net is named and left to the base's repairs.
proc net_clear {net} {
  foreach corner {slow fast} {
    report_to $::out/net_limits.txt {
      report_check_types -max_slew -max_capacitance -violators -no_line_splits -scenes $corner \
        -net [get_full_name [get_nets [$net getName]]]
    }
    set channel [open $::out/net_limits.txt]
    set text [read $channel]
    close $channel
    file delete $::out/net_limits.txt
    if {[string match *VIOLATED* $text]} {
      return 0
    }
  }
  return 1
}
proc record_size {inst} {
  set name [$inst getName]
  set kept {}
  foreach change $::changes {
    if {[lindex $change 0] in {size base_size} && [lindex $change 1] eq $name} continue
    lappend kept $change
  }
  set ::changes $kept
  set kind [expr {[dict exists $::base_names $name] ? "base_size" : "size"}]
  lappend ::changes [list $kind $name [[$inst getMaster] getName]]
}
set strong_wire 0.15                         ;# pF of wire over which the buffer is a buf_8
set limit_buffers 0
set limit_sizes 0
dict for {net reason} [limit_nets $out 0] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    note "Limits: [$net getName] is left, a clock or port net: $reason"
    continue
  }
  set driver ""
  set loads {}
  set new_loads {}
  set new_logic 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
      set load_name [[$iterm getInst] getName]
      if {![dict exists $base_names $load_name]} {
        lappend new_loads $iterm
        if {![regexp "^$::env(ECO_NAME)_(long|limit)_" $load_name]} {
          set new_logic 1
        }
      }
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    error "size: the net [$net getName] over its limit has no driver or no load"
  }

  # a larger size of the driver
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set base_driver [dict exists $base_names [$inst getName]]
  if {[regexp {^(sg13g2_[a-z0-9]+)_[0-9]+$} $master -> function]
      && ![regexp {^sg13g2_(s?df|dly|antenna|tie|.*lgcp|fill|decap)} $master]} {
    set width [[$inst getMaster] getWidth]
    set room [expr {$base_driver ? [room_in_place $inst] : Inf}]
    set larger [lsort -integer -index 1 [lmap candidate [sizes_of $function] {
      set candidate_width [[$db findMaster $candidate] getWidth]
      if {$candidate_width <= $width || $candidate_width > $room} continue
      list $candidate $candidate_width
    }]]
    set cleared ""
    foreach entry $larger {
      replace_cell [$inst getName] [lindex $entry 0]
      if {[net_clear $net]} {
        set cleared [lindex $entry 0]
        break
      }
    }
    if {$cleared ne ""} {
      record_size $inst
      incr limit_sizes
      note "Limits: [$inst getName] from $master to $cleared for [$net getName]: $reason"
      continue
    }
    replace_cell [$inst getName] $master
  }

  set taken $loads
  if {$base_driver && $new_logic && [llength $new_loads] < [llength $loads]} {
    set taken $new_loads
  }
  set cell [expr {[wire_capacitance $net] > $strong_wire ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
  lassign [iterm_xy $driver] x y
  set name $::env(ECO_NAME)_limit_[incr limit_buffers]
  set pins [lmap iterm $taken {get_full_name [get_pins [iterm_name $iterm]]}]
  lappend changes [list buffer [get_full_name [get_nets [$net getName]]] $cell [format %.3f $x] [format %.3f $y] $name {*}$pins]
  note [format "Limits: %s (%s) before %d of %d loads of %s: %s" $name $cell [llength $taken] [llength $loads] \
    [$net getName] $reason]
}
note "Limits: $limit_sizes drivers resized, $limit_buffers buffers"

# CHECKS
report_to $out/worst_paths.txt {
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 3
}
foreach mode {func shift} {
  read_constraints $mode
  foreach {corner check} {slow max fast max fast min slow min} {
    set scene [sta::find_scene $corner]
    note [format "Estimate: %-5s %-4s %-5s worst %7.3f ns" $mode $corner [expr {$check eq "max" ? "setup" : "hold"}] \
      [expr {1e9 * [sta::worst_slack_scene $scene $check]}]]
  }
}
read_constraints func

# CHANGES
# Extraction rewrites the wires of every net in a form that the detailed router refuses (DRT-1010, non-orthogonal
# wire), so eco/reroute.tcl applies these changes to the routed database in a session of its own.
set channel [open $out/changes.txt w]
puts $channel [join $changes \n]
close $channel
close $report
