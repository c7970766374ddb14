# GATES WITHOUT A TREE
# The gates of clk drive their registers directly, at most rx_dte_gate_split_sinks of them.
# A gate over that, such as a copy that the tree builder cloned itself, gets a tree here. A
# second run of the tree builder in the same session stops (CTS-0065).
proc rx_dte_bare_gate_nets {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {$flops > $::rx_dte_gate_split_sinks} {
      lappend names [$net getName]
    }
  }
  return $names
}
# A two-level tree of our own: sinks in groups of about twenty by position, a leaf buffer at
# each group's middle, and one buffer beside the gate that drives the leaf buffers
proc rx_dte_gate_tree {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set groups [expr {max(1, round([llength $sinks] / 20.0))}]
  set columns [expr {max(1, round(sqrt($groups)))}]
  set rows [expr {int(ceil($groups / double($columns)))}]
  set by_x [lsort -integer -index 0 $sinks]
  set per_column [expr {int(ceil([llength $by_x] / double($columns)))}]
  set source_inst ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source_inst [$iterm getInst]
    }
  }
  lassign [$source_inst getLocation] gx gy
  set top [odb::dbInst_create $block $master gatetree_top_[$source_inst getId]]
  $top setLocation $gx $gy
  $top setPlacementStatus PLACED
  set top_net [odb::dbNet_create $block gatetree_top_[$source_inst getId]_net]
  $top_net setSigType CLOCK
  [$top findITerm Y] connect $top_net
  set leaves 0
  for {set c 0} {$c < $columns} {incr c} {
    set column [lsort -integer -index 1 [lrange $by_x [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]]
    set per_row [expr {int(ceil([llength $column] / double($rows)))}]
    for {set r 0} {$r < $rows} {incr r} {
      set members [lrange $column [expr {$r * $per_row}] [expr {($r + 1) * $per_row - 1}]]
      if {[llength $members] == 0} {
        continue
      }
      set sx 0
      set sy 0
      foreach member $members {
        incr sx [lindex $member 0]
        incr sy [lindex $member 1]
      }
      set leaf [odb::dbInst_create $block $master gatetree_leaf_[$source_inst getId]_$leaves]
      $leaf setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
      $leaf setPlacementStatus PLACED
      set leaf_net [odb::dbNet_create $block gatetree_leaf_[$source_inst getId]_${leaves}_net]
      $leaf_net setSigType CLOCK
      [$leaf findITerm A] connect $top_net
      [$leaf findITerm Y] connect $leaf_net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      incr leaves
    }
  }
  [$top findITerm A] connect $net
  puts "post_cts: $net_name gets a tree of $leaves leaf buffers over [llength $sinks] sinks"
}

set bare [rx_dte_bare_gate_nets]
puts "post_cts: [llength $bare] clock gate nets without a tree"
foreach name $bare {
  rx_dte_gate_tree $name
}
global_connect
detailed_placement -max_displacement $::env(LEGAL_DISPLACEMENT)
set bare [rx_dte_bare_gate_nets]
if {[llength $bare] > 0} {
  error "post_cts: clock gate nets still without a tree: $bare"
}

# SRAM CLOCK PINS
# Each SRAM gets a buffer of its own beside its clock pin, fed from the nearest group net,
# which drives leaf buffers on a path of buffers only from the port. The SRAM is
# then clocked about with the registers around it, and its 25 fF stay off their leaf nets.
set ::rx_dte_sram_buffer BUFx12f_ASAP7_75t_SL

proc rx_dte_buffer_only_path {inst port_name} {
  set steps 0
  while {$steps < 64} {
    set master [$inst getMaster]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || ![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst $driver
    incr steps
  }
  return 0
}

proc rx_dte_leaf_parent_nets {port_name} {
  set parents [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clktrunk_leaf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [dict exists $parents [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[rx_dte_buffer_only_path $driver $port_name]} {
          dict set parents [$net getName] [list $net {*}[$driver getLocation]]
        }
      }
    }
  }
  return [dict values $parents]
}

set parents [rx_dte_leaf_parent_nets clk]
if {[llength $parents] == 0} {
  error "post_cts: no net of the clk tree drives leaf buffers"
}
set block [ord::get_db_block]
set sram_master [[ord::get_db] findMaster $::rx_dte_sram_buffer]
set joined 0
foreach entry $::rx_dte_sram_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach parent $parents {
    lassign $parent net px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  # Beside the macro's edge nearest the pin, left to the legalizer
  set box [$inst getBBox]
  set buffer [odb::dbInst_create $block $sram_master clksram_$joined]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set bx [expr {[$box xMin] - [$sram_master getWidth] - [$block getDbUnitsPerMicron] / 2}]
  } else {
    set bx [expr {[$box xMax] + [$block getDbUnitsPerMicron] / 2}]
  }
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block clksram_${joined}_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  puts "post_cts: $inst_name clk on its buffer from [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
  incr joined
}
if {$joined != 16} {
  error "post_cts: $joined SRAM clock pins joined the tree, expected 16"
}
global_connect

# TRUNK RULE
# The trunk's rule (double spacing) goes on before the estimate, as the routing hook asks
# for it (the same script again before global routing)
source [file join [file dirname [info script]] clock_routes.tcl]

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival, so the constraints are read again once
# the tree exists. ORFS clears SDC_FILE by this stage, so the path comes under its own name.
set ::clock_tree_built 1
source $::env(RX_DTE_SDC)
estimate_parasitics -placement
report_clock_min_period
source [file join [file dirname [info script]] scan_restitch.tcl]

# The split clock gates leave their enable nets unbuffered, and the flow's next repair_design
# comes only after global routing
repair_design_helper

# A first pass through routing may cap the repair's iterations
set repair_limit {}
if {[info exists ::env(RX_DTE_REPAIR_ITERATIONS)] && $::env(RX_DTE_REPAIR_ITERATIONS) ne ""} {
  set repair_limit [list -max_iterations $::env(RX_DTE_REPAIR_ITERATIONS)]
}
repair_timing_helper -setup {*}$repair_limit

# Hold repair may use the kit's delay cells, which the platform bars with the other weak cells.
# One of them gives the delay of several buffers in less area.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing_helper -hold {*}$repair_limit
detailed_placement -max_displacement $::env(LEGAL_DISPLACEMENT)
check_placement -verbose
