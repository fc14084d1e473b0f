source flow/common.tcl

# SETTINGS
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "finish"}]
set leaf_limit [expr {[info exists ::env(LEAF_LIMIT)] ? $::env(LEAF_LIMIT) : 6}]
set fanout_limit [expr {[info exists ::env(FANOUT_LIMIT)] ? $::env(FANOUT_LIMIT) : 8}]
set clock_ports {clk_core clk_reg}
set report_corners {slow fast}
set tree_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_* sg13g2_lgcp_*}

# Regions by instance name, first match wins. The pair adders in u_window run on the controller's gated clock and
# count as the controller.
set regions {
  lanes             u_window.g_lane*
  search_controller u_window.*
  committer         u_block_path.u_committer.*
  register_file     u_register_file.*
}
set held_regions {lanes search_controller committer register_file}
set database $build_dir/$stage/$design.odb

# ARRIVALS AT ONE CORNER
# Each corner is measured in a session of its own, with only its libraries loaded, so that the early and late
# arrivals of a pin are that corner's. Registers that drive a clock gate's enable sit on an early tap on purpose and
# are reported apart, against their gate.
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
  define_corners $corner
  read_liberty -corner $corner [cell_lib $corner]
  foreach master $macro_masters {
    read_liberty -corner $corner [macro_lib $master $corner]
  }
  read_db $database
  source $platform_dir/setRC.tcl
  # Routed stages take their own extraction for the corner, the finished one the repaired route's, earlier ones
  # the placement estimate.
  if {$stage in {route route_repair finish}} {
    set spef $build_dir/[expr {$stage eq "finish" ? "route_repair" : $stage}]/${design}_$corner.spef
    if {![file exists $spef]} {
      error "clock_report: no parasitics $spef"
    }
    read_spef -corner $corner $spef
  } else {
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1

  proc mean_arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }

  foreach mode {func shift} {
    read_constraints $mode
    set gates {}
    set enables {}
    set enable_names {}
    foreach gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"] {
      set enable_net [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]]
      set enable [get_pins -of_objects $enable_net -filter "direction == output"]
      while {[string match sg13g2_buf_* [get_property [$enable instance] ref_name]]} {
        set enable [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [$enable instance] \
          -filter "lib_pin_name == A"]] -filter "direction == output"]
      }
      lappend gates $gate
      lappend enables [$enable instance]
      lappend enable_names [get_full_name [$enable instance]]
    }
    foreach clock $clock_ports {
      set arrivals {}
      foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[get_full_name [$pin instance]] in $enable_names} continue
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        lappend arrivals [list [mean_arrival $pin] [get_full_name $pin]]
      }
      if {![llength $arrivals]} {
        error "clock_report: no registers on $clock in $mode"
      }
      set arrivals [lsort -real -index 0 $arrivals]
      set values [lmap arrival $arrivals {lindex $arrival 0}]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "ARRIVAL %-9s %-6s %-5s %6d %8.3f %8.3f %8.3f %7.3f" $clock $mode $corner [llength $values] \
        [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
      puts "EXTREME $clock $mode $corner [list [lindex $arrivals 0 1] [lindex $arrivals end 1]]"
    }
    foreach gate $gates enable $enables {
      set gate_clock [mean_arrival [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]]
      set enable_clock [mean_arrival [get_pins -of_objects $enable -filter "lib_pin_name == CLK"]]
      puts [format "ENABLE %-6s %-5s %8.3f %8.3f %s" $mode $corner $gate_clock $enable_clock [get_full_name $gate]]
    }
  }
  exit
}

if {![file exists $build_dir/$stage/$design.odb]} {
  error "clock_report: no database $build_dir/$stage/$design.odb"
}
open_stage $stage
set block [ord::get_db_block]

proc region_of {name} {
  foreach {region pattern} $::regions {
    if {[string match $pattern $name]} { return $region }
  }
  return other
}

proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern $::tree_cells {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# TREE STRUCTURE
# Every net from a clock port through buffers, inverters and clock gates. A leaf is a net that drives a register or
# an SRAM. Every load pin counts toward its net's fanout, the tree builder's dummy loads too.
set failures {}
set leaves {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend failures "clock port $port is missing or unconnected"
    continue
  }
  set queue [list [$bterm getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set loads 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set output [output_iterm $inst]
      if {[is_tree_cell $inst] && $output ne "" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      } elseif {![is_tree_cell $inst]} {
        lappend sinks [$inst getName]
      }
    }
    if {$loads > $fanout_limit} {
      lappend failures "clock net [$net getName] ($port) drives $loads pins, more than $fanout_limit"
    }
    if {[llength $sinks]} {
      set counts {}
      foreach sink $sinks { dict incr counts [region_of $sink] }
      set region [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
      foreach held $held_regions {
        if {[dict exists $counts $held]} { set region $held; break }
      }
      dict lappend leaves $region $loads
      if {$region in $held_regions && $loads > $leaf_limit} {
        lappend failures "leaf [$net getName] in the $region drives $loads pins, more than $leaf_limit"
      }
    }
  }
  puts "Clock $port: [dict size $seen] nets in the tree"
}

puts "\nLeaf fanout by region (limit $leaf_limit in [join $held_regions {, }], $fanout_limit on every clock net)"
puts [format "%-18s %7s %9s %9s %9s" region leaves "min pins" "mean pins" "max pins"]
foreach region [concat $held_regions other] {
  if {![dict exists $leaves $region]} {
    puts [format "%-18s %7d %9s %9s %9s" $region 0 - - -]
    continue
  }
  set counts [dict get $leaves $region]
  puts [format "%-18s %7d %9d %9.2f %9d" $region [llength $counts] [tcl::mathfunc::min {*}$counts] \
    [expr {double([tcl::mathop::+ {*}$counts]) / [llength $counts]}] [tcl::mathfunc::max {*}$counts]]
}

# INSERTION DELAY AND SKEW
set arrivals {}
set enable_lines {}
set extremes {}
foreach corner $report_corners {
  set ::env(CLOCK_CORNER) $corner
  if {[catch {exec openroad -no_init -no_splash -threads $threads -exit [info script] 2>@1} text]} {
    error "clock_report: the $corner session failed:\n$text"
  }
  foreach line [split $text \n] {
    if {[string match "ARRIVAL *" $line]} { lappend arrivals [lrange $line 1 end] }
    if {[string match "ENABLE *" $line]} { lappend enable_lines [lrange $line 1 end] }
    if {[string match "EXTREME *" $line]} { lappend extremes [lrange $line 1 end] }
  }
}
unset ::env(CLOCK_CORNER)
if {[llength $arrivals] != 2 * [llength $clock_ports] * [llength $report_corners]} {
  error "clock_report: the corner sessions reported [llength $arrivals] clock arrivals"
}

puts "\nInsertion delay and skew at the registers (ns, mean of early and late arrival)"
puts "SRAMs and the registers that drive clock gate enables are left out here."
puts [format "%-9s %-6s %-5s %9s %9s %9s %9s %7s" clock mode corner registers earliest insertion latest skew]
foreach line [lsort -index 1 $arrivals] {
  puts [format "%-9s %-6s %-5s %9d %9.3f %9.3f %9.3f %7.3f" {*}$line]
}

puts "\nEarliest and latest register by clock, mode and corner"
foreach line $extremes {
  lassign $line clock mode corner earliest latest
  puts [format "%-9s %-6s %-5s %s, %s" $clock $mode $corner $earliest $latest]
}

puts "\nClock gates against their enable registers (ns)"
puts [format "%-6s %-5s %9s %9s %9s  %s" mode corner gate enable "enable-gate" gate]
foreach line $enable_lines {
  lassign $line mode corner gate_clock enable_clock name
  puts [format "%-6s %-5s %9.3f %9.3f %9.3f  %s" $mode $corner $gate_clock $enable_clock \
    [expr {$enable_clock - $gate_clock}] $name]
}

if {[llength $failures]} {
  puts "\nClock tree check FAILED:"
  foreach failure $failures { puts "  $failure" }
  error "clock_report: [llength $failures] clock nets over their limits"
}
puts "\nClock tree check passed"
