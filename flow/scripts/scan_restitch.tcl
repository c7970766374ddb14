source [file join [file dirname [info script]] scan_common.tcl]

# SCAN RESTITCH
# After the clock tree the chains keep their members and get a new order. A QN to SI hop has no
# logic, so it fails hold wherever the next flop is clocked later than the current one by more
# than its clock-to-QN allows. Falling-edge flops still lead, and each part runs in bins of late
# clock arrival, latest first. Inside a bin the flops follow the clock tree and their locations.

set restitch_start [clock milliseconds]
set block [ord::get_db_block]
set chain_count 16
set pclk_chain 15

# Scan inputs and scan_out ports that a net reaches through buffers, each with the buffers on
# the way
proc restitch_loads {start} {
  set found {}
  set pending [list [list $start {}]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net buffers
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $buffers]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[scan_is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [list [$output getNet] [concat $buffers [list $inst]]]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI" && [scan_is_scan_master [[$inst getMaster] getName]]} {
        lappend found [list inst $inst $buffers]
      }
    }
  }
  return $found
}

# Members of one chain from scan_in to scan_out, and the buffers on its links
proc restitch_trace {chain} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    error "scan restitch: no port scan_in\[$chain\]"
  }
  set net [$bterm getNet]
  set members {}
  set buffers {}
  set seen {}
  while {1} {
    set loads [restitch_loads $net]
    if {[llength $loads] != 1} {
      error "scan restitch: chain $chain reaches [llength $loads] scan inputs or ports after [llength $members] flops"
    }
    lassign [lindex $loads 0] kind object path
    lappend buffers {*}$path
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        error "scan restitch: chain $chain ends at [$object getName]"
      }
      return [list $members $buffers]
    }
    if {[dict exists $seen [$object getId]]} {
      error "scan restitch: chain $chain loops at [$object getName]"
    }
    dict set seen [$object getId] 1
    lappend members $object
    set net [[$object findITerm QN] getNet]
  }
}

proc restitch_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc restitch_port_point {name} {
  lassign [[[ord::get_db_block] findBTerm $name] getFirstPinLocation] found x y
  return [list $x $y]
}

# Manhattan length in um of every link of a chain, ports included
proc restitch_links {chain members} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths {}
  lassign [restitch_port_point "scan_in\[$chain\]"] px py
  foreach inst $members {
    lassign [restitch_point [$inst findITerm SI]] x y
    lappend lengths [expr {double(abs($x - $px) + abs($y - $py)) / $dbu}]
    lassign [restitch_point [$inst findITerm QN]] px py
  }
  lassign [restitch_port_point "scan_out\[$chain\]"] x y
  lappend lengths [expr {double(abs($x - $px) + abs($y - $py)) / $dbu}]
  return $lengths
}

proc restitch_sum {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return $total
}

proc restitch_percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# CHAINS AS STITCHED
set synchronizers [scan_synchronizers]
set chains {}
set link_buffers {}
set length_before 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [restitch_trace $chain] members buffers
  set wanted [expr {$chain == $pclk_chain ? "pclk" : "clk"}]
  foreach inst $members {
    if {[dict exists $synchronizers [$inst getName]]} {
      error "scan restitch: chain $chain holds synchronizer flop [$inst getName]"
    }
    set port [scan_clock_port $inst]
    if {$port ne $wanted} {
      error "scan restitch: [$inst getName] in chain $chain is clocked from '$port', not $wanted"
    }
  }
  foreach inst $buffers {
    dict set link_buffers [$inst getId] $inst
  }
  lappend chains $members
  set length_before [expr {$length_before + [restitch_sum [restitch_links $chain $members]]}]
}

# CLOCK ARRIVALS
# Late arrivals come from the slow corner and early ones from the fast corner. An SDFL flop is
# clocked by the falling edge at its pin.
sta::find_timing
proc restitch_arrival {pin edge min_max} {
  if {$pin eq "NULL"} {
    return ""
  }
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge $min_max]
  if {$path eq "NULL" || abs([$path arrival]) > 1e-6} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

set arrivals {}
set clock_to_output {}
foreach members $chains {
  foreach inst $members {
    set name [$inst getName]
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
    set clock_pin [sta::find_pin $name/CLK]
    set late [restitch_arrival $clock_pin $edge max]
    set early [restitch_arrival $clock_pin $edge min]
    if {$late eq "" || $early eq ""} {
      error "scan restitch: $name has no clock arrival"
    }
    dict set arrivals $name $late
    set output_pin [sta::find_pin $name/QN]
    set launch ""
    foreach output_edge {rise fall} {
      set arrival [restitch_arrival $output_pin $output_edge min]
      if {$arrival ne "" && ($launch eq "" || $arrival < $launch)} {
        set launch $arrival
      }
    }
    if {$launch ne ""} {
      lappend clock_to_output [expr {$launch - $early}]
    }
  }
}

