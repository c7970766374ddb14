# INPUTS
foreach variable {DROP_ODB DROP_SDC DROP_SOURCES DROP_LIMITS DROP_DIR} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "ERROR drop: $variable is not set or names no file"
    exit 1
  }
}
if {![info exists ::env(DROP_LIBS)] || [llength $::env(DROP_LIBS)] == 0} {
  puts "ERROR drop: DROP_LIBS names no Liberty file"
  exit 1
}
foreach lib $::env(DROP_LIBS) {
  if {![file exists $lib]} {
    puts "ERROR drop: no Liberty file $lib"
    exit 1
  }
}
set spef [expr {[info exists ::env(DROP_SPEF)] ? $::env(DROP_SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
  puts "ERROR drop: no parasitics file $spef"
  exit 1
}
set volts [expr {[info exists ::env(DROP_VOLTS)] ? $::env(DROP_VOLTS) : 0.7}]
set activity [expr {[info exists ::env(DROP_ACTIVITY)] ? $::env(DROP_ACTIVITY) : 0.08}]

# Feed points and macro power, as the sign-off reads them
set file [open $::env(DROP_SOURCES)]
set sources_text [read $file]
close $file
set sources {}
foreach net_name {VDD VSS} {
  set start [string first "sources.$net_name" $sources_text]
  set end [string first "\n\]" $sources_text $start]
  if {$start < 0 || $end < 0} {
    puts "ERROR drop: $::env(DROP_SOURCES) has no list sources.$net_name"
    exit 1
  }
  set body [string range $sources_text $start $end]
  set list {}
  foreach {all layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $body] {
    lappend list [list $layer $x $y]
  }
  if {[llength $list] == 0} {
    puts "ERROR drop: sources.$net_name lists no point"
    exit 1
  }
  dict set sources $net_name $list
}

set file [open $::env(DROP_LIMITS)]
set limits_text [read $file]
close $file
if {![regexp {ir_drop_pct\s*=\s*([0-9.]+)} $limits_text -> limit_pct]} {
  puts "ERROR drop: $::env(DROP_LIMITS) has no ir_drop_pct"
  exit 1
}
if {![regexp {macro_mw\s*=\s*\{([^\}]*)\}} $limits_text -> body]} {
  puts "ERROR drop: $::env(DROP_LIMITS) has no macro_mw"
  exit 1
}
set macro_mw {}
foreach {all master value} [regexp -all -inline {(\w+)\s*=\s*([0-9.]+)} $body] {
  dict set macro_mw $master $value
}

# DESIGN
foreach lib $::env(DROP_LIBS) {
  read_liberty $lib
}
read_db $::env(DROP_ODB)
read_sdc $::env(DROP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The platform gives M8 and M9 no resistance. The sign-off takes 10 ohm/um at the minimum width
# on both, 0.4 ohm a square, above the extraction rules' figures.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "ERROR drop: no net $net_name"
    exit 1
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getResistance] <= 0} {
        puts "ERROR drop: layer [[$wire getTechLayer] getName] of $net_name has no resistance"
        exit 1
      }
    }
  }
}

# POWER
# The sign-off takes the activity of the workload run, which exists only for the final netlist.
# Data nets here toggle at one global rate, clocks at the SDC's periods. A rate of 0.08 gives r19's
# placed netlist, which has no clock tree yet, about the power that the sign-off measured on r13's
# routed block. Each SRAM gets the stated power on top of its Liberty figure, as in the sign-off.
set_power_activity -global -activity $activity -duty 0.5
set scene [sta::cmd_scene]
set macro_count 0
set stated_watts 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_mw $master]} continue
  set stated [expr {[dict get $macro_mw $master] * 1e-3}]
  set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$liberty + $stated}]
  set stated_watts [expr {$stated_watts + $stated}]
  incr macro_count
}
if {$macro_count == 0} {
  puts "ERROR drop: no instance of [dict keys $macro_mw]"
  exit 1
}
set liberty_watts 0.0
foreach inst [sta::network_leaf_instances] {
  set liberty_watts [expr {$liberty_watts + [lindex [sta::instance_power $inst $scene] 3]}]
}
puts [format "drop: power %.1f mW at %.2f V and data activity %.3f, of which %.1f mW stated for %d SRAMs" \
  [expr {($liberty_watts + $stated_watts) * 1e3}] $volts $activity [expr {$stated_watts * 1e3}] $macro_count]

