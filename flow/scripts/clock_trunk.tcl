# CLOCK TRUNK
# The plan's trunk for clk: a buffered wire from the pin to the root in the middle of the
# sinks, a branch buffer at the middle of each half, and from each branch buffer equal-delay
# wires to the taps of its half. Below each tap, tap buffers feed group buffers, which drive
# leaf buffers of ungated registers, and gate buffers, which drive clock gates. A gate drives
# its registers directly, so gated and ungated registers pass the same number of cells. Hook
# scripts are sourced inside a procedure, so the settings are global.
set ::rx_dte_trunk_buffer BUFx16f_ASAP7_75t_SL
set ::rx_dte_trunk_taps 8
set ::rx_dte_pin_spacing 100
set ::rx_dte_tap_loads 8
set ::rx_dte_tap_buffers 8
set ::rx_dte_group_leaves 12
set ::rx_dte_leaf_sinks 24
set ::rx_dte_leaf_buffer BUFx12f_ASAP7_75t_SL
set ::rx_dte_gate_group 12
set ::rx_dte_gate_buffer BUFx16f_ASAP7_75t_SL
set ::rx_dte_gate_master ICGx5_ASAP7_75t_SL
set ::rx_dte_gate_split_sinks 16
set ::rx_dte_gate_span 30
set ::rx_dte_clock_gates {}

