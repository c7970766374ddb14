set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow scripts band.tcl]
source [file join $script_dir .. flow scripts scan_common.tcl]

source [file join $script_dir flow verdict.tcl]

foreach variable {CHECK_ODB CHECK_SYNTH_STAT CHECK_SETTINGS} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    verdict inputs 0 "$variable is not set or names no file"
    finish
  }
}
if {[info exists ::env(CHECK_OPEN)]} {
  if {![file exists $::env(CHECK_OPEN)]} {
    verdict inputs 0 "CHECK_OPEN names no file"
    finish
  }
  read_open_items $::env(CHECK_OPEN) floorplan
}

# TARGETS
set target_utilization 52.0
set target_aspect 2.5
set target_die {0 0 451.284 181.714}
set target_core {1.026 1.080 450.252 180.630}
set die_area_max 82005.0
set channel_range {22.0 30.0}
set west_column_target 20.0
set west_column_tolerance 0.5
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set chain_count 16
set pclk_chain 15

# SETTINGS
# The flow's own settings first, then the platform's defaults for what they leave out
proc read_settings {path} {
  set values {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      if {![dict exists $values $name]} {
        dict set values $name $value
      }
    }
  }
  close $handle
  return $values
}
set settings [read_settings $::env(CHECK_SETTINGS)]
set platform [read_settings $::env(FLOW_HOME)/platforms/asap7/config.mk]
proc setting {name} {
  if {[dict exists $::settings $name]} {
    return [dict get $::settings $name]
  }
  if {[dict exists $::platform $name]} {
    return [dict get $::platform $name]
  }
  return ""
}

set handle [open $::env(CHECK_SYNTH_STAT)]
set synth_area ""
regexp {Chip area for module '\\?rx_dte':\s*([0-9.]+)} [read $handle] -> synth_area
close $handle

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set core_lx [band_micron [$core xMin]]
set core_ly [band_micron [$core yMin]]
set core_ux [band_micron [$core xMax]]
set core_uy [band_micron [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set die [$block getDieArea]

# UTILIZATION AND OUTLINE
proc same_box {text target} {
  if {[llength $text] != 4} {
    return 0
  }
  foreach value $text wanted $target {
    if {![string is double -strict $value] || abs($value - $wanted) > 0.0005} {
      return 0
    }
  }
  return 1
}
set die_setting [setting DIE_AREA]
set core_setting [setting CORE_AREA]
verdict settings:outline [expr {[same_box $die_setting $target_die] && [same_box $core_setting $target_core]}] \
  "DIE_AREA = $die_setting, CORE_AREA = $core_setting, fixed at $target_die and $target_core"
set die_box [list [band_micron [$die xMin]] [band_micron [$die yMin]] [band_micron [$die xMax]] [band_micron [$die yMax]]]
set die_area [expr {([lindex $die_box 2] - [lindex $die_box 0]) * ([lindex $die_box 3] - [lindex $die_box 1])}]
verdict outline:die [expr {[same_box $die_box $target_die] && [same_box [list $core_lx $core_ly $core_ux $core_uy] $target_core] \
  && $die_area <= $die_area_max}] \
  [format "die %.3f x %.3f um (%.0f um2), core %.3f x %.3f um" [lindex $die_box 2] [lindex $die_box 3] $die_area $core_width $core_height]
set ratio [expr {$core_width / $core_height}]
verdict outline:aspect [expr {abs($ratio - $target_aspect) / $target_aspect < 0.02}] \
  [format "core %.2f x %.2f um, %.3f:1, long side east-west" $core_width $core_height $ratio]
if {$synth_area eq ""} {
  verdict outline:utilization 0 "no chip area in $::env(CHECK_SYNTH_STAT)"
} else {
  set measured [expr {100.0 * $synth_area / ($core_width * $core_height)}]
  verdict outline:utilization [expr {abs($measured - $target_utilization) < 1.0}] \
    [format "synthesized cells and macros %.0f um2 fill %.2f%% of the core" $synth_area $measured]
}

# MACROS
set placements {}
set layout_error ""
if {[catch {set columns [band_columns]} layout_error]} {
  verdict macros:names 0 $layout_error
  set columns {}
} else {
  verdict macros:names 1 "[expr {2 * [llength $columns]}] macros found by name and master"
}

proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [band_micron [$box xMin]] [band_micron [$box yMin]] [band_micron [$box xMax]] [band_micron [$box yMax]]]
}

