# CLOCK TRUNK
# The plan's trunk for clk: a buffered wire from the pin to the root in the middle of the
# sinks, a binary tree of equal branches to eight taps across the width, and below each tap a
# leaf tree that the tree builder makes. Clock gates hang two stages above the leaf trees, on
# gate nets of their own, so that a gate and its tree end near the ungated registers. Hook
# scripts are sourced inside a procedure, so the settings are global.
set ::rx_dte_trunk_buffer BUFx16f_ASAP7_75t_SL
set ::rx_dte_trunk_taps 8
set ::rx_dte_gate_group 12
set ::rx_dte_gate_buffer BUFx24_ASAP7_75t_SL
set ::rx_dte_large_gate ICGx4_ASAP7_75t_L
set ::rx_dte_large_gate_sinks 64

proc rx_dte_trunk_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc rx_dte_trunk_buffer {name x y {master_name ""}} {
  global rx_dte_trunk_buffer
  if {$master_name eq ""} {
    set master_name $rx_dte_trunk_buffer
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock_trunk: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set px [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [rx_dte_trunk_um $x]))}]
  set py [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [rx_dte_trunk_um $y]))}]
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
  return $inst
}

proc rx_dte_trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc rx_dte_trunk_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  error "clock_trunk: [$inst getName] has no $direction pin"
}

# Buffers that placement put between the pin and the sinks go; the trunk replaces them
proc rx_dte_trunk_source_buffers {net} {
  set chain {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $chain
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $chain
    }
    lappend chain $inst
    set net [[rx_dte_trunk_pin $inst out] getNet]
  }
}

