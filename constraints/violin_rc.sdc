# MODE
if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  error "violin_rc.sdc: set MODE to func or shift"
}
if {$mode ni {func shift}} {
  error "violin_rc.sdc: unknown MODE '$mode', expected func or shift"
}

# CLOCKS
if {$mode eq "func"} {
  set core_period 7.5
} else {
  set core_period 40.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE PINS
if {$mode eq "func"} {
  # Functional mode: reset synchronizers and clock gates work, SRAMs are selectable
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: scan data pins and scan outputs carry no function
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift mode: resets come straight from the pins, clock gates are open, SRAMs deselected
  set_case_analysis 1 [get_ports test_mode]
  # Shift mode: every register takes its scan data input
  set_case_analysis 1 [get_ports scan_en]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# Records, west edge
set record_inputs [get_ports {rec_valid rec_data[*] rec_last}]
set_input_delay {*}$core_outside -max 2.8 $record_inputs
set_input_delay {*}$core_outside -min 0.0 $record_inputs
set_output_delay {*}$core_outside -max 2.8 [get_ports rec_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports rec_ready]

# Segment buffer, north edge
set segment_inputs [get_ports {seg_req_ready seg_ret_valid seg_ret_data[*]}]
set segment_outputs [get_ports {seg_req_valid seg_req_addr[*]}]
set_input_delay {*}$core_outside -max 4.1 $segment_inputs
set_input_delay {*}$core_outside -min 0.0 $segment_inputs
set_output_delay {*}$core_outside -max 3.8 $segment_outputs
set_output_delay {*}$core_outside -min 0.0 $segment_outputs

# Codestream, east edge
set codestream_outputs [get_ports {cs_valid cs_data[*] cs_keep[*] cs_last}]
set_input_delay {*}$core_outside -max 3.0 [get_ports cs_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports cs_ready]
set_output_delay {*}$core_outside -max 3.0 $codestream_outputs
set_output_delay {*}$core_outside -min 0.0 $codestream_outputs

# Register port, south edge
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 18.0 $register_inputs
set_input_delay {*}$reg_outside -min 0.0 $register_inputs
set_output_delay {*}$reg_outside -max 18.0 $register_outputs
set_output_delay {*}$reg_outside -min 0.0 $register_outputs

# Scan chains, south edge, in shift mode only. Functional mode holds scan_en low, which gates both scan ports.
if {$mode eq "shift"} {
  set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
  set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
  set_input_delay {*}$core_outside -max 18.0 $core_scan_inputs
  set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
  set_input_delay {*}$reg_outside -max 18.0 [get_ports {scan_in[7]}]
  set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[7]}]
  set_output_delay {*}$core_outside -max 18.0 $core_scan_outputs
  set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
  set_output_delay {*}$reg_outside -max 18.0 [get_ports {scan_out[7]}]
  set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[7]}]
}

# RESETS
set reset_inputs [get_ports {rst_core_n rst_reg_n}]
set_input_delay {*}$core_outside 0.0 [get_ports rst_core_n]
set_input_delay {*}$reg_outside 0.0 [get_ports rst_reg_n]
# Both resets are asserted without a clock and released through a synchronizer in their own domain, and under
# test_mode they reach every register directly. Their delay from the pin is bounded to one core period instead.
set_max_delay 7.5 -ignore_clock_latency -from $reset_inputs
# A reset pin changes with no relation to either clock, so a hold check against one has no meaning.
set_false_path -hold -from $reset_inputs

# CLOCK CROSSINGS
# clk_core and clk_reg have no phase relation, and every crossing ends in a synchronizer or is qualified by one.
# Its delay is bounded to one core period, so that a synchronized value is never older than the data it qualifies.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The same bound for the register port's direction into the core.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Hold between unrelated clocks has no meaning, and the bound above still holds the path.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
# As above, for the other direction.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
