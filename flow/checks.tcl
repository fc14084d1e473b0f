# MACROS
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [expr {round($::site_width * 1000)}]
  set row [expr {round($::row_height * 1000)}]
  set halo [expr {round($::macro_halo * 1000)}]
  set problems {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
      lappend problems "$name at ([$box xMin], [$box yMin]) is off the placement grid"
    }
    foreach other [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end] {
      set near [$other getBBox]
      if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
    foreach placement_row [$block getRows] {
      set row_box [$placement_row getBBox]
      if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
          [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
        lappend problems "row [$placement_row getName] reaches into the halo of $name"
        break
      }
    }
  }
  if {[llength $problems]} {
    error "illegal macro placement:\n  [join $problems "\n  "]"
  }
  puts "Macros: [llength $macros] fixed, in the core, on the grid, without overlap, rows clear of halos"
}

# SUPPLIES
proc check_supplies {} {
  set block [ord::get_db_block]
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend problems "supply net $name is missing"
      continue
    }
    if {![llength [$net getBTerms]]} {
      lappend problems "supply net $name has no block pin"
    }
    if {[catch {check_power_grid -net $name -floorplanning} message]} {
      lappend problems "grid of $name is not connected: $message"
    }
  }
  if {[llength $problems]} {
    error "unconnected supply:\n  [join [lrange $problems 0 49] "\n  "]"
  }
  puts "Supplies: every supply pin on VDD or VSS, both grids connected"
}

# CONSTRAINTS
# Each mode is read in a session of its own on the stage's database, since constraints read in one session add up
# and one mode's could hide another's gaps. A name that matches nothing stops read_constraints, and check_setup finds
# unconstrained endpoints, inputs and outputs without a delay, unclocked registers and loops.
proc check_constraints {stage} {
  set problems {}
  foreach mode {func shift} {
    set ::env(CHECK_STAGE) $stage
    set ::env(CHECK_MODE) $mode
    if {[catch {exec openroad -no_init -no_splash -exit flow/check_constraints.tcl 2>@1} log]} {
      set lines [lsearch -all -inline -not -regexp [split $log \n] {INFO (ODB|ORD)-|^child process}]
      lappend problems "in mode $mode:\n  [join $lines "\n  "]"
    }
  }
  if {[llength $problems]} {
    error "constraints are incomplete:\n[join $problems \n]"
  }
  puts "Constraints: func and shift read cleanly, no unconstrained endpoint"
}
