source flow/settings.tcl

set limit [expr {[info exists ::env(COUNT_LIMIT)] ? $::env(COUNT_LIMIT) : 300}]
set report $::env(COUNT_REPORT)

# CELLS BY NAME
# Fill and decap cells are left out. The kit has no tap cells.
proc cells_of {path} {
  if {![file exists $path]} {
    puts "count_cells: missing database $path"
    exit 2
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set cells [dict create]
  foreach inst [[[$database getChip] getBlock] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(fill|decap)_} $master]} continue
    dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

set base [cells_of $::env(COUNT_BASE)]
set revision [cells_of $::env(COUNT_REVISION)]

# COMPARISON
set added {}
set removed {}
set moved {}
set resized {}
dict for {name cell} $revision {
  if {![dict exists $base $name]} {
    lappend added [list $name [lindex $cell 0]]
    continue
  }
  lassign [dict get $base $name] old_master old_x old_y old_orient
  lassign $cell master x y orient
  if {$master ne $old_master} {
    lappend resized [list $name "$old_master -> $master"]
  }
  if {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
    lappend moved [list $name [format "(%.2f, %.2f) %s -> (%.2f, %.2f) %s" \
      [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] $old_orient [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient]]
  }
}
dict for {name cell} $base {
  if {![dict exists $revision $name]} {
    lappend removed [list $name [lindex $cell 0]]
  }
}

# REPORT
set channel [open $report w]
foreach {title entries} [list added $added removed $removed moved $moved resized $resized] {
  puts $channel "[string toupper $title] [llength $entries]"
  foreach entry [lsort -index 0 $entries] {
    puts $channel "  [lindex $entry 0]  [lindex $entry 1]"
  }
}
close $channel

set counted [expr {[llength $added] + [llength $moved]}]
puts [format "Cells: %d added, %d removed, %d moved, %d resized (base %d, revision %d), see %s" [llength $added] \
  [llength $removed] [llength $moved] [llength $resized] [dict size $base] [dict size $revision] $report]
if {$counted > $limit} {
  puts "count_cells: $counted cells added or moved, over the limit of $limit"
  exit 1
}
puts "count_cells: $counted cells added or moved, within the limit of $limit"
