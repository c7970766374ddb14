source [file join [file dirname [file normalize [info script]]] verdict.tcl]
source [file join [file dirname [file normalize [info script]]] .. .. flow scripts band.tcl]

# TOLERANCES
# The distance, layer share and hold allowance are the figures of the bus plan's own check
set station_tolerance 25.0
set layer_share 0.80
set hold_buffers_per_pin 5

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  verdict bus_plan:inputs 0 "CHECK_ODB is not set or names no file"
  finish
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Positions are x from the west edge of the core, as in the plan
set core [$block getCoreArea]
set core_x [$core xMin]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
puts [format "INFO bus_plan: %s, core %.1f um wide (the plan's core is 449.2), %d signal nets with routed wire" \
  [file tail $::env(CHECK_ODB)] [expr {([$core xMax] - [$core xMin]) / double($dbu)}] $routed]

proc core_um {x} {
  return [expr {($x - $::core_x) / double($::dbu)}]
}

# PLANNED POSITIONS
# The plan places its stations by the macro band and the read data pins, so their x comes from
# the database. A channel's mouth is the middle of the gap between the two macros of its pair.
if {[catch {band_columns} columns]} {
  verdict bus_plan:inputs 0 "macro band not found in the database: $columns"
  finish
}
set band_west {}
set band_east {}
set mouth {}
set unplaced {}
foreach column $columns {
  lassign $column kind label instances
  set west_edges {}
  set east_edges {}
  foreach inst $instances {
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
    }
    lappend west_edges [core_um [[$inst getBBox] xMin]]
    lappend east_edges [core_um [[$inst getBBox] xMax]]
  }
  dict set band_west $label [tcl::mathfunc::min {*}$west_edges]
  dict set band_east $label [tcl::mathfunc::max {*}$east_edges]
  if {$kind eq "pair"} {
    dict set mouth $label [expr {([tcl::mathfunc::min {*}$east_edges] + [tcl::mathfunc::max {*}$west_edges]) / 2.0}]
  }
}
set rdata_x {}
foreach bterm [$block getBTerms] {
  if {[regexp {^m_axi_rd_rdata} [$bterm getName]] && [$bterm getFirstPinPlacementStatus] ne "NONE"} {
    set box [$bterm getBBox]
    lappend rdata_x [core_um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  }
}
if {[llength $unplaced] || [llength $rdata_x] == 0} {
  verdict bus_plan:inputs 0 "[llength $unplaced] macros unplaced, [llength $rdata_x] read data pins placed"
  finish
}
set last_level level_[expr {[band_level_count] - 1}]

# Planned x of each station, as the plan's station table gives it
set ingress_x [expr {[dict get $band_east handle_cache] / 2.0}]
set payload_west_x [dict get $band_west lane_0]
set scatter_x [dict get $band_west lane_3]
set fill_pins_x [expr {([tcl::mathfunc::min {*}$rdata_x] + [tcl::mathfunc::max {*}$rdata_x]) / 2.0}]
set walker_middle_x [expr {([dict get $mouth level_0] + [dict get $mouth $last_level]) / 2.0}]
puts [format "INFO bus_plan: planned x, ingress %.1f, payload span west end %.1f, scatter %.1f, read data pins %.1f, walker middle %.1f um" \
  $ingress_x $payload_west_x $scatter_x $fill_pins_x $walker_middle_x]
puts "INFO bus_plan: channel mouths [join [lmap {label x} $mouth {format "%s %.1f" $label $x}] ", "] um"

# REGISTER GROUPS
# Station registers by their RTL names, with the bit and the lane group of each. Synthesis
# names both payload stations station_data[0], bits 0 to 511 for station 1 and 512 to 1023 for
# station 2, whose bit k takes bit k of station 1.
set patterns {
  ingress         {^u_ingress\.(?:capture_data|g_skid\[\d+\]\.entry_data)\[(\d+)\]}
  payload         {^u_ingress\.station_data\[0\]\[(\d+)\]}
  payload_hold    {^u_payload_buffer\.hold_data\[(\d+)\]}
  window          {^u_scatter\.g_slot\[\d+\]\.g_lane\[(\d+)\]\.lane_data\[(\d+)\]}
  fill_1          {^u_walk_engine\.u_fill_unit\.beat_(?:data|resp|last)(?:\[(\d+)\])?\$}
  fill_2          {^u_walk_engine\.u_fill_unit\.node_(?:sums|entries)\[(\d+)\]}
  fill_3          {^u_walk_engine\.fill_(?:sums|entries|level|row|write)(?:\[(\d+)\])?\$}
  walk_station    {^u_scatter\.station(?:_valid)?(?:\[(\d+)\])?\$}
  rotator         {^u_scatter\.g_(?:merge|shift)_control\[(\d+)\]\.(?:high|low)_copy\[}
}
set groups {}
set group_of {}
set lane_of {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match u_* $name]} {
    continue
  }
  foreach {group pattern} $patterns {
    if {[regexp $pattern $name -> first second]} {
      if {$group eq "payload"} {
        set group [expr {$first < 512 ? "payload_1" : "payload_2"}]
        set first [expr {$first % 512}]
      }
      dict lappend groups $group $inst
      dict set group_of [$inst getName] $group
      if {$group eq "window" || $group eq "rotator"} {
        dict set lane_of [$inst getName] $first
      } elseif {$first ne ""} {
        dict set lane_of [$inst getName] [expr {$first / 128}]
      }
      break
    }
  }
}
foreach group [concat payload_1 payload_2 [dict keys $patterns]] {
  if {![dict exists $groups $group]} {
    dict set groups $group {}
  }
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc x_of {inst} {
  set box [$inst getBBox]
  return [expr {(([$box xMin] + [$box xMax]) / 2.0 - $::core_x) / $::dbu}]
}

# The cell that drives a net from behind any buffers and inverters
proc source_driver {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] NULL]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list [$inst getName] $net]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list [$inst getName] NULL]
    }
  }
  return [list loop NULL]
}