proc rx_dte_clock_trunk {port_name} {
  global rx_dte_trunk_taps rx_dte_gate_group
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port_name]
  set source [$bterm getNet]

  set chain [rx_dte_trunk_source_buffers $source]
  if {[llength $chain] > 0} {
    set last_net [[rx_dte_trunk_pin [lindex $chain end] out] getNet]
    set moved {}
    foreach iterm [$last_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend moved $iterm
      }
    }
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $source
    }
    foreach inst $chain {
      set out_net [[rx_dte_trunk_pin $inst out] getNet]
      odb::dbInst_destroy $inst
      if {$out_net ne $source && [llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
        odb::dbNet_destroy $out_net
      }
    }
    puts "clock_trunk: removed [llength $chain] placement buffers from $port_name"
  }

  # SINKS
  set flops {}
  set gates {}
  foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    } else {
      lappend flops $iterm
    }
  }
  if {[llength $flops] == 0} {
    error "clock_trunk: $port_name drives no register"
  }
  set sum_y 0.0
  foreach iterm [concat $flops $gates] {
    lassign [$iterm getAvgXY] found x y
    set sum_y [expr {$sum_y + $y / double($dbu)}]
  }
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set width [expr {$x1 - $x0}]
  set trunk_y [expr {$sum_y / ([llength $flops] + [llength $gates])}]
  set root_x [expr {$x0 + $width / 2}]

  # PIN TO ROOT
  # A buffer beside the pin, then up the west side to the trunk's height and east to the root,
  # with a buffer at each third of the way
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set pin_x [expr {$pin_x / double($dbu)}]
  set pin_y [expr {$pin_y / double($dbu)}]
  set rise [expr {abs($trunk_y - $pin_y)}]
  set run [expr {abs($root_x - $pin_x)}]
  set length [expr {$rise + $run}]
  set net $source
  foreach k {0 1 2} {
    set along [expr {$length * $k / 3.0}]
    if {$along <= $rise} {
      set bx [expr {$pin_x + 2.0}]
      set by [expr {$pin_y + ($trunk_y > $pin_y ? $along : -$along) + 2.0}]
    } else {
      set bx [expr {$pin_x + 2.0 + ($along - $rise)}]
      set by $trunk_y
    }
    set inst [rx_dte_trunk_buffer clktrunk_pin_$k $bx $by]
    [rx_dte_trunk_pin $inst in] connect $net
    set net [rx_dte_trunk_net clktrunk_pin_${k}_net]
    [rx_dte_trunk_pin $inst out] connect $net
  }

  # ROOT AND BRANCHES
  # Each level halves the span, so every path from the root to a tap has the same length
  set nodes [list [list $root_x $net]]
  set gate_sources {}
  set span [expr {$width / 4.0}]
  set level 0
  while {[llength $nodes] < $rx_dte_trunk_taps} {
    set next {}
    set index 0
    foreach node $nodes {
      lassign $node nx in_net
      set inst [rx_dte_trunk_buffer clktrunk_${level}_$index $nx $trunk_y]
      [rx_dte_trunk_pin $inst in] connect $in_net
      set out_net [rx_dte_trunk_net clktrunk_${level}_${index}_net]
      [rx_dte_trunk_pin $inst out] connect $out_net
      lappend next [list [expr {$nx - $span}] $out_net] [list [expr {$nx + $span}] $out_net]
      if {$level == 1} {
        lappend gate_sources $out_net $out_net
      }
      incr index
    }
    set nodes $next
    set span [expr {$span / 2.0}]
    incr level
  }

  # TAPS
  # Slice k of the width belongs to tap k. The tap buffer drives the registers' leaf net.
  # Gate buffers in the slice, fed from the branch one level up, drive its clock gates.
  set slice [expr {$width / $rx_dte_trunk_taps}]
  set tap_nets {}
  set tap_flops [lrepeat $rx_dte_trunk_taps {}]
  set tap_gates [lrepeat $rx_dte_trunk_taps {}]
  foreach iterm $flops {
    lassign [$iterm getAvgXY] found x y
    set k [expr {min($rx_dte_trunk_taps - 1, max(0, int(($x / double($dbu) - $x0) / $slice)))}]
    lset tap_flops $k [concat [lindex $tap_flops $k] [list $iterm]]
  }
  foreach iterm $gates {
    lassign [$iterm getAvgXY] found x y
    set k [expr {min($rx_dte_trunk_taps - 1, max(0, int(($x / double($dbu) - $x0) / $slice)))}]
    lset tap_gates $k [concat [lindex $tap_gates $k] [list [list [expr {$y / double($dbu)}] $iterm]]]
  }
  set gate_nets 0
  for {set k 0} {$k < $rx_dte_trunk_taps} {incr k} {
    lassign [lindex $nodes $k] tx branch_net
    set gate_source [lindex $gate_sources [expr {$k / 2}]]
    set tap [rx_dte_trunk_buffer clktrunk_tap_$k $tx $trunk_y]
    [rx_dte_trunk_pin $tap in] connect $branch_net
    set tap_net [rx_dte_trunk_net clktrunk_tap_${k}_net]
    [rx_dte_trunk_pin $tap out] connect $tap_net
    lappend tap_nets $tap_net
    foreach iterm [lindex $tap_flops $k] {
      $iterm disconnect
      $iterm connect $tap_net
    }
    # Gates by height, in groups, each group's buffer at the group's middle height
    set sorted [lsort -real -index 0 [lindex $tap_gates $k]]
    set group 0
    for {set first 0} {$first < [llength $sorted]} {incr first $rx_dte_gate_group} {
      set members [lrange $sorted $first [expr {$first + $rx_dte_gate_group - 1}]]
      set middle [lindex $members [expr {[llength $members] / 2}] 0]
      set gate_buffer [rx_dte_trunk_buffer clktrunk_gate_${k}_$group $tx $middle $::rx_dte_gate_buffer]
      [rx_dte_trunk_pin $gate_buffer in] connect $gate_source
      set gate_net [rx_dte_trunk_net clktrunk_gate_${k}_${group}_net]
      [rx_dte_trunk_pin $gate_buffer out] connect $gate_net
      foreach member $members {
        set iterm [lindex $member 1]
        $iterm disconnect
        $iterm connect $gate_net
      }
      incr group
      incr gate_nets
    }
    puts [format "clock_trunk: tap %d at x = %.1f um, %d registers, %d clock gates" $k $tx \
      [llength [lindex $tap_flops $k]] [llength [lindex $tap_gates $k]]]
  }
  # Gates with many registers take a stronger cell, since a gate's own delay adds to its tree's
  set upsized 0
  set large [[ord::get_db] findMaster $::rx_dte_large_gate]
  foreach iterm $gates {
    set inst [$iterm getInst]
    set out_net [[rx_dte_trunk_pin $inst out] getNet]
    if {$out_net ne "NULL" && [llength [$out_net getITerms]] > $::rx_dte_large_gate_sinks} {
      $inst swapMaster $large
      incr upsized
    }
  }
  puts "clock_trunk: $upsized clock gates with over $::rx_dte_large_gate_sinks registers become $::rx_dte_large_gate"
  global_connect
  puts [format "clock_trunk: root at (%.1f, %.1f) um, %d taps, %d gate nets" $root_x $trunk_y \
    $rx_dte_trunk_taps $gate_nets]
  return $tap_nets
}

# Nets that the tree builder gets: the taps' leaf nets, every net behind a clock gate, and the
# other clocks' pin nets
proc rx_dte_tree_nets {tap_nets other_ports} {
  set block [ord::get_db_block]
  set names {}
  foreach net $tap_nets {
    lappend names [$net getName]
  }
  foreach port $other_ports {
    lappend names [[[$block findBTerm $port] getNet] getName]
  }
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[rx_dte_trunk_pin $inst out] getNet]
    if {$net ne "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}
