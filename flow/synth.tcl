yosys -import
source flow/settings.tcl

set out $build_dir/synth
file mkdir $out
set rtl_files $::env(RTL_FILES)
set cell_liberty [cell_lib slow]

# READ
read_liberty -lib -overwrite $cell_liberty
foreach master $macro_masters {
  read_liberty -lib -overwrite [macro_lib $master slow]
}
read_slang -D SYNTHESIS --top $design -G THRESHOLDS=$thresholds --ignore-assertions {*}$rtl_files
hierarchy -check -top $design

# GENERIC SYNTHESIS
# The synth script's steps, with -keepdc on every optimization. Without it, registers that are equal in every lane
# (each lane's readout select) were merged into lane 0, and the one copy drove the other lanes across the spine.
synth -top $design -flatten -run begin:coarse
yosys proc
check
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
hierarchy -check
check
opt -purge -keepdc

# REGISTER NAMES
# Registers are named after the nets that they drive, so that equivalence and both ECOs find them by name.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
set dont_use {}
foreach cell $synth_dont_use {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_liberty {*}$dont_use
opt -keepdc

set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
abc -script $abc_script -liberty $cell_liberty {*}$dont_use -constr $constraints -D $synth_period_ps

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# CHECK AND WRITE
tee -o $out/check.txt check -mapped
check -assert -mapped
tee -o $out/stat.txt stat -liberty $cell_liberty {*}[concat {*}[lmap master $macro_masters {list -liberty [macro_lib $master slow]}]]
write_verilog -noattr -noexpr -nohex -nodec $out/$design.v
tee -q -o $out/stat.json stat -json -liberty $cell_liberty

# CELL COUNT
# ABC's buffers are removed again before placement, so they are counted apart from the logic.
set channel [open $cell_liberty]
set area_of [dict create]
foreach {- cell area} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?area\s*:\s*([0-9.]+)} [read $channel]] {
  dict set area_of $cell $area
}
close $channel
set channel [open $out/stat.json]
set stat [read $channel]
close $channel
regexp {"num_cells_by_type":\s*\{([^\}]*)\}} $stat -> by_type
set totals [dict create cells 0 area 0.0 buffers 0 buffer_area 0.0 ties 0 flops 0 flop_area 0.0]
foreach {- cell count} [regexp -all -inline {"(\w+)":\s*(\d+)} $by_type] {
  if {![dict exists $area_of $cell]} continue
  set area [expr {$count * [dict get $area_of $cell]}]
  dict incr totals cells $count
  dict set totals area [expr {[dict get $totals area] + $area}]
  if {[string match sg13g2_buf_* $cell]} {
    dict incr totals buffers $count
    dict set totals buffer_area [expr {[dict get $totals buffer_area] + $area}]
  } elseif {[string match sg13g2_tie* $cell]} {
    dict incr totals ties $count
  } elseif {[string match sg13g2_dfr* $cell]} {
    dict incr totals flops $count
    dict set totals flop_area [expr {[dict get $totals flop_area] + $area}]
  }
}
dict with totals {
  set report [join [list \
    "thresholds                 $thresholds" \
    "cells                      $cells" \
    "abc buffers                $buffers" \
    "tie cells                  $ties" \
    "logic cells                [expr {$cells - $buffers - $ties}]" \
    "flops                      $flops" \
    "cell area um2              [format %.0f $area]" \
    "abc buffer area um2        [format %.0f $buffer_area]" \
    "area without buffers um2   [format %.0f [expr {$area - $buffer_area}]]" \
    "flop area um2              [format %.0f $flop_area]"] \n]
}
set channel [open $out/cells.txt w]
puts $channel $report
close $channel
puts $report