# END PINS
# A hop ends at the data pin of a register in one of its end groups, or at a write pin of one
# of its SRAMs
proc end_pin {iterm end_groups sram_pattern} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    set name [string map {\\ ""} [$inst getName]]
    return [expr {$sram_pattern ne "" && [regexp $sram_pattern $name] && [regexp {^(wd_in|addr_in|we_in|ce_in)} $pin]}]
  }
  if {![dict exists $::group_of [$inst getName]] || $pin ne "D"} {
    return 0
  }
  return [expr {[dict get $::group_of [$inst getName]] in $end_groups}]
}

# SCAN PINS
# Scan inputs are no load of a bus, and a buffer that only leads to them is no repeater
proc is_scan_pin {iterm} {
  return [expr {[[$iterm getMTerm] getName] in {SI SE}}]
}

set useful {}
proc leads_past_scan {net} {
  set name [$net getName]
  if {[dict exists $::useful $name]} {
    return [dict get $::useful $name]
  }
  dict set ::useful $name 0
  set result [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {$result} {
      break
    }
    if {![$iterm isInputSignal] || [is_scan_pin $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
      set result [leads_past_scan [output_net $inst]]
    } else {
      set result 1
    }
  }
  dict set ::useful $name $result
  return $result
}

# TRACE
# From each start net forward through buffers and inverters, and through at most `levels`
# other cells where the plan puts a select on the hop. Every net, repeater and select is
# counted once for the hop; the ends are counted for each start bit.
proc trace_hop {hop starts levels end_groups sram_pattern} {
  set nets {}
  set repeaters {}
  set selects {}
  set others {}
  set ends {}
  set reached 0
  set unloaded 0
  set sram_pins {}
  foreach start $starts {
    lassign $start net layer
    if {$net eq "NULL"} {
      incr unloaded
      continue
    }
    set queue [list [list $net $levels]]
    set seen {}
    set found 0
    set loads 0
    while {[llength $queue]} {
      lassign [lindex $queue 0] net left
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      if {![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] [list $net $layer]
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          dict set others "port [$bterm getName]" 1
          incr loads
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_scan_pin $iterm]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[end_pin $iterm $end_groups $sram_pattern]} {
          dict set ends "[$inst getName]/[[$iterm getMTerm] getName]" 1
          if {[[$inst getMaster] isBlock]} {
            dict set sram_pins "[$inst getName]/[[$iterm getMTerm] getName]" 1
          }
          set found 1
        } elseif {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
          if {![leads_past_scan [output_net $inst]]} {
            incr loads -1
            continue
          }
          dict set repeaters [$inst getName] 1
          lappend queue [list [output_net $inst] $left]
        } elseif {$left > 0 && ![is_register $inst] && ![[$inst getMaster] isBlock] && [output_net $inst] ne "NULL"} {
          dict set selects [$inst getName] 1
          lappend queue [list [output_net $inst] [expr {$left - 1}]]
        } else {
          dict set others "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])" 1
        }
      }
    }
    if {$found} {
      incr reached
    } elseif {$loads == 0} {
      incr unloaded
    }
  }
  return [dict create hop $hop bits [llength $starts] reached $reached unloaded $unloaded nets $nets \
    repeaters [dict size $repeaters] selects [dict size $selects] others [dict keys $others] \
    ends [dict size $ends] sram_pins [dict size $sram_pins]]
}

