source flow/common.tcl
set out [stage_dir buffer]
set report [open $out/buffer.txt w]
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# LONG NETS OF THE PATCH
# A new cell is placed at the centre of its nets, which can put it on the far side of an SRAM row from a load or a
# driver. The row blocks Metal2 to Metal4, so such a net detours round it: on eco_a of 6956d00 (run eco_a_6956d00)
# the new nor2_1 eco_a_cell_1372 drove 0.178 pF to a load 150 um away, the nand3b_1 eco_a_cell_1380 drove 0.37 pF
# in 4.22 ns, and a base flop of lane 3 drove 0.45 pF once the patch had added a load across the row. The estimates
# of the patch's repair see none of this, and sizing cannot mend it where the function has no stronger cell. On the
# extraction of the patched and routed database, this step gives each such net a buffer beside its driver: a net
# driven by a new cell with all its loads, a net of a base driver with the new loads only, so that the base loads
# keep their wire. A base cell that the patch moved aside counts as new here, since its nets were routed again: eco_b
# moved 96 base cells at the foot of the spine, and some of their nets came out at 0.5 to 0.87 pF (run
# eco_b_trial_room). Where the buffered loads lie in groups far apart, each far group gets a buffer of its own at its
# centre. A net that the patch loads gets its buffer whatever its slack and wire where its pins would break a slew or
# capacitance limit with limit_margin more capacitance, base drivers included, since a base driver sized for its
# base loads can be near its limit before the patch adds to it. Otherwise a base driver's net needs base_wire_limit of
# wire, or new loads that widen its pins' half-perimeter by base_reach, because the buffer's reroute lays the base
# loads' wires again too, and in crowded rows those can come out several times as long as before, while a new load
# among the base loads adds little wire for the buffer to take off. eco/reroute.tcl then places the buffers and
# routes their nets again in a session of its own.

# BUFFER SETTINGS
# With 0.06 pF and 0.2 ns, the nets of 0.05 to 0.056 pF that lane 1's new select gates (or3_2, a21oi_2) drive over
# 95 to 184 um stayed bare, and eco_a of the hull-engine patch read -0.401 ns after sizing (run eco_a_e8f2fb7). With
# 0.03 pF and 0.3 ns the same layout took 32 buffers instead of 14 and read -0.143 ns (run eco_a_buffer_e8f2fb7).
set wire_limit 0.03                          ;# pF of extracted wire at the slow corner over which a net is buffered
set slack_limit 0.3                          ;# ns, setup slack at the driver under which a net is buffered
set strong_wire 0.15                         ;# pF of wire over which the buffer is a buf_8
set group_reach 150.0                        ;# um, loads within it of a group's first load join that group
set limit_margin 0.1                         ;# a net that the patch loads is buffered when this much more capacitance
                                             ;# would break a slew or capacitance limit of its pins
set base_wire_limit 0.15                     ;# pF of wire over which a base driver's net is buffered for its slack
set base_reach 20.0                          ;# um by which the new loads must widen a base driver's net otherwise

# DATABASES
open_stage route
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE)
set base_names [dict create]
foreach inst [[[$base_db getChip] getBlock] getInsts] {
  dict set base_names [$inst getName] [$inst getLocation]
}
odb::dbDatabase_destroy $base_db

# EXTRACTION
set extraction_rules $platform_dir/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/$design.spef
set channel [open $out/$design.spef]
set nominal [read $channel]
close $channel
dict for {corner scale} $capacitance_scale {
  if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
    error "buffer: no capacitance unit in $out/$design.spef"
  }
  set channel [open $out/${design}_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
  read_spef -corner $corner $out/${design}_$corner.spef
}
unset nominal scaled
source eco/limits.tcl
read_constraints func
set near_limit [limit_nets $out $limit_margin]