# BIN WIDTH
# A hop to a flop clocked later by up to the clock-to-QN less the SI hold time, the 8 ps hold
# uncertainty and the flow's 5 ps hold margin still holds. Both come from the fast corner, the
# clock-to-QN from the early arrivals at every member and the hold time from the timing checks
# at a sample of the scan inputs. Arrivals at SS spread further than at FF, so the width is
# safe on the late arrivals that the bins use.
set sample {}
foreach members $chains {
  for {set index 0} {$index < [llength $members]} {incr index 16} {
    set pin [sta::find_pin [[lindex $members $index] getName]/SI]
    if {$pin ne "NULL"} {
      lappend sample $pin
    }
  }
}
set hold_times {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -to $sample \
    -group_path_count [llength $sample] -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {[$path_end check_role] eq "hold"} {
    lappend hold_times [expr {[$path_end margin] * 1e12}]
  }
}
if {[llength $clock_to_output] == 0 || [llength $hold_times] == 0} {
  error "scan restitch: no clock-to-QN or SI hold time at the fast corner"
}
set fast_clock_to_output [restitch_percentile $clock_to_output 0.1]
set fast_hold [restitch_percentile $hold_times 0.9]
set bin_width [expr {max(1.0, $fast_clock_to_output - $fast_hold - 13.0)}]
puts [format "Scan restitch: clock-to-QN %.1f ps and SI hold %.1f ps at the fast corner (10th and 90th percentiles), bins of %.1f ps" \
  $fast_clock_to_output $fast_hold $bin_width]

# ORDER
# Flops or branches are walked in columns of equal count, west to east or back, so that a column
# is about three times as long as its hops are wide. Of the four ways to start, the one whose
# first item lies nearest the end of the previous walk is taken.
proc restitch_serpentine {members previous} {
  lassign $previous px py
  set count [llength $members]
  set by_x [lsort -integer -index 1 $members]
  set by_y [lsort -integer -index 2 $members]
  set width [expr {max(1, [lindex $by_x end 1] - [lindex $by_x 0 1])}]
  set height [expr {max(1, [lindex $by_y end 2] - [lindex $by_y 0 2])}]
  set columns [expr {max(1, min($count, round(sqrt($count * $width / (3.0 * $height)))))}]
  set best {}
  set best_distance 0
  foreach reverse {0 1} {
    set ordered [expr {$reverse ? [lreverse $by_x] : $by_x}]
    foreach north {1 0} {
      set walk {}
      for {set column 0} {$column < $columns} {incr column} {
        set part [lrange $ordered [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
        set upward [expr {($column % 2 == 0) == $north}]
        lappend walk {*}[lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] -index 2 $part]
      }
      lassign [lindex $walk 0] item x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $walk
        set best_distance $distance
      }
    }
  }
  return $best
}

# Clock drivers from the port down to a flop's clock net, kept per net
array unset ::restitch_clock_paths
proc restitch_clock_path {net} {
  global restitch_clock_paths
  set name [$net getName]
  if {[info exists restitch_clock_paths($name)]} {
    return $restitch_clock_paths($name)
  }
  set path {}
  set driver [scan_net_driver $net]
  if {$driver ne ""} {
    set master [[$driver getMaster] getName]
    set input ""
    if {[string match ICG* $master]} {
      set input [[$driver findITerm CLK] getNet]
    } elseif {[scan_is_buffer $driver]} {
      set input [[$driver findITerm A] getNet]
    }
    if {$input ne "" && $input ne "NULL"} {
      set path [restitch_clock_path $input]
    }
    lappend path [$driver getName]
  }
  set restitch_clock_paths($name) $path
  return $path
}

# The early and late clock arrivals of one flop differ by 35 to 70 ps at FF, and a hop keeps that
# difference on the parts of both clock paths below their branch point, which no clock-to-QN
# covers. Inside a bin the flops are therefore walked down the clock tree: the flops under one
# driver stay together, the driver's branches follow each other in a serpentine of their centres,
# and the flops of one leaf net in a serpentine of their own.
proc restitch_tree_walk {members depth previous} {
  set branches {}
  foreach member $members {
    dict lappend branches [lindex $member 3 $depth] $member
  }
  if {[dict size $branches] == 1} {
    if {[lindex [dict keys $branches] 0] eq ""} {
      set walk [restitch_serpentine $members $previous]
      return [list $walk [lrange [lindex $walk end] 1 2]]
    }
    return [restitch_tree_walk $members [expr {$depth + 1}] $previous]
  }
  set centres {}
  dict for {driver branch} $branches {
    set sum_x 0
    set sum_y 0
    foreach member $branch {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    lappend centres [list $branch [expr {$sum_x / [llength $branch]}] [expr {$sum_y / [llength $branch]}]]
  }
  set walk {}
  foreach centre [restitch_serpentine $centres $previous] {
    lassign [restitch_tree_walk [lindex $centre 0] [expr {$depth + 1}] $previous] part previous
    lappend walk {*}$part
  }
  return [list $walk $previous]
}

# Bins take whole leaf nets, each at its latest member's arrival, so that no leaf net is split
set orders {}
set bin_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set nets {}
  foreach inst [lindex $chains $chain] {
    lassign [$inst getLocation] x y
    set falling [string match SDFL* [[$inst getMaster] getName]]
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend nets [list $falling [$clock_net getName]] \
      [list $inst $x $y [restitch_clock_path $clock_net] [dict get $arrivals [$inst getName]]]
  }
  set units {}
  dict for {key members} $nets {
    lappend units [list $members [lindex $key 0] [tcl::mathfunc::max {*}[lmap member $members {lindex $member 4}]]]
  }

  set previous [restitch_port_point "scan_in\[$chain\]"]
  set order {}
  foreach falling {1 0} {
    set part [lsort -real -decreasing -index 2 [lsearch -all -inline -index 1 $units $falling]]
    while {[llength $part]} {
      set floor [expr {[lindex $part 0 2] - $bin_width}]
      set size 0
      set members {}
      while {$size < [llength $part] && [lindex $part $size 2] >= $floor} {
        lappend members {*}[lindex $part $size 0]
        incr size
      }
      lassign [restitch_tree_walk $members 0 $previous] walk previous
      lappend order {*}$walk
      set part [lrange $part $size end]
      incr bin_total
    }
  }
  lappend orders [lmap entry $order {lindex $entry 0}]
}