# Start nets of a hop: the outputs of its start registers, each with its planned horizontal layer
proc register_starts {group layers} {
  set starts {}
  foreach inst [dict get $::groups $group] {
    set lane [expr {[dict exists $::lane_of [$inst getName]] ? [dict get $::lane_of [$inst getName]] : 0}]
    lappend starts [list [output_net $inst] [lindex $layers [expr {min($lane, [llength $layers] - 1)}]]]
  }
  return $starts
}

# Start nets of a hop whose start is logic: the nets that drive the end registers, taken back
# through any repeaters to the cell that drives them
proc driver_starts {end_group layers} {
  set starts {}
  set cells {}
  foreach inst [dict get $::groups $end_group] {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [source_driver $net] driver source_net
    if {$source_net eq "NULL" || [dict exists $cells $driver]} {
      continue
    }
    dict set cells $driver 1
    set lane [expr {[dict exists $::lane_of [$inst getName]] ? [dict get $::lane_of [$inst getName]] : 0}]
    lappend starts [list $source_net [lindex $layers [expr {min($lane, [llength $layers] - 1)}]]]
  }
  return $starts
}

proc net_starts {pattern layer} {
  set starts {}
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp $pattern [string map {\\ ""} [$net getName]]]} {
      continue
    }
    lassign [source_driver $net] driver source_net
    if {$source_net eq "NULL" || [dict exists $cells $driver]} {
      continue
    }
    dict set cells $driver 1
    lappend starts [list $source_net $layer]
  }
  return $starts
}

proc port_starts {pattern layer} {
  set starts {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [regexp $pattern [$bterm getName]]} {
      set net [$bterm getNet]
      set loaded [expr {$net ne "NULL" && [llength [$net getITerms]] > 0}]
      lappend starts [list [expr {$loaded ? $net : "NULL"}] $layer]
    }
  }
  return $starts
}

proc sram_starts {pattern layer} {
  set starts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match rd_out* [[$iterm getMTerm] getName]]} {
        lappend starts [list [$iterm getNet] $layer]
      }
    }
  }
  return $starts
}

# ROUTED WIRE
# Length of each routed segment by layer, from the detailed routes in the database. A database
# without them gives the global router's guides instead, for information only.
set source_of_wire routed
proc wire_by_layer {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$::source_of_wire eq "guides"} {
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict incr lengths [[$guide getLayer] getName] [expr {abs(([$box xMax] - [$box xMin]) - ([$box yMax] - [$box yMin]))}]
      }
    }
    return $lengths
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        continue
      }
      set dx [expr {[$box xMax] - [$box xMin]}]
      set dy [expr {[$box yMax] - [$box yMin]}]
      dict incr lengths [[$box getTechLayer] getName] [expr {abs($dx - $dy)}]
    }
  }
  return $lengths
}

proc layer_shares {result} {
  set horizontal 0
  set on_plan 0
  set vertical 0
  set upright 0
  set by_layer {}
  foreach {name entry} [dict get $result nets] {
    lassign $entry net planned
    dict for {layer length} [wire_by_layer $net] {
      dict incr by_layer $layer $length
      set direction [[[[ord::get_db] getTech] findLayer $layer] getDirection]
      if {$direction eq "HORIZONTAL"} {
        incr horizontal $length
        if {$layer eq $planned} {
          incr on_plan $length
        }
      } else {
        incr vertical $length
        if {$layer in {M5 M7}} {
          incr upright $length
        }
      }
    }
  }
  set text {}
  foreach layer [lsort [dict keys $by_layer]] {
    lappend text [format "%s %.0f" $layer [expr {[dict get $by_layer $layer] / double($::dbu)}]]
  }
  return [list $horizontal $on_plan $vertical $upright [join $text ", "]]
}