# Flush with the south edge means within one M4 pitch above it: the band raises the macros by
# less than that to put their pins on the M4 tracks
set south_tolerance 0.048
set order_ok 1
set order_notes {}
set previous_east ""
set channels {}
foreach column $columns {
  lassign $column kind label instances
  lassign $instances first second
  lassign [macro_box $first] first_lx first_ly first_ux first_uy
  lassign [macro_box $second] second_lx second_ly second_ux second_uy
  if {$kind eq "column"} {
    # Both handle cache ways stacked with the band's column gap (up to one track more, from the
    # pins' track snap), pins to the west
    set column_gap [expr {$second_ly - $first_uy}]
    if {[$first getOrient] ne "R0" || [$second getOrient] ne "R0" || abs($first_lx - $second_lx) > 0.001 \
        || $column_gap < $::band_column_gap - 0.001 || $column_gap > $::band_column_gap + $south_tolerance \
        || $first_ly < $core_ly - 0.001 || $first_ly - $core_ly > $south_tolerance} {
      set order_ok 0
      lappend order_notes [format "%s not stacked at the south edge facing west with a %.3f um gap (%.3f um)" \
        $label $::band_column_gap $column_gap]
    }
    set west_column [expr {$first_lx - $core_lx}]
    set east $first_ux
  } else {
    # West macro mirrored, east macro upright, both pin edges on the channel
    if {[$first getOrient] ne "MY" || [$second getOrient] ne "R0"} {
      set order_ok 0
      lappend order_notes "$label orientations [$first getOrient] [$second getOrient], expected MY R0"
    }
    if {$first_ly < $core_ly - 0.001 || $first_ly - $core_ly > $south_tolerance
        || abs($second_ly - $first_ly) > 0.001} {
      set order_ok 0
      lappend order_notes "$label not flush with the south edge"
    }
    lappend channels [expr {$second_lx - $first_ux}]
    set west $first_lx
    if {$previous_east ne "" && abs($west - $previous_east) > 0.001} {
      set order_ok 0
      lappend order_notes [format "%s stands %.3f um from its west neighbour, not back to back" $label [expr {$west - $previous_east}]]
    }
    set east $second_ux
  }
  set previous_east $east
}
if {[llength $columns]} {
  verdict macros:order $order_ok [expr {$order_ok ? "handle cache, walker levels, lane groups from west to east" : [join $order_notes "; "]}]
  set channel_ok 1
  foreach channel $channels {
    if {$channel < [lindex $channel_range 0] - 0.001 || $channel > [lindex $channel_range 1] + 0.001} {
      set channel_ok 0
    }
  }
  verdict macros:channels $channel_ok [format "channels %s um, allowed %s" [join [lmap c $channels {format %.3f $c}] " "] $channel_range]
  verdict macros:west_column [expr {abs($west_column - $west_column_target) <= $west_column_tolerance}] \
    [format "west column %.3f um, target %.1f" $west_column $west_column_target]
  verdict macros:east_edge [expr {abs($previous_east - $core_ux) < 0.001}] [format "band ends at %.3f, core at %.3f" $previous_east $core_ux]
}

# Every signal pin of a macro on an east-west layer has its centre on a track of that layer,
# so that detailed routing can reach it in the layer's own direction
set off_track {}
set macro_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "POWER" || [$mterm getSigType] eq "GROUND"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} continue
        set grid [$block findTrackGrid $layer]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        # Pin geometry is in the master's frame; mirroring about the y axis or none keeps y
        set orient [$inst getOrient]
        if {$orient ne "R0" && $orient ne "MY"} {
          lappend off_track "[$inst getName] orientation $orient"
          continue
        }
        set y [expr {[lindex [$inst getLocation] 1] + $centre}]
        incr macro_pins
        set on 0
        if {$grid ne "NULL"} {
          for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
            lassign [$grid getGridPatternY $i] origin count pitch
            if {$y >= $origin && ($y - $origin) % $pitch == 0 && ($y - $origin) / $pitch < $count} {
              set on 1
            }
          }
        }
        if {!$on} {
          lappend off_track "[$inst getName]/[$mterm getName] y [band_micron $y] on [$layer getName]"
        }
      }
    }
  }
}
verdict macros:pin_tracks [expr {$macro_pins > 0 && [llength $off_track] == 0}] \
  "$macro_pins macro pins on east-west layers, [llength $off_track] off their tracks [lrange $off_track 0 2]"

