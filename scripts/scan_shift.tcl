source flow/settings.tcl
set out $::env(SCAN_OUT)
set chain_file $out/chains.txt
file delete -force $chain_file

# NETLIST
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef [macro_view $master .lef]
}
if {[info exists ::env(SCAN_DB)]} {
  read_db $::env(SCAN_DB)
  write_verilog -remove_cells $fill_cells $::env(SCAN_NETLIST)
  exit
}
read_verilog $::env(SCAN_NETLIST)
link_design $design
set block [ord::get_db_block]

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  if {[llength $drivers] != 1} {
    error "net [$net getName] has [llength $drivers] drivers"
  }
  return [list pin [lindex $drivers 0]]
}

proc input_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# Follows a net back through buffers and inverters to the input port that drives it, if any
proc source_port {net} {
  while {1} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} { return $driver }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]} { return "" }
    set net [input_net $inst A]
  }
}

# CLOCK OF A FLOP
# Clock trees hold buffers, inverters and clock gates only, so anything else ends the search without a port.
set clock_of_net [dict create]
proc clock_port {net} {
  set path {}
  set port ""
  while {1} {
    if {[dict exists $::clock_of_net $net]} {
      set port [dict get $::clock_of_net $net]
      break
    }
    lappend path $net
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      set port $driver
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [input_net $inst A]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [input_net $inst CLK]
    } else {
      break
    }
  }
  foreach net $path {
    dict set ::clock_of_net $net $port
  }
  return $port
}

# CHAIN TRACE
# Each chain is followed backwards from its scan output to its own scan input. A flop counts once, on the way from
# its Q or Q_N pin to its scan data pin. The scan gates are and2 cells whose other input comes from scan_en.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_out\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "chain $chain: scan_out\[$chain\] is missing or unconnected"
  }
  set net [$port getNet]
  set flops {}
  set inverted 0
  set steps 0
  set limit [llength [$block getInsts]]
  while {1} {
    if {[incr steps] > $limit} {
      error "chain $chain: the trace loops"
    }
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      if {$driver ne "scan_in\[$chain\]"} {
        error "chain $chain: scan_out\[$chain\] is reached from $driver"
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[regexp {^sg13g2_sdfrbpq?_\d$} $master]} {
      lappend flops $inst
      if {$pin eq "Q_N"} { set inverted [expr {!$inverted}] }
      set net [input_net $inst SCD]
    } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
      set net [input_net $inst A]
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      set inverted [expr {!$inverted}]
      set net [input_net $inst A]
    } elseif {[regexp {^sg13g2_and2_} $master]} {
      set data {}
      foreach input {A B} {
        set candidate [input_net $inst $input]
        if {[source_port $candidate] ne "scan_en"} { lappend data $candidate }
      }
      if {[llength $data] != 1} {
        error "chain $chain: [$inst getName] is not a scan gate (one input from scan_en)"
      }
      set net [lindex $data 0]
    } else {
      error "chain $chain: the trace from scan_out\[$chain\] meets [$inst getName] ($master) on its pin $pin"
    }
  }
  if {![llength $flops]} {
    error "chain $chain: no flops between scan_in\[$chain\] and scan_out\[$chain\]"
  }

  set clocks [lsort -unique [lmap flop $flops {clock_port [input_net $flop CLK]}]]
  set expected [expr {$chain == $::scan_reg_chain ? "clk_reg" : "clk_core"}]
  if {$clocks ne [list $expected]} {
    error "chain $chain: flops are clocked from {$clocks}, expected $expected"
  }
  foreach flop $flops {
    if {[source_port [input_net $flop SCE]] ne "scan_en"} {
      puts "note: chain $chain: the scan enable of [$flop getName] does not come from scan_en"
    }
  }
  return [list [llength $flops] $inverted $expected [lreverse $flops]]
}

# FAULTS
# For the self-test only. A fault is applied to the middle flop of a chain, then the netlist is written and the
# script stops: "cut" ties the scan data pin low, "swap" exchanges the scan data pins of two chains, "enable" ties
# the scan enable low, so the flop loads its functional input during shift.
proc tie_low {name} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::tie_low 0]] ${name}_tie]
  set net [odb::dbNet_create $block $name]
  [$tie findITerm [lindex $::tie_low 1]] connect $net
  return $net
}

proc middle_flop {chain} {
  set flops [lindex [trace_chain $chain] 3]
  return [lindex $flops [expr {[llength $flops] / 2}]]
}

if {[info exists ::env(SCAN_FAULT)]} {
  lassign $::env(SCAN_FAULT) fault chain other
  set flop [middle_flop $chain]
  switch $fault {
    cut {
      set pin [$flop findITerm SCD]
      $pin disconnect
      $pin connect [tie_low fault_scan_data]
    }
    swap {
      set second [middle_flop $other]
      set first_net [input_net $flop SCD]
      set second_net [input_net $second SCD]
      [$flop findITerm SCD] disconnect
      [$second findITerm SCD] disconnect
      [$flop findITerm SCD] connect $second_net
      [$second findITerm SCD] connect $first_net
    }
    enable {
      set pin [$flop findITerm SCE]
      $pin disconnect
      $pin connect [tie_low fault_scan_enable]
    }
    default {
      error "unknown fault $fault"
    }
  }
  write_verilog -remove_cells $fill_cells $::env(SCAN_FAULT_NETLIST)
  puts "fault $fault on [$flop getName] of chain $chain"
  exit
}

# LENGTHS
set lines {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [trace_chain $chain] length inverted clock flops
  lappend lines [format "%d %s %d %d" $chain $clock $length $inverted]
}
set channel [open $chain_file w]
puts $channel [join $lines \n]
close $channel
puts "Chains traced: $scan_chains"