# STATIONS
# Every register of a station must lie within the tolerance of its planned x
proc station_report {label insts planned} {
  if {[llength $insts] == 0} {
    return [list 0 "$label: no register found" "$label not found"]
  }
  set xs [lsort -real [lmap inst $insts {x_of $inst}]]
  set far 0
  foreach x $xs {
    if {abs($x - $planned) > $::station_tolerance} {
      incr far
    }
  }
  set median [lindex $xs [expr {[llength $xs] / 2}]]
  return [list [expr {$far == 0}] [format "%s: %d registers at x %.1f to %.1f um, median %.1f, plan %.0f, %d beyond %.0f um" \
    $label [llength $insts] [lindex $xs 0] [lindex $xs end] $median $planned $far $::station_tolerance] \
    [format "%s median x %.1f um (plan %.0f), %d of %d registers beyond" $label $median $planned $far [llength $insts]]]
}

proc lane_insts {group lane} {
  set insts {}
  foreach inst [dict get $::groups $group] {
    if {[dict get $::lane_of [$inst getName]] == $lane} {
      lappend insts $inst
    }
  }
  return $insts
}

proc start_cells {starts} {
  set cells {}
  foreach start $starts {
    set net [lindex $start 0]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend cells [$iterm getInst]
      }
    }
  }
  return $cells
}