# FEED POINTS
# The solver feeds a net over its block pins. The pins' metal stays as wires, and each feed
# point becomes a pin as wide as its strap and as long as that width.
proc covered {net layer box} {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
      if {[$wire xMin] <= [$box xMin] && [$wire yMin] <= [$box yMin] && [$wire xMax] >= [$box xMax] && [$wire yMax] >= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# Strap of the net under a feed point, or the nearest one at its height: the feed points follow
# the routed straps, and a placed or trial grid can put them a little apart
proc strap_at {net layer x y} {
  set best ""
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
      if {[$layer getDirection] eq "VERTICAL"} {
        if {$y < [$wire yMin] || $y > [$wire yMax]} continue
        set distance [expr {abs(([$wire xMin] + [$wire xMax]) / 2 - $x)}]
      } else {
        if {$x < [$wire xMin] || $x > [$wire xMax]} continue
        set distance [expr {abs(([$wire yMin] + [$wire yMax]) / 2 - $y)}]
      }
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $wire $distance]
      }
    }
  }
  return $best
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set kept [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {![covered $net [$box getTechLayer] $box]} {
          odb::dbSBox_create $kept [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net ${net_name}_feed]
  }
  set bpin [odb::dbBPin_create $bterm]
  set moved 0.0
  foreach point [dict get $sources $net_name] {
    lassign $point layer_name x y
    set layer [$tech findLayer $layer_name]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set found [strap_at $net $layer $x $y]
    if {$found eq ""} {
      puts [format "ERROR drop: no %s wire of %s reaches the feed point at %.3f %.3f" $layer_name $net_name \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      exit 1
    }
    lassign $found strap distance
    set moved [expr {max($moved, $distance / double($dbu))}]
    if {[$layer getDirection] eq "VERTICAL"} {
      set half [expr {[$strap getDX] / 2}]
      odb::dbBox_create $bpin $layer [$strap xMin] [expr {$y - $half}] [$strap xMax] [expr {$y + $half}]
    } else {
      set half [expr {[$strap getDY] / 2}]
      odb::dbBox_create $bpin $layer [expr {$x - $half}] [$strap yMin] [expr {$x + $half}] [$strap yMax]
    }
  }
  puts [format "drop: %d feed points on %s, at most %.3f um from the strap centres" \
    [llength [dict get $sources $net_name]] $net_name $moved]
  $bpin setPlacementStatus FIRM
}

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [string map {\\ ""} [$inst getName]] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# Place of a point: over a macro, in the channel between two, or in the logic
proc place_of {x y macros} {
  set west ""
  set east ""
  foreach macro $macros {
    lassign $macro name x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return "over $name"
    }
    if {$y < $y0 || $y > $y1} continue
    if {$x1 < $x && ($west eq "" || $x1 > [lindex $west 3])} {
      set west $macro
    }
    if {$x0 > $x && ($east eq "" || $x0 < [lindex $east 1])} {
      set east $macro
    }
  }
  if {$west ne "" && $east ne ""} {
    return [format "in the %.1f um channel between %s and %s" [expr {[lindex $east 1] - [lindex $west 3]}] \
      [lindex $west 0] [lindex $east 0]]
  }
  if {$west ne "" || $east ne ""} {
    return "beside [lindex [expr {$west ne "" ? $west : $east}] 0]"
  }
  return "in the logic band"
}