proc rx_dte_trunk_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc rx_dte_trunk_place {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set px [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set py [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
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
  rx_dte_trunk_place $inst [rx_dte_trunk_um $x] [rx_dte_trunk_um $y]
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

# GROUPS BY POSITION
# Items are {x y payload} in database units. Each cut halves the longer side of the bounding
# box, so the groups stay compact and differ in size by one at most.
proc rx_dte_trunk_parts {items count} {
  if {$count <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set left [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * $left / double($count))}]
  return [concat [rx_dte_trunk_parts [lrange $sorted 0 [expr {$cut - 1}]] $left] \
    [rx_dte_trunk_parts [lrange $sorted $cut end] [expr {$count - $left}]]]
}

proc rx_dte_trunk_compact {items span} {
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  if {[llength $items] < 2
      || [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] <= $span} {
    return [list $items]
  }
  set parts {}
  foreach half [rx_dte_trunk_parts $items 2] {
    lappend parts {*}[rx_dte_trunk_compact $half $span]
  }
  return $parts
}

proc rx_dte_trunk_middle {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Items cut by position into parts of at most size each: {x y part} for each part that is not
# empty, with x and y its middle
proc rx_dte_trunk_clusters {items size} {
  set clusters {}
  if {[llength $items] == 0} {
    return $clusters
  }
  foreach part [rx_dte_trunk_parts $items [expr {int(ceil([llength $items] / double($size)))}]] {
    if {[llength $part] > 0} {
      lappend clusters [concat [rx_dte_trunk_middle $part] [list $part]]
    }
  }
  return $clusters
}

# GATE SPLIT
# A gate drives its registers without a tree, so one with too many or too spread registers
# is split into copies with the same enable, each placed at the middle of its share of the
# registers. Every gate on clk becomes the stronger SLVT gate, which drives a copy's load in
# about the time of a leaf buffer.
proc rx_dte_split_gate {inst} {
  set block [ord::get_db_block]
  $inst swapMaster [[ord::get_db] findMaster $::rx_dte_gate_master]
  lappend ::rx_dte_clock_gates $inst
  set out_net [[rx_dte_trunk_pin $inst out] getNet]
  if {$out_net eq "NULL"} {
    return 0
  }
  set sinks {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {[llength $sinks] == 0} {
    return 0
  }
  set parts {}
  set count [expr {int(ceil([llength $sinks] / double($::rx_dte_gate_split_sinks)))}]
  foreach part [rx_dte_trunk_parts $sinks $count] {
    lappend parts {*}[rx_dte_trunk_compact $part [rx_dte_trunk_um $::rx_dte_gate_span]]
  }
  if {[llength $parts] <= 1} {
    rx_dte_trunk_place $inst {*}[rx_dte_trunk_middle [lindex $parts 0]]
    return 0
  }
  set index 0
  foreach part $parts {
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split_$index"]
      lappend ::rx_dte_clock_gates $gate
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$gate findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [rx_dte_trunk_net "[$out_net getName]_split_$index"]
      [rx_dte_trunk_pin $gate out] connect $net
      foreach sink $part {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
    }
    rx_dte_trunk_place $gate {*}[rx_dte_trunk_middle $part]
    incr index
  }
  return [expr {[llength $parts] - 1}]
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

  # GATE SPLIT
  set split 0
  set copies 0
  foreach iterm [$source getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      set added [rx_dte_split_gate $inst]
      if {$added > 0} {
        incr split
        incr copies $added
      }
    }
  }
  puts "clock_trunk: $split clock gates split into $copies more copies"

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
  # with buffers at equal spacing
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set pin_x [expr {$pin_x / double($dbu)}]
  set pin_y [expr {$pin_y / double($dbu)}]
  set rise [expr {abs($trunk_y - $pin_y)}]
  set run [expr {abs($root_x - $pin_x)}]
  set length [expr {$rise + $run}]
  set pin_buffers [expr {max(1, round($length / $::rx_dte_pin_spacing))}]
  set net $source
  for {set k 0} {$k < $pin_buffers} {incr k} {
    set along [expr {$length * $k / double($pin_buffers)}]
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
  # The root drives a branch buffer at the middle of each half, and each branch buffer the
  # taps of its half. A branch reaches its near and far taps over 1/16 and 3/16 of the width,
  # which differ by a few picoseconds on M5, against a level of buffers for a binary tree.
  set root [rx_dte_trunk_buffer clktrunk_0_0 $root_x $trunk_y]
  [rx_dte_trunk_pin $root in] connect $net
  set root_net [rx_dte_trunk_net clktrunk_0_0_net]
  [rx_dte_trunk_pin $root out] connect $root_net
  set slice [expr {$width / $rx_dte_trunk_taps}]
  set half_taps [expr {$rx_dte_trunk_taps / 2}]
  set nodes {}
  foreach side {0 1} {
    set bx [expr {$x0 + $width * (2 * $side + 1) / 4.0}]
    set branch [rx_dte_trunk_buffer clktrunk_1_$side $bx $trunk_y]
    [rx_dte_trunk_pin $branch in] connect $root_net
    set branch_net [rx_dte_trunk_net clktrunk_1_${side}_net]
    [rx_dte_trunk_pin $branch out] connect $branch_net
    for {set k 0} {$k < $half_taps} {incr k} {
      lappend nodes [list [expr {$x0 + $slice * ($side * $half_taps + $k + 0.5)}] $branch_net]
    }
  }

  # TAPS
  # Slice k of the width belongs to tap k
  set tap_flops [lrepeat $rx_dte_trunk_taps {}]
  set tap_gates [lrepeat $rx_dte_trunk_taps {}]
  foreach iterm $flops {
    lassign [$iterm getAvgXY] found x y
    set k [expr {min($rx_dte_trunk_taps - 1, max(0, int(($x / double($dbu) - $x0) / $slice)))}]
    lset tap_flops $k [concat [lindex $tap_flops $k] [list [list $x $y $iterm]]]
  }
  foreach iterm $gates {
    lassign [$iterm getAvgXY] found x y
    set k [expr {min($rx_dte_trunk_taps - 1, max(0, int(($x / double($dbu) - $x0) / $slice)))}]
    lset tap_gates $k [concat [lindex $tap_gates $k] [list [list $x $y $iterm]]]
  }
  set group_nets {}
  set gate_nets 0
  set gate_group 0
  for {set k 0} {$k < $rx_dte_trunk_taps} {incr k} {
    lassign [lindex $nodes $k] tx branch_net
    set tap [rx_dte_trunk_buffer clktrunk_tap_$k $tx $trunk_y]
    [rx_dte_trunk_pin $tap in] connect $branch_net
    set tap_net [rx_dte_trunk_net clktrunk_tap_${k}_net]
    [rx_dte_trunk_pin $tap out] connect $tap_net

    # Ungated registers in leaves by position, leaves in groups, and the groups and gate buffers
    # shared out over the tap buffers of the slice. Every register then passes the tap, a tap
    # buffer, a group or gate buffer and a leaf buffer or clock gate.
    set sinks [lindex $tap_flops $k]
    set leaves [rx_dte_trunk_clusters $sinks $::rx_dte_leaf_sinks]
    set loads {}
    foreach cluster [rx_dte_trunk_clusters $leaves $::rx_dte_group_leaves] {
      lassign $cluster x y members
      lappend loads [list $x $y [list group $members]]
    }
    set gate_sinks [lindex $tap_gates $k]
    foreach cluster [rx_dte_trunk_clusters $gate_sinks $rx_dte_gate_group] {
      lassign $cluster x y members
      lappend loads [list $x $y [list gate $members]]
    }
    # At most rx_dte_tap_buffers on a tap, so that the taps of dense and sparse slices carry
    # about the same load and a dense slice's tap buffers take more loads each
    set tap_buffers 0
    set leaf_count 0
    set count [expr {max(1, min($::rx_dte_tap_buffers, int(ceil([llength $loads] / double($::rx_dte_tap_loads)))))}]
    foreach tap_set [rx_dte_trunk_parts $loads $count] {
      if {[llength $tap_set] == 0} {
        continue
      }
      lassign [rx_dte_trunk_middle $tap_set] sx sy
      set tap_buffer [rx_dte_trunk_buffer clktrunk_tap_${k}_$tap_buffers [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}]]
      [rx_dte_trunk_pin $tap_buffer in] connect $tap_net
      set tap_buffer_net [rx_dte_trunk_net clktrunk_tap_${k}_${tap_buffers}_net]
      [rx_dte_trunk_pin $tap_buffer out] connect $tap_buffer_net
      incr tap_buffers
      foreach entry $tap_set {
        lassign $entry gx gy load
        lassign $load kind members
        if {$kind eq "group"} {
          set name clktrunk_group_${k}_[llength $group_nets]
        } else {
          set name clktrunk_gate_${k}_$gate_group
        }
        set buffer [rx_dte_trunk_buffer $name [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}] $::rx_dte_gate_buffer]
        [rx_dte_trunk_pin $buffer in] connect $tap_buffer_net
        set buffer_net [rx_dte_trunk_net ${name}_net]
        [rx_dte_trunk_pin $buffer out] connect $buffer_net
        if {$kind eq "gate"} {
          foreach member $members {
            set iterm [lindex $member 2]
            $iterm disconnect
            $iterm connect $buffer_net
          }
          incr gate_group
          incr gate_nets
          continue
        }
        lappend group_nets $buffer_net
        foreach leaf $members {
          lassign $leaf lx ly part
          set leaf_buffer [rx_dte_trunk_buffer clktrunk_leaf_${k}_$leaf_count \
            [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] $::rx_dte_leaf_buffer]
          [rx_dte_trunk_pin $leaf_buffer in] connect $buffer_net
          set leaf_net [rx_dte_trunk_net clktrunk_leaf_${k}_${leaf_count}_net]
          [rx_dte_trunk_pin $leaf_buffer out] connect $leaf_net
          foreach sink $part {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $leaf_net
          }
          incr leaf_count
        }
      }
    }
    puts [format "clock_trunk: tap %d at x = %.1f um, %d registers in %d leaves, %d clock gates, %d tap buffers" \
      $k $tx [llength $sinks] [llength $leaves] [llength $gate_sinks] $tap_buffers]
  }
  global_connect
  puts [format "clock_trunk: root at (%.1f, %.1f) um, %d taps, %d register groups, %d gate nets" $root_x $trunk_y \
    $rx_dte_trunk_taps [llength $group_nets] $gate_nets]
}

# Nets that the tree builder gets: the other clocks' pin nets and the nets behind their clock
# gates. The gates of clk drive their registers directly.
proc rx_dte_tree_nets {other_ports} {
  set block [ord::get_db_block]
  set names {}
  foreach port $other_ports {
    lappend names [[[$block findBTerm $port] getNet] getName]
  }
  set clk_gates [dict create]
  foreach inst $::rx_dte_clock_gates {
    dict set clk_gates [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $clk_gates [$inst getName]]} {
      continue
    }
    set net [[rx_dte_trunk_pin $inst out] getNet]
    if {$net ne "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}
