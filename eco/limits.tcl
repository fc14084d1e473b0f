# ELECTRICAL LIMITS
# The nets of a session's extracted parasitics that break a Liberty slew or capacitance limit at the slow or the fast
# corner, with each corner's capacitance raised by a margin, so that a net near its limit counts too. The session has
# read <folder>/<design>_<corner>.spef for each corner, scaled from the nominal <folder>/<design>.spef; it reads them
# back at the end. Returns a dict of net to a line that names the worst pin and its limit. A slew at a load counts for
# the load's net. A line of the report that is neither a violation nor a known heading is an error.
proc limit_nets {folder margin} {
  set found [dict create]
  set channel [open $folder/$::design.spef]
  set nominal [read $channel]
  close $channel
  foreach corner {slow fast} {
    set scale [expr {[dict get $::capacitance_scale $corner] * (1 + $margin)}]
    if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
      error "limits: no capacitance unit in $folder/$::design.spef"
    }
    set channel [open $folder/${::design}_${corner}_limits.spef w]
    puts -nonewline $channel $scaled
    close $channel
    unset scaled
    read_spef -corner $corner $folder/${::design}_${corner}_limits.spef
    file delete $folder/${::design}_${corner}_limits.spef
    report_to $folder/limits.txt {
      report_check_types -max_slew -max_capacitance -violators -no_line_splits -scenes $corner
    }
    read_spef -corner $corner $folder/${::design}_$corner.spef
    set channel [open $folder/limits.txt]
    set lines [split [read $channel] \n]
    close $channel
    file delete $folder/limits.txt
    set kind ""
    foreach line $lines {
      if {[regexp {^\s*$|^-+$|^Pin\s+Limit} $line]} continue
      if {[regexp {^max (slew|capacitance)$} $line -> kind]} continue
      if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> name limit value slack]
          || $kind eq ""} {
        error "limits: unparsed line in the report of the $corner corner: $line"
      }
      set pin [sta::find_pin $name]
      if {$pin eq "" || $pin eq "NULL"} {
        error "limits: no pin $name, named in the report of the $corner corner"
      }
      set object [sta::sta_to_db_pin $pin]
      if {$object eq "" || $object eq "NULL"} {
        set object [sta::sta_to_db_port $pin]
      }
      if {$object eq "" || $object eq "NULL"} {
        error "limits: the pin $name is neither a cell pin nor a port"
      }
      set net [$object getNet]
      if {$net eq "NULL"} {
        error "limits: the pin $name has no net"
      }
      if {![dict exists $found $net]} {
        dict set found $net [format "%s %s %s at %s (limit %s, margin %.0f%%)" $corner $kind $value $name $limit \
          [expr {100 * $margin}]]
      }
    }
  }
  return $found
}

# Wire capacitance of a net at the slow corner, from the timer's net report, written to ::out's net.txt
proc wire_capacitance {net} {
  set file $::out/net.txt
  report_net -scene slow -digits 4 [get_full_name [get_nets -quiet [$net getName]]] > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  if {![regexp {Wire capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "limits: no wire capacitance in the report of [$net getName]:\n$text"
  }
  return [expr {$high ne "" ? $high : $low}]
}
proc um {value} { return [expr {$value / double($::dbu)}] }
proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
