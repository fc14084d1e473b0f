source flow/common.tcl
open_stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
read_constraints $mode

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
set log [utl::redirectStringEnd]

# An input without a delay is a gap only if it reaches an endpoint. This mode's constants may block it, as scan_en
# blocks the scan inputs in functional mode, and the other mode then times it.
utl::redirectStringBegin
check_setup -verbose -no_input_delay
set inputs [utl::redirectStringEnd]
set endpoints [dict create]
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_pins {*}[get_pins -of_objects [get_cells [$inst getName]]] }
}
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins] [all_outputs] $macro_pins] {
  dict set endpoints [get_full_name $pin] 1
}
foreach name [regexp -all -line -inline {^  \S+$} $inputs] {
  set name [string trim $name]
  foreach end [find_timing_paths -from [get_ports $name] -unconstrained -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    if {[dict exists $endpoints $pin]} {
      append log "input $name reaches $pin without an input delay\n"
      break
    }
  }
}

set channel [open $build_dir/$::env(CHECK_STAGE)/check_setup_$mode.txt w]
puts $channel $log
close $channel
if {[string trim $log] ne ""} {
  puts [string trim $log]
  exit 1
}
