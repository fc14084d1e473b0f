# SIZING PROCEDURES
# Shared by eco/size.tcl, which sizes on the buffered database before its changes are routed, and eco/close.tcl, which
# sizes in place on the routed database. The session has read the libraries, a database and the constraints.

# Extracts the database's parasitics into <folder>/<design>.spef and reads them back at each corner, with the
# capacitance scaled by the spread of the kit's extraction corners about nominal, as for the base after routing.
proc extract_corners {folder} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
  write_spef $folder/$::design.spef
  set channel [open $folder/$::design.spef]
  set nominal [read $channel]
  close $channel
  dict for {corner scale} $::capacitance_scale {
    if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
      error "sizing: no capacitance unit in $folder/$::design.spef"
    }
    set channel [open $folder/${::design}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $folder/${::design}_$corner.spef
  }
}

# Setup is timed at the slow corner and hold at the fast one, in ns.
proc setup_slack {} {
  set scene [sta::find_scene slow]
  list [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]
}
proc hold_slack {} {
  expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}
}
proc output_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# The rows' extents and the placed cells of each row, for room_in_place. Taken again after cells have moved.
proc take_rows {block} {
  set ::dbu [$block getDefUnits]
  set ::row_ends [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::row_ends [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set ::row_cells [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend ::row_cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Room in database units from a cell's left edge to the next cell or the row's end
proc room_in_place {inst} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y [$box yMin]
  if {[$box getDY] != round($::row_height * $::dbu) || ![dict exists $::row_ends $y]} {
    return [$box getDX]
  }
  set end -1
  foreach segment [dict get $::row_ends $y] {
    lassign $segment a b
    if {$x0 >= $a && $x0 < $b} { set end $b }
  }
  if {$end < 0} {
    return [$box getDX]
  }
  foreach cell [dict get $::row_cells $y] {
    lassign $cell a b
    if {$a > $x0 && $a < $end} { set end $a }
  }
  return [expr {$end - $x0}]
}

# Drive strengths of a function, from the library less the synthesis don't-use list
proc sizes_of {function} {
  if {![info exists ::sizes]} {
    set ::sizes [dict create]
  }
  if {![dict exists $::sizes $function]} {
    set choices {}
    foreach lib [[ord::get_db] getLibs] {
      foreach candidate [$lib getMasters] {
        set name [$candidate getName]
        if {[regexp "^${function}_\[0-9\]+\$" $name] && [lsearch -exact $::synth_dont_use $name] < 0} {
          lappend choices $name
        }
      }
    }
    dict set ::sizes $function [lsort -dictionary $choices]
  }
  return [dict get $::sizes $function]
}