# CHANNEL BLOCKAGE
# No row and no cell in a pair channel outside its middle strip. Cells of a global placement
# are not yet legalized, so at that stage only the rows are judged.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "detailed"}]
if {$stage ni {global detailed}} {
  verdict inputs 0 "CHECK_STAGE is '$stage', not global or detailed"
  finish
}
set blocked [band_blocked_boxes]
set blocked_dbu [lmap box $blocked {lmap value $box {band_dbu $value}}]
proc in_blocked {bbox} {
  foreach box $::blocked_dbu {
    lassign $box x0 y0 x1 y1
    if {[$bbox xMax] > $x0 && [$bbox xMin] < $x1 && [$bbox yMax] > $y0 && [$bbox yMin] < $y1} {
      return 1
    }
  }
  return 0
}
set blocked_rows 0
foreach row [$block getRows] {
  if {[in_blocked [$row getBBox]]} {
    incr blocked_rows
  }
}
set blocked_cells {}
foreach inst [$block getInsts] {
  if {$stage eq "global" || [[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
  if {[in_blocked [$inst getBBox]]} {
    lappend blocked_cells [$inst getName]
  }
}
verdict macros:channel_blockage [expr {[llength $blocked] > 0 && $blocked_rows == 0 && [llength $blocked_cells] == 0}] \
  [format "%d blocked parts of the pair channels, %d rows and %d cells inside %s%s" [llength $blocked] $blocked_rows \
    [llength $blocked_cells] [lrange $blocked_cells 0 2] [expr {$stage eq "global" ? " (rows only, global placement)" : ""}]]

# HALOS
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set intruders {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [macro_box $inst]
  }
}
proc in_halo {object} {
  lassign [macro_box $object] lx ly ux uy
  foreach box $::macros {
    lassign $box mlx mly mux muy
    if {$ux > $mlx - $::halo_x + 0.001 && $lx < $mux + $::halo_x - 0.001 && $uy > $mly - $::halo_y + 0.001 && $ly < $muy + $::halo_y - 0.001} {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {$stage eq "global" || [[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
  if {[in_halo $inst]} {
    lappend intruders [$inst getName]
  }
}
# Rows are judged at every stage: none may reach into a macro's halo
foreach row [$block getRows] {
  if {[in_halo $row]} {
    lappend intruders "row [$row getName]"
  }
}
verdict halos [expr {$halo_x ne "" && $halo_x >= 1.0 && $halo_y >= 1.0 && [llength $intruders] == 0}] \
  "halo $halo_x x $halo_y um, [llength $intruders] cells or rows inside [lrange $intruders 0 4]"

# PINS
set band_top [expr {$core_ly + $::band_height}]
if {[llength $columns]} {
  set spans [lindex [band_layout] 1]
  set walker_west [lindex [dict get $spans level_0] 0]
  set walker_east [lindex [dict get $spans level_[expr {[band_level_count] - 1}]] 1]
} else {
  set walker_west $core_lx
  set walker_east $core_ux
}
set pin_faults {}
set pin_count 0
set westmost_south ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend pin_faults "$name has [llength $pins] shapes"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [band_micron [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [band_micron [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side ""
  if {[$box xMin] == [$die xMin]} { set side west }
  if {[$box xMax] == [$die xMax]} { set side east }
  if {[$box yMin] == [$die yMin]} { set side south }
  if {[$box yMax] == [$die yMax]} { set side north }
  switch -regexp -- $name {
    {^s_axis_} { set want west; set layers {M4 M6}; set ok [expr {$y >= $core_ly && $y <= $core_uy}] }
    {^m_axi_wr_} { set want east; set layers {M4 M6}; set ok [expr {$y >= $band_top && $y <= $core_uy}] }
    {^m_axi_rd_} { set want north; set layers {M5}; set ok [expr {$x >= $walker_west && $x <= $walker_east}] }
    default { set want south; set layers {M5}; set ok [expr {$x <= $core_lx + $west_column}] }
  }
  if {$side ne $want || $layer ni $layers || !$ok} {
    lappend pin_faults "$name on $side $layer at ([format %.2f $x], [format %.2f $y])"
  }
  if {$side eq "south" && ($westmost_south eq "" || $x < [lindex $westmost_south 1])} {
    set westmost_south [list $name $x]
  }
  incr pin_count
}
verdict pins:sides [expr {[llength $pin_faults] == 0}] "$pin_count pins, [llength $pin_faults] off their side, layer or span [lrange $pin_faults 0 4]"
verdict pins:clock_corner [expr {[lindex $westmost_south 0] eq "clk"}] "westmost south pin is [lindex $westmost_south 0]"

# ROUTING LAYERS
set min_layer [setting MIN_ROUTING_LAYER]
set max_layer [setting MAX_ROUTING_LAYER]
set clock_layer [setting MIN_CLK_ROUTING_LAYER]
set layer_ok [expr {$min_layer in $signal_layers && $max_layer in $signal_layers && ($clock_layer eq "" || $clock_layer in $signal_layers)}]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] ni $signal_layers} {
      incr high_wires
    }
  }
}
verdict routing:layers [expr {$layer_ok && $high_wires == 0}] "signals on $min_layer to $max_layer (clock from $clock_layer), $high_wires wire shapes above M7"

# SCAN CHAINS
# Each chain is traced from its scan_in port through buffers to the scan_out port
proc trace_loads {net pin_name} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[scan_is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq $pin_name} {
        lappend found [list inst $inst]
      }
    }
  }
  return $found
}

set synchronizers [scan_synchronizers]
set chained {}
set chain_faults {}
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    lappend chain_faults "no port scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set end ""
  while {1} {
    set loads [trace_loads $net SI]
    set flops [lsearch -all -inline -index 0 $loads inst]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set flop [lindex $flops 0 1]
      if {[dict exists $chained [$flop getName]]} {
        lappend chain_faults "chain $chain loops at [$flop getName]"
        break
      }
      dict set chained [$flop getName] $chain
      if {[dict exists $synchronizers [$flop getName]]} {
        lappend chain_faults "chain $chain holds synchronizer [$flop getName]"
      }
      dict set clocks [scan_clock_port $flop] 1
      incr length
      set net [[$flop findITerm QN] getNet]
      continue
    }
    if {[llength $flops] == 0 && [llength $ports] == 1} {
      set end [lindex $ports 0 1]
    } else {
      lappend chain_faults "chain $chain forks into [llength $flops] scan inputs and [llength $ports] ports"
    }
    break
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at $end"
  }
  set clock_names [dict keys $clocks]
  if {$chain == $pclk_chain && $clock_names ne "pclk"} {
    lappend chain_faults "chain $chain is clocked by $clock_names"
  }
  if {$chain != $pclk_chain && $clock_names ne "clk"} {
    lappend chain_faults "chain $chain is clocked by $clock_names"
  }
  lappend chain_lengths $length
}

set unchained 0
set plain 0
set scan_enable_faults 0
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_loads {}
foreach load [trace_loads $scan_enable SE] {
  if {[lindex $load 0] eq "inst"} {
    dict set enable_loads [[lindex $load 1] getName] 1
  }
}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[scan_is_scan_master $master_name]} {
    if {![dict exists $chained [$inst getName]]} {
      incr unchained
    }
    if {![dict exists $enable_loads [$inst getName]]} {
      incr scan_enable_faults
    }
  } elseif {[scan_twin $master_name] ne "" && ![dict exists $synchronizers [$inst getName]]} {
    incr plain
  }
}
verdict scan:chains [expr {[llength $chain_faults] == 0}] "lengths [join $chain_lengths " "] [lrange $chain_faults 0 4]"
verdict scan:full [expr {$unchained == 0 && $plain == 0}] "$unchained scan flops outside the chains, $plain plain flops outside the synchronizers"
verdict scan:enable [expr {$scan_enable_faults == 0}] "$scan_enable_faults scan flops not enabled from scan_en"

finish
