source flow/common.tcl

# With POWER_WRITE_NETLIST set, only the netlist is written
if {[info exists ::env(POWER_WRITE_NETLIST)]} {
  read_db $::env(POWER_DB)
  write_verilog -remove_cells $fill_cells $::env(POWER_WRITE_NETLIST)
  exit
}

set corner $::env(POWER_CORNER)
set result_file $::env(POWER_RESULT)
file delete -force $result_file

# DESIGN
read_liberty [cell_lib $corner]
foreach master $macro_masters {
  read_liberty [macro_lib $master $corner]
}
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_constraints func

# PARASITICS
# Extracted parasitics are the rule. The placement estimate is only for work before the views exist, and the
# result then says so.
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "from [file tail $::env(POWER_SPEF)]"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# SRAMS
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] != 9} {
  error "expected nine SRAMs, found [llength $macros]"
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

utl::teeStringBegin
report_activity_annotation
set text [utl::teeStringEnd]
set counts [dict create]
foreach line [split [string trim $text] \n] {
  if {[regexp {^Annotated \d+ pin activities\.$} $line]} continue
  if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    error "unread line in the annotation report: '$line'"
  }
  dict set counts $source $count
}
if {![dict exists $counts vcd] || ![dict exists $counts unannotated]} {
  error "no annotation counts in:\n$text"
}
set pins 0
dict for {source count} $counts {
  incr pins $count
}
set fraction [expr {double([dict get $counts vcd]) / $pins}]

# POWER BY GROUP
# Standard cells are every group but the macros, which are the nine SRAMs. Pads must be absent.
utl::teeStringBegin
report_power -digits 6
set text [utl::teeStringEnd]
set groups [dict create]
foreach line [split $text \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(.*)$} $line -> group values]} {
    set values [regexp -all -inline {\S+} $values]
    if {[llength $values] != 5 || ![string is double -strict [lindex $values 3]]} {
      error "unread line in the power report: '$line'"
    }
    dict set groups $group [lindex $values 3]
  }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} {
    error "no $group line in the power report:\n$text"
  }
}
if {[dict get $groups Pad] != 0.0} {
  error "pad power in a block without pads:\n$text"
}
set cell_watts [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
set macro_watts [dict get $groups Macro]
if {abs($cell_watts + $macro_watts - [dict get $groups Total]) > 1e-3 * [dict get $groups Total]} {
  error "groups do not add up to the total:\n$text"
}

set channel [open $result_file w]
puts $channel "corner $corner"
puts $channel "parasitics $parasitics"
puts $channel [format "annotated %.4f" $fraction]
puts $channel [format "pins %d" $pins]
puts $channel [format "cells_mw %.4f" [expr {1e3 * $cell_watts}]]
puts $channel [format "srams_mw %.4f" [expr {1e3 * $macro_watts}]]
close $channel
puts $text
