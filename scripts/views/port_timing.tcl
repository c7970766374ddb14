# Port timing as the timing model sees it. Every port with a budget starts at 0 ps against its
# clock, without uncertainty and without a driving cell, since the chip top adds its own of each.
# The bounds on the reset and scan ports (set_max_delay) are left out too, because Liberty can
# only give them as clocked arcs. False paths stay.

# Writes the characterization constraints from a mode's numeric SDC and returns each port's
# direction and clock
proc write_characterization_sdc {view_sdc characterization_sdc} {
  set channel [open $view_sdc]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set ports {}
  set kept {}
  set ::characterization_loads {}
  foreach statement [split $text \n] {
    if {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]$} $statement -> load port]} {
      dict set ::characterization_loads $port $load
    }
    regexp {^set_timing_derate -late ([0-9.]+)$} $statement -> ::characterization_late
    set command [lindex [split [string trim $statement]] 0]
    if {$command in {set_driving_cell set_clock_uncertainty}} continue
    if {$command eq "set_max_delay" && [string match "*get_ports*" $statement]} continue
    if {$command in {set_input_delay set_output_delay}} {
      if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].* \[get_ports \{([^\}]+)\}\]$} $statement -> clock port]} {
        error "views: unread port delay in $view_sdc: $statement"
      }
      dict set ports $port [list [expr {$command eq "set_input_delay" ? "input" : "output"}] $clock]
      continue
    }
    lappend kept $statement
  }
  dict for {port entry} $ports {
    lassign $entry direction clock
    lappend kept "set_${direction}_delay 0 -clock \[get_clocks {$clock}\] \[get_ports {$port}\]"
  }
  # Port to port paths are combinational arcs of the model (the resets in shift), so they are
  # kept out of the clocked figures of both ports
  lappend kept "set_false_path -from \[all_inputs -no_clocks\] -to \[all_outputs\]"
  set channel [open $characterization_sdc w]
  puts $channel [join $kept \n]
  close $channel
  return $ports
}

# Setup and hold of each input and the late and early clock-to-output of each output, in ps,
# rise then fall, from the port's slacks. A dash marks a transition without a path. OpenSTA
# gives a port without a path a slack of exactly 0 rather than infinity.
proc port_figures {ports} {
  set figures {}
  dict for {port entry} $ports {
    set clocks [lassign $entry direction]
    if {[llength $clocks] > 1} {
      lappend figures {*}[clock_figures $port $direction $clocks]
      continue
    }
    set clock [lindex $clocks 0]
    set period [get_property [get_clocks $clock] period]
    set pin [get_ports $port]
    set row [list $port $direction $clock]
    foreach side {max min} {
      foreach edge {rise fall} {
        set slack [get_property $pin slack_${side}_$edge]
        if {![string is double -strict $slack] || abs($slack) > 1e20 || $slack == 0.0} {
          lappend row -
        } elseif {$direction eq "input"} {
          lappend row [format %.4f [expr {$side eq "max" ? $period - $slack : -$slack}]]
        } else {
          lappend row [format %.4f [expr {$side eq "max" ? $period - $slack : $slack}]]
        }
      }
    }
    lappend figures $row
  }
  return $figures
}

proc write_port_figures {figures file} {
  set channel [open $file w]
  puts $channel "# port direction clock, then setup or late (rise fall) and hold or early (rise fall), ps"
  foreach row $figures {
    puts $channel [join $row " "]
  }
  close $channel
}

# The model also has clocked arcs on ports that the mode bounds only by set_max_delay, or leaves
# free (resets, and scan ports in func). Those ports start at 0 ps against the arcs' clock.
proc add_model_ports {ports liberty_file} {
  set channel [open $liberty_file]
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set direction ""
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} {
      # In shift the resets reach the handshake outputs through the reset bypass, as arcs from
      # a port that is no clock
      if {[llength [get_clocks -quiet $clock]] == 0} continue
      if {![dict exists $ports $pin]} {
        dict set ports $pin [list $direction $clock]
        set_${direction}_delay 0 -clock [get_clocks $clock] [get_ports $pin]
      } elseif {$clock ni [lrange [dict get $ports $pin] 1 end]} {
        dict lappend ports $pin $clock
      }
    }
  }
  close $channel
  return $ports
}

# A port with registers of two clocks behind it (presetn in shift, through the reset bypass)
# starts against each clock in turn, and only the paths to that clock's registers count. The
# port's slack would mix in the crossing's bound.
proc clock_figures {port direction clocks} {
  set pin [get_ports $port]
  set figures {}
  foreach clock $clocks {
    foreach other $clocks {
      unset_${direction}_delay -clock [get_clocks $other] $pin
    }
    set_${direction}_delay 0 -clock [get_clocks $clock] $pin
    set period [get_property [get_clocks $clock] period]
    set row [list $port $direction $clock]
    foreach side {max min} {
      foreach edge {rise fall} {
        if {$direction eq "input"} {
          set ends [find_timing_paths -${edge}_from $pin -to [get_clocks $clock] -path_delay $side -group_path_count 1]
        } else {
          set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $pin -path_delay $side -group_path_count 1]
        }
        if {![llength $ends]} {
          lappend row -
          continue
        }
        set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
        if {$direction eq "input"} {
          lappend row [format %.4f [expr {$side eq "max" ? $period - $slack : -$slack}]]
        } else {
          lappend row [format %.4f [expr {$side eq "max" ? $period - $slack : $slack}]]
        }
      }
    }
    lappend figures $row
  }
  return $figures
}