# um by which the new loads widen the half-perimeter of a base driver's pins
proc added_reach {driver loads new_loads} {
  set all {}
  set base {}
  foreach iterm [concat [list $driver] $loads] {
    lappend all [iterm_xy $iterm]
    if {[lsearch -exact $new_loads $iterm] < 0} {
      lappend base [iterm_xy $iterm]
    }
  }
  return [expr {[half_perimeter $all] - [half_perimeter $base]}]
}
proc half_perimeter {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
# a new cell, or a base cell that the patch moved aside
proc is_new {inst} {
  set name [$inst getName]
  return [expr {![dict exists $::base_names $name] || [dict get $::base_names $name] ne [$inst getLocation]}]
}

# LONG NETS
set changes {}
set serial 0
set nets 0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] || ![llength $loads]} continue
  set driver_new [is_new [$driver getInst]]
  set new_loads [lsearch -all -inline -not [lmap iterm $loads {expr {[is_new [$iterm getInst]] ? $iterm : ""}}] {}]
  if {!$driver_new && ![llength $new_loads]} continue
  set slack [get_property [get_pins [iterm_name $driver]] slack_max]
  set wire [wire_capacitance $net]
  set limit [expr {[dict exists $near_limit $net] ? [dict get $near_limit $net] : ""}]
  set far [expr {$driver_new || [added_reach $driver $loads $new_loads] > $base_reach}]
  if {$limit eq "" && ($slack eq "" || $slack >= $slack_limit || $wire <= $wire_limit
                       || (!$far && $wire <= $base_wire_limit))} {
    continue
  }
  set taken [expr {$driver_new ? $loads : $new_loads}]
  lassign [iterm_xy $driver] driver_x driver_y
  # loads in groups, the nearest to the driver first
  set ranked [lsort -real -index 1 [lmap iterm $taken {
    lassign [iterm_xy $iterm] x y
    list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y
  }]]
  set groups {}
  foreach entry $ranked {
    lassign $entry iterm distance x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= $group_reach} {
        lset groups $index 1 [concat [lindex $groups $index 1] [list $entry]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list [list $x $y] [list $entry]]
    }
  }
  set cell [expr {$wire > $strong_wire ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
  note [format "Long net %s: driver %s (%s), %.3f pF of wire, slack %s ns, %d of %d loads in %d groups%s" \
    [$net getName] [iterm_name $driver] [expr {$driver_new ? "new or moved" : "base"}] $wire \
    [expr {$slack eq "" ? "none" : [format %.3f $slack]}] [llength $taken] [llength $loads] [llength $groups] \
    [expr {$limit eq "" ? "" : ", near a limit: $limit"}]]
  foreach group $groups {
    set members [lindex $group 1]
    set x 0.0
    set y 0.0
    foreach entry $members {
      set x [expr {$x + [lindex $entry 2] / [llength $members]}]
      set y [expr {$y + [lindex $entry 3] / [llength $members]}]
    }
    # One group takes its buffer beside the driver, so that the buffer drives the long wire; a group among several
    # takes it at its centre when it lies beyond the reach, and stays on the driver otherwise.
    if {[llength $groups] == 1} {
      lassign [list $driver_x $driver_y] x y
    } elseif {abs($x - $driver_x) + abs($y - $driver_y) <= $group_reach} {
      continue
    }
    set name $::env(ECO_NAME)_long_[incr serial]
    set pins [lmap entry $members {get_full_name [get_pins [iterm_name [lindex $entry 0]]]}]
    lappend changes [list buffer [get_full_name [get_nets [$net getName]]] $cell [format %.3f $x] [format %.3f $y] $name {*}$pins]
    note [format "  %s (%s) at %.1f %.1f um before %d loads" $name $cell $x $y [llength $members]]
  }
  incr nets
}
note "Long nets: $nets buffered with $serial buffers"

# CHANGES
# Extraction rewrites the wires of every net in a form that the detailed router refuses (DRT-1010, non-orthogonal
# wire), so eco/reroute.tcl applies these changes to the routed database in a session of its own.
set channel [open $out/changes.txt w]
puts $channel [join $changes \n]
close $channel
close $report
