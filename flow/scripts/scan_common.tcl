# SCAN HELPERS

# Plain flop masters and their scan twins
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFLQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    return SDFLx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_is_scan_master {master_name} {
  return [regexp {^SDF[HL]x[1-4]_ASAP7_75t_(L|R|SL)$} $master_name]
}

proc scan_plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# The instance that drives a net, or "" for a port or an undriven net
proc scan_net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc scan_is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Flops whose D input comes from the given flop's output through buffers and inverters only
proc scan_followers {flop} {
  set found {}
  set nets [list [[$flop findITerm QN] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[scan_is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Synchronizer stages: the first stage of every sync_bit (its register meta) and the flops that it feeds.
# reset_sync flops have an asynchronous reset and no scan twin, so they stay out on their own.
proc scan_synchronizers {} {
  set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {[regexp {(^|\.)meta(\$|$)} [scan_plain_name $inst]]} {
      dict set stages [$inst getName] first
      foreach follower [scan_followers $inst] {
        dict set stages [$follower getName] second
      }
    }
  }
  return $stages
}

proc scan_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

# The port that clocks a flop, traced back through clock gates, buffers and inverters
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[scan_is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The net on a flop's QN, made if the pin is open
proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Links a chain's flops from SI to QN, starting from the given net, and returns the last QN net
proc scan_link_chain {first insts} {
  set previous $first
  foreach inst $insts {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [scan_output_net $inst]
  }
  return $previous
}

# Moves a port to a net and returns the net it left. A net left behind with the port's name
# reads as a second driver of the port in the written netlist, so it is renamed.
proc scan_move_port {bterm net chain} {
  set old_net [$bterm getNet]
  $bterm disconnect
  if {$old_net ne "NULL" && [$old_net getName] eq [$bterm getName] && [$old_net getName] ne [$net getName]} {
    $old_net rename "scan_link_$chain"
  }
  $bterm connect $net
  return $old_net
}

# Chain report: a table of the chains, then each chain's flops in order. Each chain is a list of
# instances, and each clock the port that clocks its chain.
proc scan_write_report {file_name chains clocks} {
  set lines {}
  lappend lines [format "%-6s %-5s %7s  %-40s %s" chain clock length first last]
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    lappend lines [format "%-6d %-5s %7d  %-40s %s" $chain [lindex $clocks $chain] [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
  lappend lines ""
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lappend lines "chain $chain scan_in\[$chain\] -> scan_out\[$chain\]"
    foreach inst [lindex $chains $chain] {
      lappend lines "  [$inst getName]"
    }
  }
  set handle [open $file_name w]
  puts $handle [join $lines "\n"]
  close $handle
  return $lines
}
