source flow/common.tcl
set out [stage_dir scan]

# NETLIST
read_physical
read_libraries
read_verilog $build_dir/synth/$design.v
link_design $design
source $platform_dir/setRC.tcl
read_constraints func

# ABC BUFFERS
set block [ord::get_db_block]
set buffers_before [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^sg13g2_buf_}]]
remove_buffers
set buffers_after [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^sg13g2_buf_}]]
puts "ABC buffers removed: [expr {$buffers_before - $buffers_after}] of $buffers_before"

# TIE CELLS
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]

# SCAN FLOPS
# Every flop becomes the one scan flop with reset. Its scan data input is tied to its own output until the chains are
# stitched by placement, which keeps every net driven and every pin connected in between.
set db [ord::get_db]
set scan_master [$db findMaster $scan_cell]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbpq?_[12]$} $master]} {
    if {[regexp {^sg13g2_(dl|sdf|dfbb)} $master]} {
      error "scan: $master ([$inst getName]) has no scan replacement"
    }
    continue
  }
  set name [$inst getName]
  set replacement [odb::dbInst_create $block $scan_master ${name}__scan]
  foreach pin {D CLK RESET_B Q Q_N} {
    set old [$inst findITerm $pin]
    if {$old eq "NULL"} continue
    set net [$old getNet]
    if {$net ne "NULL"} {
      [$replacement findITerm $pin] connect $net
    }
  }
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}__q]
    [$replacement findITerm Q] connect $output
  }
  [$replacement findITerm SCD] connect $output
  [$replacement findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $replacement rename $name
  incr swapped
}
puts "Scan flops: $swapped"

# CHECK
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "scan: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

report_to $out/cells.txt {
  report_cell_usage -verbose
}
write_stage scan