set columns [expr {int(ceil([[$block getDieArea] xMax] / double($dbu)))}]
set rows [expr {int(ceil([[$block getDieArea] yMax] / double($dbu)))}]
set limit_mv [expr {$volts * $limit_pct * 10.0}]
foreach net_name {VDD VSS} {
  set csv [file join $::env(DROP_DIR) $net_name.voltage.csv]
  file delete $csv
  analyze_power_grid -net $net_name -voltage_file $csv
  if {![file exists $csv]} {
    puts "ERROR drop: the solver wrote no $csv"
    exit 1
  }
  set nominal [expr {$net_name eq "VDD" ? $volts : 0.0}]
  set file [open $csv]
  gets $file
  set worst -1.0
  set count 0
  array unset map
  while {[gets $file line] >= 0} {
    lassign [split $line ","] inst term layer x y voltage
    set drop [expr {abs($voltage - $nominal)}]
    incr count
    if {$drop > $worst} {
      set worst $drop
      set worst_at [list $inst $x $y]
    }
    set key [expr {int($x)}],[expr {int($y)}]
    if {![info exists map($key)] || $map($key) < $drop} {
      set map($key) $drop
    }
  }
  close $file
  if {$count == 0} {
    puts "ERROR drop: $csv holds no node"
    exit 1
  }
  set ::drop_map($net_name) [array get map]
  array unset coarse
  foreach {key drop} [array get map] {
    lassign [split $key ","] column row
    set coarse_key [expr {$column / 10}],[expr {$row / 30}]
    if {![info exists coarse($coarse_key)] || $coarse($coarse_key) < $drop} {
      set coarse($coarse_key) $drop
    }
  }
  puts "drop: worst mV on $net_name in bins of 10 x 30 um, north row first"
  for {set row [expr {($rows - 1) / 30}]} {$row >= 0} {incr row -1} {
    set text [format "drop: %5d" [expr {$row * 30}]]
    set filled 0
    for {set column 0} {$column <= ($columns - 1) / 10} {incr column} {
      if {[info exists coarse($column,$row)]} {
        append text [format "%4.0f" [expr {$coarse($column,$row) * 1e3}]]
        incr filled
      } else {
        append text "   ."
      }
    }
    if {$filled > 0} {
      puts $text
    }
  }
  lassign $worst_at inst x y
  puts [format "DROP %s %.2f %% (%.1f mV, limit %.1f mV) at %.1f %.1f um, %s, cell %s" $net_name \
    [expr {$worst / $volts * 100}] [expr {$worst * 1e3}] $limit_mv $x $y [place_of $x $y $macros] [string map {\\ ""} $inst]]
}

# MAP
# One pixel a micron, both rails side by side, each bin at its worst node. Blue is no drop, red the
# limit, white above it. Macro outlines are grey.
proc colour {drop limit} {
  set f [expr {$drop / $limit}]
  if {$f > 1.0} {
    return [list 255 255 255]
  }
  set r [expr {int(255 * min(1.0, 2 * $f))}]
  set g [expr {int(255 * (1 - abs(2 * $f - 1)))}]
  set b [expr {int(255 * max(0.0, 1 - 2 * $f))}]
  return [list $r $g $b]
}

proc png_chunk {type data} {
  set body [binary format a4 $type]$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set gap 4
set width [expr {2 * $columns + $gap}]
set limit [expr {$limit_mv * 1e-3}]
set outline {}
foreach macro $macros {
  lassign $macro name x0 y0 x1 y1
  for {set x [expr {int($x0)}]} {$x <= int($x1)} {incr x} {
    dict set outline $x,[expr {int($y0)}] 1
    dict set outline $x,[expr {int($y1)}] 1
  }
  for {set y [expr {int($y0)}]} {$y <= int($y1)} {incr y} {
    dict set outline [expr {int($x0)}],$y 1
    dict set outline [expr {int($x1)}],$y 1
  }
}
array set vdd $::drop_map(VDD)
array set vss $::drop_map(VSS)
set pixels ""
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  append pixels [binary format c 0]
  foreach net_name {vdd vss} {
    for {set column 0} {$column < $columns} {incr column} {
      set key $column,$row
      if {[dict exists $outline $key]} {
        append pixels [binary format ccc 128 128 128]
      } elseif {[info exists ${net_name}($key)]} {
        append pixels [binary format ccc {*}[colour [set ${net_name}($key)] $limit]]
      } else {
        append pixels [binary format ccc 0 0 0]
      }
    }
    if {$net_name eq "vdd"} {
      append pixels [string repeat [binary format ccc 0 0 0] $gap]
    }
  }
}
set png [file join $::env(DROP_DIR) drop_map.png]
set file [open $png wb]
puts -nonewline $file "\x89PNG\r\n\x1a\n"
puts -nonewline $file [png_chunk IHDR [binary format IIccccc $width $rows 8 2 0 0 0]]
puts -nonewline $file [png_chunk IDAT [zlib compress $pixels]]
puts -nonewline $file [png_chunk IEND ""]
close $file
puts "drop: map $png (VDD west, VSS east), voltages in [file join $::env(DROP_DIR) VDD.voltage.csv] and VSS.voltage.csv"