# BUS REPORT
# Prints each hop against its plan and gives the verdicts of one bus
proc bus_report {bus budget hops stations} {
  set stations_ok 1
  set far {}
  foreach station $stations {
    lassign $station ok text short
    puts "INFO bus_plan:$bus:station $text"
    if {!$ok} {
      set stations_ok 0
      lappend far $short
    }
  }
  set structure_ok 1
  set missing {}
  set layers_ok 1
  set off_layer {}
  set unrouted {}
  set repeaters 0
  set hold_repeaters 0
  set hold_allowance 0
  foreach entry $hops {
    lassign $entry result planned_length planned_layer planned_repeaters judged planned_bits input_pins
    set hop [dict get $result hop]
    lassign [layer_shares $result] horizontal on_plan vertical upright by_layer
    set others [dict get $result others]
    set bits [dict get $result bits]
    set reached [dict get $result reached]
    set unloaded [dict get $result unloaded]
    puts [format "INFO bus_plan:%s:hop %s: %d bits, %d reach the next station, %d without a load, %d end pins, %d selects, %d loads off the bus %s" \
      $bus $hop $bits $reached $unloaded [dict get $result ends] [dict get $result selects] [llength $others] [lrange $others 0 2]]
    puts [format "INFO bus_plan:%s:hop %s: %d repeaters against %d planned, %d nets, wire %s um, plan %s um on %s" \
      $bus $hop [dict get $result repeaters] $planned_repeaters [dict size [dict get $result nets]] \
      [expr {$by_layer eq "" ? "none routed" : $by_layer}] $planned_length $planned_layer]
    if {$judged && ($bits == 0 || $reached + $unloaded != $bits)} {
      set structure_ok 0
      lappend missing "$hop [expr {$bits - $reached - $unloaded}] of $bits bits"
    }
    if {$judged && $planned_bits ne "" && $bits != $planned_bits} {
      set structure_ok 0
      lappend missing "$hop $bits bits found, $planned_bits planned"
    }
    if {$horizontal + $vertical == 0} {
      lappend unrouted $hop
      set ::source_of_wire guides
      lassign [layer_shares $result] horizontal on_plan vertical upright by_layer
      set ::source_of_wire routed
      if {$horizontal + $vertical > 0} {
        puts [format "INFO bus_plan:%s:hop %s: no routed wire, global route guides %s um, %.0f%% of the horizontal guides on %s, %.0f%% of the vertical on M5 and M7" \
          $bus $hop $by_layer [expr {100.0 * $on_plan / max($horizontal, 1)}] $planned_layer [expr {100.0 * $upright / max($vertical, 1)}]]
      }
    } else {
      set horizontal_share [expr {$horizontal ? double($on_plan) / $horizontal : 1.0}]
      set vertical_share [expr {$vertical ? double($upright) / $vertical : 1.0}]
      set text [format "%.0f%% of the horizontal wire on %s, %.0f%% of the vertical wire on M5 and M7" \
        [expr {100 * $horizontal_share}] $planned_layer [expr {100 * $vertical_share}]]
      puts "INFO bus_plan:$bus:hop $hop: $text"
      if {$horizontal_share < $::layer_share || $vertical_share < $::layer_share} {
        set layers_ok 0
        lappend off_layer "$hop $text"
      }
    }
    set hold_pins [expr {[dict get $result sram_pins] + ($input_pins eq "" ? 0 : $input_pins)}]
    if {$hold_pins} {
      incr hold_repeaters [dict get $result repeaters]
      incr hold_allowance [expr {$planned_repeaters + $::hold_buffers_per_pin * $hold_pins}]
    } else {
      incr repeaters [dict get $result repeaters]
    }
  }
  verdict bus_plan:$bus:stations $stations_ok \
    [expr {$stations_ok ? "[llength $stations] stations, every register within $::station_tolerance um of its planned x" : \
      "[llength $stations] stations, [llength $far] with registers beyond $::station_tolerance um of the planned x: [join $far "; "]"}]
  verdict bus_plan:$bus:structure $structure_ok \
    [expr {$structure_ok ? "every bit reaches its next station through buffers, inverters and the planned selects only" : "bits that do not reach the next station through buffers, inverters and the planned selects: [join $missing "; "]"}]
  set layer_text "at least [expr {round(100 * $::layer_share)}]% of the horizontal wire on the planned layer and of the vertical wire on M5 and M7"
  if {[llength $unrouted] || !$layers_ok} {
    set layer_text {}
    if {[llength $unrouted]} {
      lappend layer_text "not judged, [file tail $::env(CHECK_ODB)] has no routed wire on [join $unrouted ", "]"
    }
    if {!$layers_ok} {
      lappend layer_text "[join $off_layer "; "], [expr {round(100 * $::layer_share)}]% needed"
    }
    set layer_text [join $layer_text "; "]
  }
  verdict bus_plan:$bus:layers [expr {[llength $unrouted] == 0 && $layers_ok}] $layer_text
  verdict bus_plan:$bus:repeaters [expr {$repeaters <= $budget}] "$repeaters repeaters on the hops between registers, budget $budget"
  if {$hold_allowance} {
    verdict bus_plan:$bus:hold_buffers [expr {$hold_repeaters <= $hold_allowance}] \
      "$hold_repeaters buffers on the hops from input pins and into SRAM pins, allowance $hold_allowance (planned repeaters and $::hold_buffers_per_pin for each pin)"
  }
}

# PAYLOAD
proc mouths_from {x labels} {
  return [join [lmap label $labels {format %.0f [expr {abs([dict get $::mouth $label] - $x)}]}] ", "]
}

set lanes {M4 M4 M6 M6}
set hops [list \
  [list [trace_hop "ingress register to station 1" [register_starts ingress $lanes] 3 payload_1 ""] \
    [format %.0f [expr {$payload_west_x - $ingress_x}]] "M4, M6" 1024 1] \
  [list [trace_hop "station 1 to station 2" [register_starts payload_1 $lanes] 0 payload_2 ""] \
    [mouths_from $payload_west_x {lane_0 lane_1 lane_2 lane_3}] "M4, M6" 768 1] \
  [list [trace_hop "station 2 to the SRAM write data" [register_starts payload_2 {M4}] 2 payload_hold {^u_payload_buffer\.g_bank}] \
    "up to 59" M4 512 1]]
set stations [list [station_report "ingress register (start of the bus)" [dict get $groups ingress] $ingress_x] \
  [station_report "station 1" [dict get $groups payload_1] $payload_west_x]]
foreach lane {0 1 2 3} {
  lappend stations [station_report "station 2 lane group $lane" [lane_insts payload_2 $lane] [dict get $mouth lane_$lane]]
}
bus_report payload 2240 $hops [lrange $stations 1 end]
puts "INFO bus_plan:payload:start [lindex $stations 0 1]"

