# FREE ROOM IN THE ROWS
# Shared by eco/reroute.tcl, which places a new cell that the legalizer finds no room for within its reach, and
# eco/close.tcl, which gives a new cell on a failing path a larger size away from its place. Near the patch the base's
# placer left the rows full but for gaps of one to seven sites, so that a new buf_8 (6.24 um) found no room within
# 40 um of its driver, and the legalizer's failures stepped whole stages of buffers down to buf_2 (eco_a of run
# eco_a_80f1ef5). Here a cell keeps its size and takes the nearest gap that fits it.

# Takes the rows and the room that placed cells hold, leaving out the cells of the dict skip. Each row is a list of
# {x_min x_max site_pitch orient}; the held room of a row is a list of {x_min x_max}, both in database units and keyed by
# the row's lower edge.
proc take_room {block skip} {
  set ::room_dbu [$block getDefUnits]
  set ::room_rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set pitch [$row getSpacing]
    if {$pitch <= 0} {
      set pitch [[$row getSite] getWidth]
    }
    dict lappend ::room_rows [$box yMin] [list [$box xMin] [$box xMax] $pitch [$row getOrient]]
  }
  set ::room_row_ys [lsort -integer [dict keys $::room_rows]]
  set ::room_held [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $skip $inst] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    hold_room [$inst getBBox]
  }
}

# Marks the room of a cell of the given master at x y (database units) as held, as for a placed cell
proc hold_place {master x y} {
  set master [[ord::get_db] findMaster $master]
  dict lappend ::room_held $y [list $x [expr {$x + [$master getWidth]}]]
}

# Marks a box as held in every row that it overlaps
proc hold_room {box} {
  if {[$box getDY] == round($::row_height * $::room_dbu) && [dict exists $::room_rows [$box yMin]]} {
    dict lappend ::room_held [$box yMin] [list [$box xMin] [$box xMax]]
    return
  }
  foreach y $::room_row_ys {
    if {$y >= [$box yMax]} break
    if {$y + round($::row_height * $::room_dbu) <= [$box yMin]} continue
    dict lappend ::room_held $y [list [$box xMin] [$box xMax]]
  }
}

# The nearest place, by the distance along and across the rows from the point x y (the cell's lower left corner, in
# database units), where a cell of the given width fits on the site grid without overlapping held room, within
# reach_x and reach_y (um). Returns {x y orient distance_um}, or an empty list. Ties go to the lower row, then the left.
proc nearest_gap {width x y reach_x reach_y} {
  set reach_x [expr {round($reach_x * $::room_dbu)}]
  set reach_y [expr {round($reach_y * $::room_dbu)}]
  set best {}
  foreach row_y $::room_row_ys {
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $reach_y} continue
    set held {}
    if {[dict exists $::room_held $row_y]} {
      set held [lsort -integer -index 0 [dict get $::room_held $row_y]]
    }
    foreach segment [dict get $::room_rows $row_y] {
      lassign $segment x0 x1 pitch orient
      # free stretches of the segment within reach
      set low [expr {max($x0, $x - $reach_x)}]
      set high [expr {min($x1, $x + $reach_x + $width)}]
      set start $low
      set stretches {}
      foreach interval $held {
        lassign $interval a b
        if {$b <= $start} continue
        if {$a >= $high} break
        if {$a > $start} {
          lappend stretches [list $start $a]
        }
        set start [expr {max($start, $b)}]
      }
      if {$start < $high} {
        lappend stretches [list $start $high]
      }
      foreach stretch $stretches {
        lassign $stretch a b
        # site-aligned positions from a to b - width, the one nearest x
        set first [expr {$x0 + (($a - $x0 + $pitch - 1) / $pitch) * $pitch}]
        set last [expr {$x0 + (($b - $width - $x0) / $pitch) * $pitch}]
        if {$last < $first} continue
        set wanted [expr {$x0 + round(double($x - $x0) / $pitch) * $pitch}]
        set at [expr {min(max($wanted, $first), $last)}]
        set distance [expr {abs($at - $x) + $dy}]
        if {$best eq "" || $distance < [lindex $best 3]} {
          set best [list $at $row_y $orient $distance]
        }
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  lset best 3 [expr {[lindex $best 3] / double($::room_dbu)}]
  return $best
}

# Puts a cell at a place that nearest_gap gave and holds its room
proc take_gap {inst place} {
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  hold_room [$inst getBBox]
}
