source flow/common.tcl
set out [stage_dir size]
set report [open $out/size.txt a]
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# ROUTING SETUP
open_stage route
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
    base_size {
      dict set base_sizes $name [[[$block findInst $name] getMaster] getName]
      replace_cell $name $value
    }
    hold {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin $name]] -buffer_name $value \
        -net_name ${value}_net
    }
  }
}

# LEGALIZATION
# Only resized new cells and new delay cells move, with every other cell locked; a base cell is resized only where
# the larger cell fits in place, and stays locked. A resized cell that finds no room nearby goes
# back to its former size, because the other new cells would otherwise move far to make room for it.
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
set_placement_padding -global -left 0 -right 0
set reverted 0
for {set attempt 0} {$attempt < 4} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_placement} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  set names [regexp -all -line -inline {DPL-0035\]\s+(\S+)} $log]
  if {![llength $names]} {
    error "reroute: legalization failed without naming a cell: $message"
  }
  foreach {line name} $names {
    if {![dict exists $old_masters $name]} {
      error "reroute: no room for $name, which was not resized"
    }
    replace_cell $name [dict get $old_masters $name]
    note "Legalization: $name back to [dict get $old_masters $name], no room nearby"
    incr reverted
  }
}
if {$failed} {
  error "reroute: the resized cells cannot be legalized: $message"
}
dict for {inst placement} $status {
  $inst setPlacementStatus $placement
}
check_placement -verbose
dict for {name master} $base_sizes {
  set inst [$block findInst $name]
  if {[lrange [dict get $places $inst] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    error "reroute: the base cell $name moved"
  }
  note "Base cell $name: $master -> [[$inst getMaster] getName] in place"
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
note "Reroute: [dict size $touched] nets, $reverted cells back to their former size"
global_route -end_incremental -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
global_connect

# DETAILED ROUTE
set detail_iterations 64
detailed_route -droute_end_iter $detail_iterations -output_drc $out/drc.rpt -verbose 1
write_stage size
close $report
