source flow/common.tcl
set out [stage_dir views]
set final_db $build_dir/finish/$design.odb

# VIEW SETTINGS
set view_corners {slow fast typ}
# The rules file holds the nominal model only. The slow and fast views scale its capacitance by the spread of the
# kit's extraction corners about nominal.
set capacitance_scale {slow 1.12 fast 0.88 typ 1.0}
set extraction_rules $platform_dir/IHP_rcx_patterns.rules

proc read_corner_libraries {role} {
  define_corners $role
  read_liberty -corner $role [cell_lib $role]
  foreach master $::macro_masters {
    read_liberty -corner $role [macro_lib $master $role]
  }
}

# TIMING MODEL
# Each corner is written in a session of its own, because with several corners loaded the model of one corner takes
# clock-to-output times from another. The SDC is the functional one without set_driving_cell, whose cell delay would
# otherwise be counted into every arc of the model.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  read_corner_libraries $corner
  read_db $final_db
  read_spef -corner $corner $out/${design}_$corner.spef
  read_sdc $out/${design}_model.sdc
  write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
  puts "Wrote $out/${design}_$corner.lib"
  exit
}

read_libraries
read_db $final_db
source $platform_dir/setRC.tcl

# LEF ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# SDC BY MODE
set ::clock_tree_built 1
foreach mode {func shift} {
  read_constraints $mode
  write_sdc -no_timestamp $out/${design}_$mode.sdc
}
set source [open $out/${design}_func.sdc]
set model [open $out/${design}_model.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} { puts $model $line }
}
close $source
close $model

# SPEF BY CORNER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/$design.spef
set nominal [open $out/$design.spef]
set text [read $nominal]
close $nominal
foreach corner $view_corners {
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $capacitance_scale $corner] PF" scaled]} {
    error "views: no capacitance unit in $out/$design.spef"
  }
  set channel [open $out/${design}_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
}
file delete $out/$design.spef

# TIMING MODELS
foreach corner $view_corners {
  set ::env(VIEW_CORNER) $corner
  exec openroad -no_init -no_splash -threads $threads -exit [info script] > $out/model_$corner.log 2>@1
  if {![file exists $out/${design}_$corner.lib]} {
    error "views: no timing model for $corner, see $out/model_$corner.log"
  }
}
unset ::env(VIEW_CORNER)
puts "Views in $out: $design.lef, SDC for func and shift, SPEF and Liberty for [join $view_corners {, }]"
