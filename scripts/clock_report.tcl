source flow/common.tcl

# SETTINGS
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "finish"}]
set leaf_limit [expr {[info exists ::env(LEAF_LIMIT)] ? $::env(LEAF_LIMIT) : 6}]
set fanout_limit [expr {[info exists ::env(FANOUT_LIMIT)] ? $::env(FANOUT_LIMIT) : 8}]
set clock_ports {clk_core clk_reg}
set report_corners {slow fast}
set tree_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_* sg13g2_lgcp_*}
set path_count 20
set spread_override [expr {[info exists ::env(SPREAD_TARGET)] ? $::env(SPREAD_TARGET) : ""}]
if {$spread_override ne "" && ![string is double -strict $spread_override]} {
  error "clock_report: SPREAD_TARGET '$spread_override' is not a number"
}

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
  # The flow scales each corner's wire capacitance, and this session holds one corner only.
  set capacitance_scale [dict filter $capacitance_scale key $corner]
  read_rc_settings [wire_rc_values $stage]
  # Routed stages take their own extraction for the corner, the finished one that of the split nets, earlier ones
  # the placement estimate.
  # CLOCK_SPEF_DIR names another folder of extractions, such as the views of a revision whose repair wrote none.
  if {[info exists ::env(CLOCK_SPEF_DIR)]} {
    set spef $::env(CLOCK_SPEF_DIR)/${design}_$corner.spef
    if {![file exists $spef]} {
      error "clock_report: no parasitics $spef"
    }
    read_spef -corner $corner $spef
  } elseif {$stage in {route route_repair route_eco route_eco_2 route_split finish}} {
    set spef $build_dir/[expr {$stage eq "finish" ? "route_split" : $stage}]/${design}_$corner.spef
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

  # Linear between the two nearest ranks of a sorted list
  proc percentile {values share} {
    set position [expr {$share * ([llength $values] - 1)}]
    set below [expr {int(floor($position))}]
    set above [expr {min($below + 1, [llength $values] - 1)}]
    set fraction [expr {$position - $below}]
    return [expr {[lindex $values $below] + $fraction * ([lindex $values $above] - [lindex $values $below])}]
  }

  # The tree is the same in both modes, since test_mode only holds the gates open, so it is measured in func.
  read_constraints func

  # CLOCK GATES AND THEIR ENABLE REGISTERS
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
  foreach gate $gates enable $enables {
    set gate_clock [mean_arrival [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]]
    set enable_clock [mean_arrival [get_pins -of_objects $enable -filter "lib_pin_name == CLK"]]
    puts [format "ENABLE %-5s %8.3f %8.3f %s" $corner $gate_clock $enable_clock [get_full_name $gate]]
  }

  # ARRIVALS AT THE REGISTERS
  set clock_pins {}
  set counted {}
  foreach clock $clock_ports {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      dict set clock_pins [get_full_name [$pin instance]] $pin
      if {[get_full_name [$pin instance]] in $enable_names} continue
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
      dict set counted [get_full_name [$pin instance]] 1
      lappend arrivals [list [mean_arrival $pin] [get_full_name $pin]]
    }
    if {[llength $arrivals] < 100} {
      error "clock_report: [llength $arrivals] registers on $clock at $corner, too few for percentiles"
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set values [lmap arrival $arrivals {lindex $arrival 0}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set period [get_property [get_clocks $clock] period]
    puts [format "ARRIVAL %s %s %d %.4f %.4f %.4f %.4f %.4f %.4f" $clock $corner [llength $values] \
      [lindex $values 0] [percentile $values 0.01] $mean [percentile $values 0.99] [lindex $values end] $period]
    puts "EXTREME $clock $corner [list [lindex $arrivals 0 1] [lindex $arrivals end 1]]"
  }

  # TOOL SKEW
  # report_clock_skew -clocks stops on an undefined variable in this OpenROAD, so every clock is reported at once and
  # the figures are taken by name.
  sta::redirect_string_begin
  report_clock_skew -setup -digits 4
  set text [sta::redirect_string_end]
  set tool_skews {}
  foreach line [split $text \n] {
    regexp {^Clock (\S+)} $line -> clock
    if {[regexp {^\s*(-?[0-9.]+) setup skew} $line -> skew]} {
      dict set tool_skews $clock $skew
    }
  }
  foreach clock $clock_ports {
    if {![dict exists $tool_skews $clock]} {
      error "clock_report: report_clock_skew gave no setup skew for $clock at $corner:\n$text"
    }
    puts "TOOL_SKEW $clock $corner [dict get $tool_skews $clock]"
  }

  # WORST SETUP PATHS
  # Path ends are read before any pin arrival, because a new arrival query frees them.
  if {$corner eq "slow"} {
    set paths {}
    foreach end [find_timing_paths -path_delay max -group_path_count 500 -sort_by_slack] {
      if {[$end check_role] ne "setup" || [$end target_clk] eq "NULL"} continue
      lappend paths [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]] [get_name [$end target_clk]] [expr {1e9 * [$end clk_skew]}]]
    }
    set count 0
    foreach path $paths {
      lassign $path slack start end clock tool_skew
      set launch_instance [string range $start 0 [expr {[string last / $start] - 1}]]
      set capture_instance [string range $end 0 [expr {[string last / $end] - 1}]]
      if {![dict exists $clock_pins $launch_instance] || ![dict exists $clock_pins $capture_instance]} continue
      set launch [mean_arrival [dict get $clock_pins $launch_instance]]
      set capture [mean_arrival [dict get $clock_pins $capture_instance]]
      set kind [expr {[dict exists $counted $launch_instance] && [dict exists $counted $capture_instance] ? \
        "register" : "early"}]
      puts [format "PATH %.4f %.4f %.4f %.4f %s %s %s %s" $slack $launch $capture $tool_skew $clock $kind $start $end]
      if {[incr count] == $path_count} break
    }
    if {$count < $path_count} {
      error "clock_report: only $count setup paths between clocked cells in func at $corner, $path_count wanted"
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
set extremes {}
set enable_lines {}
set tool_skews {}
set paths {}
foreach corner $report_corners {
  set ::env(CLOCK_CORNER) $corner
  if {[catch {exec openroad -no_init -no_splash -threads $threads -exit [info script] 2>@1} text]} {
    error "clock_report: the $corner session failed:\n$text"
  }
  foreach line [split $text \n] {
    switch -glob -- $line {
      "ARRIVAL *" { lappend arrivals [lrange $line 1 end] }
      "EXTREME *" { lappend extremes [lrange $line 1 end] }
      "ENABLE *" { lappend enable_lines [lrange $line 1 end] }
      "TOOL_SKEW *" { dict set tool_skews [lindex $line 1],[lindex $line 2] [lindex $line 3] }
      "PATH *" { lappend paths [lrange $line 1 end] }
    }
  }
}
unset ::env(CLOCK_CORNER)
set expected [expr {[llength $clock_ports] * [llength $report_corners]}]
if {[llength $arrivals] != $expected || [dict size $tool_skews] != $expected || [llength $paths] != $path_count} {
  error "clock_report: the corner sessions gave [llength $arrivals] arrival lines, [dict size $tool_skews] tool skews\
    and [llength $paths] paths, expected $expected, $expected and $path_count"
}

# Skew target. A path that fills the period after the setup uncertainty, derated 5% late, has (period - 0.23) / 1.05
# of nominal delay, and the tree may take 5% of that as spread of the register arrivals.
set setup_uncertainty 0.23
set late_derate 1.05
set tree_share 0.05
set targets {}

puts "\nInsertion delay and spread of the register clock arrivals (ns, mean of early and late arrival)"
puts "SRAMs and the registers that drive clock gate enables are left out. The tool's report_clock_skew figure takes"
puts "the worst pair of all clocked pins, adds the setup uncertainty and the 5% derates, and is not checked."
puts [format "%-9s %-5s %9s %8s %8s %9s %8s %8s %8s %8s %10s %7s" clock corner registers earliest 1% insertion \
  99% latest max-min 1%-99% "tool skew" target]
foreach line $arrivals {
  lassign $line clock corner count earliest low mean high latest period
  set target [expr {$spread_override ne "" ? $spread_override \
    : $tree_share * ($period - $setup_uncertainty) / $late_derate}]
  dict set targets $clock $target
  set spread [expr {$high - $low}]
  set tool_skew [dict get $tool_skews $clock,$corner]
  puts [format "%-9s %-5s %9d %8.3f %8.3f %9.3f %8.3f %8.3f %8.3f %8.3f %10.3f %7.3f" $clock $corner $count \
    $earliest $low $mean $high $latest [expr {$latest - $earliest}] $spread $tool_skew $target]
  if {$spread > $target} {
    lappend failures [format "%s at %s: arrivals spread %.3f ns from the 1st to the 99th percentile, target %.3f ns" \
      $clock $corner $spread $target]
  }
}

puts "\nEarliest and latest register by clock and corner"
foreach line $extremes {
  lassign $line clock corner earliest latest
  puts [format "%-9s %-5s %s, %s" $clock $corner $earliest $latest]
}

# A path with an SRAM or an enable register at either end meets a tap that is early on purpose, so its skew is shown
# but not held to the target.
puts "\nClock skew on the $path_count worst setup paths, func at the slow corner (ns, launch minus capture arrival)"
puts "The tool skew is the path's own, with uncertainty, derates and CRPR. Early marks an SRAM or an enable register."
puts [format "%8s %8s %8s %8s %10s %-8s  %s" slack launch capture skew "tool skew" ends "start, end"]
foreach path $paths {
  lassign $path slack launch capture tool_skew clock kind start end
  set skew [expr {$launch - $capture}]
  puts [format "%8.3f %8.3f %8.3f %8.3f %10.3f %-8s  %s, %s" $slack $launch $capture $skew $tool_skew $kind $start \
    $end]
  if {$kind eq "register" && $skew > [dict get $targets $clock]} {
    lappend failures [format "path to %s: skew %.3f ns, target %.3f ns" $end $skew [dict get $targets $clock]]
  }
}

puts "\nClock gates against their enable registers (ns)"
puts [format "%-5s %9s %9s %11s  %s" corner gate enable enable-gate gate]
foreach line $enable_lines {
  lassign $line corner gate_clock enable_clock name
  puts [format "%-5s %9.3f %9.3f %11.3f  %s" $corner $gate_clock $enable_clock \
    [expr {$enable_clock - $gate_clock}] $name]
}

if {[llength $failures]} {
  puts "\nClock tree check FAILED:"
  foreach failure $failures { puts "  $failure" }
  error "clock_report: [llength $failures] clock figures over their limits or targets"
}
puts "\nClock tree check passed"
