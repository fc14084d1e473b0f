# RESET DISTRIBUTION
# Each reset net that reaches more than reset_tree_min_sinks register reset pins gets a balanced buffer tree, built
# from the placement by recursive bisection: every buffer drives at most reset_tree_fanout pins that lie close
# together, and the levels above join the buffers below in the same way. Left to repair_design, the core reset became
# chains of small buffers up to 8 ns long, which missed the 7.5 ns bound on the reset pins in shift mode.
set reset_tree_fanout 8
set reset_tree_min_sinks 200
set reset_tree_leaf sg13g2_buf_4
set reset_tree_branch sg13g2_buf_8

proc split_sinks {sinks groups} {
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set first_groups [expr {$groups / 2}]
  set count [expr {round(double([llength $sinks]) * $first_groups / $groups)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$count - 1}]] $first_groups] \
    [split_sinks [lrange $sorted $count end] [expr {$groups - $first_groups}]]]
}

# Timing-driven global placement already buffers the resets for fanout. Each reset register is traced up through
# those buffers to the net of the first other driver (the bypass mux), and the buffers are listed for removal.
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

proc reset_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    set term [$inst findITerm RESET_B]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    set buffers {}
    set driver [driver_of $net]
    while {$driver ne "NULL" && [is_buffer $driver]} {
      set input [[$driver findITerm A] getNet]
      if {[llength [$input getBTerms]]} break
      lappend buffers [$driver getName]
      set net $input
      set driver [driver_of $net]
    }
    set name [$net getName]
    dict lappend roots $name {*}$buffers
    dict incr counts $name
  }
  set result {}
  dict for {name count} $counts {
    if {$count > $::reset_tree_min_sinks} {
      dict set result $name [lsort -unique [dict get $roots $name]]
      puts "Reset root $name: $count reset pins, [llength [dict get $result $name]] buffers on the way"
    }
  }
  return $result
}

# Nets of the two lowest levels stay between the same SRAM rows, since one that crosses a row has to run round it
# through the spine. A point's band is its column of SRAMs and the number of them below it.
proc sink_band {x y} {
  foreach column $::reset_tree_columns {
    lassign $column x_min x_max bottoms
    if {$x < $x_min || $x > $x_max} continue
    set below 0
    foreach bottom $bottoms {
      if {$y > $bottom} { incr below }
    }
    return "$x_min/$below"
  }
  return spine
}

proc macro_columns {} {
  set columns {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend columns "[$box xMin] [$box xMax]" [$box yMin]
  }
  set result {}
  dict for {span bottoms} $columns {
    lappend result [list {*}$span $bottoms]
  }
  return $result
}

proc group_sinks {sinks keyed} {
  if {!$keyed} {
    return [split_sinks $sinks [expr {([llength $sinks] + $::reset_tree_fanout - 1) / $::reset_tree_fanout}]]
  }
  set bands {}
  foreach sink $sinks {
    dict lappend bands [sink_band [lindex $sink 1] [lindex $sink 2]] $sink
  }
  set groups {}
  dict for {band members} $bands {
    lappend groups {*}[group_sinks $members 0]
  }
  return $groups
}

proc build_reset_tree {net} {
  set ::reset_tree_columns [macro_columns]
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sinks {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set box [$inst getBBox]
    lappend sinks [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set total [llength $sinks]
  set level 0
  set buffers 0
  while {[llength $sinks] > $::reset_tree_fanout} {
    set master [$db findMaster [expr {$level == 0 ? $::reset_tree_leaf : $::reset_tree_branch}]]
    set next {}
    set index 0
    foreach group [group_sinks $sinks [expr {$level < 2}]] {
      set name "reset_tree_[$net getId]_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink term x y
        $term disconnect
        $term connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $branch
      set input [$buffer findITerm A]
      $input connect $net
      lappend next [list $input $x $y]
      incr index
      incr buffers
    }
    set sinks $next
    incr level
  }
  puts "Reset tree on [$net getName]: $total loads, $buffers buffers in $level levels"
}

proc build_reset_trees {} {
  set block [ord::get_db_block]
  dict for {name buffers} [reset_roots] {
    # remove_buffers strips every buffer of the design when its list is empty or matches nothing
    if {[llength $buffers]} {
      remove_buffers {*}$buffers
    }
  }
  dict for {name buffers} [reset_roots] {
    if {[llength $buffers]} {
      error "reset tree: buffers remain under $name after removal"
    }
    build_reset_tree [$block findNet $name]
  }
}