# CONNECTIONS
# Each scan input and scan_out takes the previous flop's QN net directly, as at the stitch.
# Buffers on the old links that are left without a load go.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous [scan_link_chain $first [lindex $orders $chain]]
  scan_move_port [$block findBTerm "scan_out\[$chain\]"] $previous $chain
}

set removed_buffers 0
set changed 1
while {$changed} {
  set changed 0
  dict for {id inst} $link_buffers {
    set output_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      }
    }
    set loads 0
    if {$output_net ne "" && $output_net ne "NULL"} {
      incr loads [llength [$output_net getBTerms]]
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      if {$output_net ne "" && $output_net ne "NULL" && [llength [$output_net getITerms]] == 0} {
        odb::dbNet_destroy $output_net
      }
      dict unset link_buffers $id
      incr removed_buffers
      set changed 1
    }
  }
}

# PORT BUFFERS
# The placement stage gave every output port a buffer, and the new order moves each scan_out
# onto a flop's QN net beside its functional loads. Each port gets a buffer of its own again,
# at the flop that drives it, and the tree stage's placement legalizes it.
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set flop_net [$bterm getNet]
  set flop [scan_net_driver $flop_net]
  set buffer [odb::dbInst_create $block $port_master "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
  scan_move_port $bterm $port_net $chain
  [$buffer findITerm A] connect $flop_net
  [$buffer findITerm Y] connect $port_net
  lassign [$flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
# The new order drops the placement stage's scan_in buffers with the old links, and a scan_in
# port then meets its first flop directly (r36: scan_in[15]). Each scan_in port that drives anything
# but one buffer gets a buffer of its own again, at the port.
set core_ly [[$block getCoreArea] yMin]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set link_net [$bterm getNet]
  set sinks [$link_net getITerms]
  if {[llength $sinks] == 1 && [scan_is_buffer [[lindex $sinks 0] getInst]]} continue
  set buffer [odb::dbInst_create $block $port_master "scan_in_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_in_net_$chain"]
  $bterm disconnect
  if {[$link_net getName] eq [$bterm getName]} {
    $link_net rename "scan_in_link_$chain"
  }
  $bterm connect $port_net
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $link_net
  lassign [restitch_port_point "scan_in\[$chain\]"] x y
  $buffer setLocation $x $core_ly
  $buffer setPlacementStatus PLACED
}
global_connect

# CHECK
# The chains are traced again from the ports and must match the new order exactly
set length_after 0.0
set long_links 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [restitch_trace $chain] members buffers
  set before [llength [lindex $chains $chain]]
  if {[llength $members] != $before} {
    error "scan restitch: chain $chain has [llength $members] flops, $before before the new order"
  }
  if {$members ne [lindex $orders $chain]} {
    error "scan restitch: chain $chain does not trace in the new order"
  }
  set lengths [restitch_links $chain $members]
  set length_after [expr {$length_after + [restitch_sum $lengths]}]
  foreach length $lengths {
    if {$length > 20.0} {
      incr long_links
    }
  }
}
estimate_parasitics -placement

# CHAIN REPORT
set clocks {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend clocks [expr {$chain == $pclk_chain ? "pclk" : "clk"}]
}
scan_write_report $::env(REPORTS_DIR)/scan_chains_cts.rpt $orders $clocks
puts [format "Scan restitch: %d bins, scan links %.0f um before and %.0f um after, %d links over 20 um, %d link buffers removed, %.1f s" \
  $bin_total $length_before $length_after $long_links $removed_buffers [expr {([clock milliseconds] - $restitch_start) / 1000.0}]]
