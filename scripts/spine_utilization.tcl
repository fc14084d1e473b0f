source flow/common.tcl

# LOCAL UTILIZATION IN THE SPINE
# The spine is the stretch of core between the west and the east SRAM column. It is cut into square bins of
# bin_size um, and each bin's utilization is the area of the standard cells in it, fill cells left out, over the
# area of the rows in it. The report gives the spine's utilization over all its rows, the largest bin and the share
# of bins at 90% or more, beside the core's utilization. Bins with less than a quarter of their area in rows are left
# out. The stage is SPINE_STAGE (default finish).

set stage [expr {[info exists ::env(SPINE_STAGE)] ? $::env(SPINE_STAGE) : "finish"}]
set bin_size [expr {[info exists ::env(SPINE_BIN)] ? $::env(SPINE_BIN) : 40.0}]
if {![string is double -strict $bin_size] || $bin_size <= 0} {
  error "spine_utilization: SPINE_BIN '$bin_size' is not a positive number"
}
set database $build_dir/$stage/$design.odb
if {![file exists $database]} {
  error "spine_utilization: no database $database"
}
read_libraries
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

# The spine: from the east edge of the west column to the west edge of the east column
set west [$core xMin]
set east [$core xMax]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set box [$inst getBBox]
  if {[$box xMax] <= $middle} {
    set west [expr {max($west, [$box xMax])}]
  } elseif {[$box xMin] >= $middle} {
    set east [expr {min($east, [$box xMin])}]
  } else {
    error "spine_utilization: SRAM [$inst getName] straddles the core's center line"
  }
}
if {$macros == 0 || $west >= $east} {
  error "spine_utilization: no spine between SRAM columns on $database"
}

# Row area and cell area per bin, both in square database units
set step [expr {round($bin_size * $dbu)}]
proc add_area {name x0 y0 x1 y1} {
  upvar $name bins
  set step $::step
  for {set bx [expr {($x0 - $::west) / $step}]} {$::west + $bx * $step < $x1} {incr bx} {
    set lx [expr {max($x0, $::west + $bx * $step)}]
    set hx [expr {min($x1, $::west + ($bx + 1) * $step)}]
    for {set by [expr {($y0 - [$::core yMin]) / $step}]} {[$::core yMin] + $by * $step < $y1} {incr by} {
      set ly [expr {max($y0, [$::core yMin] + $by * $step)}]
      set hy [expr {min($y1, [$::core yMin] + ($by + 1) * $step)}]
      if {$hx > $lx && $hy > $ly} {
        dict incr bins "$bx $by" [expr {wide($hx - $lx) * ($hy - $ly)}]
      }
    }
  }
}
set rows {}
set row_total 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {max([$box xMin], $west)}]
  set x1 [expr {min([$box xMax], $east)}]
  if {$x1 <= $x0} continue
  add_area rows $x0 [$box yMin] $x1 [$box yMax]
  incr row_total [expr {wide($x1 - $x0) * ([$box yMax] - [$box yMin])}]
}
set cells {}
set cell_total 0
set core_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $fill_cells} continue
  set box [$inst getBBox]
  incr core_cells [expr {wide([$box getDX]) * [$box getDY]}]
  set x0 [expr {max([$box xMin], $west)}]
  set x1 [expr {min([$box xMax], $east)}]
  if {$x1 <= $x0} continue
  add_area cells $x0 [$box yMin] $x1 [$box yMax]
  incr cell_total [expr {wide($x1 - $x0) * ([$box yMax] - [$box yMin])}]
}
if {$row_total == 0} {
  error "spine_utilization: no rows in the spine"
}
set core_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr core_rows [expr {wide([$box dx]) * [$box dy]}]
}

set full [expr {double($step) * $step}]
set values {}
set worst {0 {}}
dict for {key area} $rows {
  if {$area < $full / 4} continue
  set used [expr {[dict exists $cells $key] ? [dict get $cells $key] : 0}]
  set value [expr {double($used) / $area}]
  lappend values $value
  if {$value > [lindex $worst 0]} {
    set worst [list $value $key]
  }
}
if {[llength $values] == 0} {
  error "spine_utilization: no bin in the spine"
}
set over 0
foreach value $values {
  if {$value >= 0.9} { incr over }
}
set sorted [lsort -real $values]
set median [lindex $sorted [expr {[llength $sorted] / 2}]]
lassign [lindex $worst 1] bx by
puts [format "Spine: x %.2f to %.2f um, %.2f um wide, stage %s" [expr {$west / double($dbu)}] \
  [expr {$east / double($dbu)}] [expr {($east - $west) / double($dbu)}] $stage]
puts [format "Core utilization: %.1f%% (standard cells without fill over row area)" \
  [expr {100.0 * $core_cells / $core_rows}]]
puts [format "Spine utilization: %.1f%% over its rows" [expr {100.0 * $cell_total / $row_total}]]
puts [format "Spine bins of %.0f um: %d, median %.1f%%, largest %.1f%% at x %.0f um, y %.0f um, %d at 90%% or more" \
  $bin_size [llength $values] [expr {100.0 * $median}] [expr {100.0 * [lindex $worst 0]}] \
  [expr {($west + $bx * $step) / double($dbu)}] [expr {([$core yMin] + $by * $step) / double($dbu)}] $over]