# WRITE DATA
set hops [list \
  [list [trace_hop "SRAM read data to the window register" [sram_starts {^u_payload_buffer\.} M4] 2 window ""] \
    [mouths_from $scatter_x {lane_0 lane_1 lane_2 lane_3}] M4 640 1]]
set stations {}
foreach lane {0 1 2 3} {
  lappend stations [station_report "window register lane group $lane" [lane_insts window $lane] $scatter_x]
}
bus_report write_data 800 $hops $stations

# NODE FILL
# Station 2 holds the node words only. The row, level and valid bit that station 3 takes with
# them come from the fill unit's own pointer and check registers, and are not traced. The hop
# from the pins takes hold buffers wherever the capture clock arrives after the mean arrival
# that the minimum input delay of 0 counts from, so it counts against the hold allowance, as the
# hops into SRAM pins do.
set pin_starts [port_starts {^m_axi_rd_r(data|resp|last)} M4]
set fill_spread [format "%.0f west, %.0f east, up to 59 into each channel" \
  [expr {$walker_middle_x - [dict get $mouth level_0]}] [expr {[dict get $mouth $last_level] - $walker_middle_x}]]
set hops [list \
  [list [trace_hop "north pins to station 1" $pin_starts 0 fill_1 ""] \
    "up to 75" M4 259 1 "" [llength $pin_starts]] \
  [list [trace_hop "station 2 to station 3" [register_starts fill_2 {M4}] 0 fill_3 ""] \
    [format %.0f [expr {abs($fill_pins_x - $walker_middle_x)}]] M4 267 1] \
  [list [trace_hop "station 3 to the SRAM write data" [register_starts fill_3 {M4}] 2 {} {^u_walk_engine\.g_level}] \
    $fill_spread M4 801 1]]
set stations [list [station_report "station 1" [dict get $groups fill_1] $fill_pins_x] \
  [station_report "station 2" [dict get $groups fill_2] $fill_pins_x] \
  [station_report "station 3" [dict get $groups fill_3] $walker_middle_x]]
bus_report node_fill 340 $hops $stations
puts "INFO bus_plan:node_fill: the handle entry hop from the fill unit to the handle cache is not traced"

# WALK RESULT
# The hop is found from the nets between the walk engine and the scatter, by their RTL names.
# The station stores line, dst, len, beat and release as they arrive. src reaches it only
# through the adders of the rotate amount and the crossing flag, and valid through the take
# condition, so neither is a bit of the hop.
set sequencer_starts [net_starts {^piece_(line|dst|len|beat|release)(\[\d+\])?$} M4]
set fields {}
foreach net [$block getNets] {
  if {[regexp {^piece_([a-z]+)} [$net getName] -> field]} {
    dict incr fields $field
  }
}
puts "INFO bus_plan:walk_result: nets found by name [join [lmap {field count} $fields {list $field $count}] ", "], plan line 58, dst 6, len 7, beat 9 and release 2 stored as they arrive"
set hops [list \
  [list [trace_hop "block sequencer to the station" $sequencer_starts 0 walk_station ""] \
    [format %.0f [expr {$scatter_x - $payload_west_x}]] M4 178 1 82]]
set stations [list [station_report "station" [dict get $groups walk_station] $scatter_x]]
bus_report walk_result 380 $hops $stations
puts "INFO bus_plan:walk_result:start [lindex [station_report "block sequencer (start of the bus)" [start_cells $sequencer_starts] $payload_west_x] 1]"

# ROTATOR CONTROLS
# The plan registers the decoded selects, 16 coarse and 8 fine for each lane group, 96 bits in
# all, and budgets 1,160 repeaters
set result [trace_hop "copies to the selects" [register_starts rotator {M4}] 0 {} ""]
verdict bus_plan:rotator:registers [expr {[dict get $result bits] == 96}] \
  "[dict get $result bits] copy registers of the rotate amount, 96 planned"
verdict bus_plan:rotator:repeaters [expr {[dict get $result bits] > 0 && [dict get $result repeaters] <= 1160}] \
  "[dict get $result repeaters] repeaters, budget 1160"

finish
