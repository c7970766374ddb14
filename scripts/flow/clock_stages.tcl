source [file join [file dirname [info script]] clock_common.tcl]

# INPUTS
foreach variable {CHECK_ODB CHECK_CORNER} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "ERROR clock_stages: $variable is not set"
    exit 1
  }
}
set check_corner $::env(CHECK_CORNER)
if {$check_corner ni {slow fast}} {
  puts "ERROR clock_stages: CHECK_CORNER is $check_corner, not slow or fast"
  exit 1
}
set sdc_file [expr {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" ? $::env(CHECK_SDC) : $::env(RX_DTE_SDC)}]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
foreach file [list $::env(CHECK_ODB) $sdc_file {*}$spef_file] {
  if {![file exists $file]} {
    puts "ERROR clock_stages: $file does not exist"
    exit 1
  }
}

# DESIGN AND ONE CORNER
# Only this corner's Liberty is read, so that the latencies of the two corners do not mix
set ::env(CORNERS) $check_corner
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  puts "ERROR clock_stages: read_db: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "ERROR clock_stages: $::env(CHECK_ODB) holds no block"
  exit 1
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  puts "ERROR clock_stages: read_sdc: $message"
  exit 1
}

# PARASITICS
# The same choice as the clock-tree check: a given SPEF, else an extraction of a routed
# database, else the router's or the placer's estimate with clock wires on M5
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  puts "ERROR clock_stages: no clk port net"
  exit 1
}
set routed [expr {[[$clock_port getNet] getWire] ne "NULL"}]
set parasitics [rx_dte_clock_parasitics $spef_file $routed]

# STAGES
# A cell's stage follows from the names that clock_trunk.tcl gives, a clock gate from its
# master. A buffer that repair put into the pin's chain or the trunk stays in that stage, and
# every other buffer belongs to the leaves.
set stage_names {pin_to_root trunk taps gates leaves}
set stage_labels {
  pin_to_root "pin to root"
  trunk "trunk, root to taps"
  taps "taps, group and gate buffers"
  gates "clock gates"
  leaves "leaf buffers"
  gated_leaves "leaf buffers behind gates"
  sram "SRAM clock pins"
}

proc cell_stage {inst driver_stage} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return gates
  } elseif {[string match clktrunk_pin_* $name]} {
    return pin_to_root
  } elseif {[regexp {^clktrunk_[0-9]+_[0-9]+$} $name]} {
    return trunk
  } elseif {[regexp {^clktrunk_(tap|gate|group)_} $name]} {
    return taps
  } elseif {$driver_stage in {pin_to_root trunk}} {
    return $driver_stage
  }
  return leaves
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A routed net's length is the sum of its wire's path segments. The decoder's opcodes: 0 to 3
# start a path, a junction, a short or a virtual wire, 4 and 5 are points, 12 ends.
proc wire_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    } elseif {$op in {0 1 2 3}} {
      set last {}
    } elseif {$op in {4 5}} {
      set point [expr {$op == 4 ? [$decoder getPoint] : [lrange [$decoder getPoint_ext] 0 1]}]
      if {[llength $last]} {
        set total [expr {$total + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return $total
}

# An unrouted net's length is a rectilinear spanning tree over its pins
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [expr {[wire_length $wire] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  set distance [lrepeat $count 1e30]
  lset distance 0 0
  set done [lrepeat $count 0]
  set total 0.0
  for {set step 0} {$step < $count} {incr step} {
    set best -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $done $i] && ($best < 0 || [lindex $distance $i] < [lindex $distance $best])} {
        set best $i
      }
    }
    lset done $best 1
    set total [expr {$total + [lindex $distance $best]}]
    lassign [lindex $points $best] bx by
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $done $i]} {
        continue
      }
      lassign [lindex $points $i] px py
      set d [expr {abs($px - $bx) + abs($py - $by)}]
      if {$d < [lindex $distance $i]} {
        lset distance $i $d
      }
    }
  }
  return [expr {$total / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# WALK
# From the port through every buffer, inverter and clock gate. A segment runs from one
# stage boundary to the next: the port, the input pin of each cell whose stage differs from
# its driver's, and the sinks. Each segment end keeps its start, its stage and the cells that
# it passes.
set segments {}
set cells [dict create]
set lengths [dict create]
set sinks {}
set queue [list [list [$clock_port getNet] pin_to_root clk 0 0]]
set seen [dict create]
dict set lengths pin_to_root [net_length [$clock_port getNet]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net stage start depth gated
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set name [iterm_name $iterm]
    if {[$master isBlock] && $pin eq "clk"} {
      dict set segments $name [list $start $stage sram $depth $gated]
      lappend sinks [list $name sram rise]
      continue
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]] && $pin eq "CLK"} {
      set edge [expr {[regexp {^(DFFL|SDFL|DLL)} [$master getName]] ? "fall" : "rise"}]
      dict set segments $name [list $start $stage register $depth $gated]
      lappend sinks [list $name register $edge]
      continue
    }
    if {!([regexp {^(BUF|INV|CKINV|HB)} [$master getName]] || ([string match ICG* [$master getName]] && $pin eq "CLK"))} {
      continue
    }
    set output [output_iterm $inst]
    if {$output eq ""} {
      continue
    }
    set cell_stage [cell_stage $inst $stage]
    set row [expr {$cell_stage eq "leaves" && $gated ? "gated_leaves" : $cell_stage}]
    dict lappend cells $row [$inst getName]
    dict set lengths $row [expr {([dict exists $lengths $row] ? [dict get $lengths $row] : 0.0) + [net_length [$output getNet]]}]
    set behind_gate [expr {$gated || $cell_stage eq "gates"}]
    if {$cell_stage eq $stage} {
      lappend queue [list [$output getNet] $stage $start [expr {$depth + 1}] $behind_gate]
    } else {
      dict set segments $name [list $start $stage boundary $depth $gated]
      lappend queue [list [$output getNet] $cell_stage $name 1 $behind_gate]
    }
  }
}

# ARRIVALS
# The late arrival from the clk edge at the port, as the clock-tree check measures it
sta::find_timing
set arrival_of [dict create clk 0.0]
proc arrival {name edge} {
  global arrival_of
  if {[dict exists $arrival_of $name]} {
    return [dict get $arrival_of $name]
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return ""
  }
  set vertex [lindex [$pin vertices] 0]
  set path [expr {$vertex eq "NULL" ? "NULL" : [sta::vertex_worst_arrival_path_rf $vertex $edge max]}]
  if {$path eq "NULL" || [$path arrival] > 1e10} {
    return ""
  }
  set start [$path start_path]
  if {$start eq "NULL" || [get_full_name [$start pin]] ne "clk"} {
    return ""
  }
  set value [expr {([$path arrival] - [$start arrival]) * 1e12}]
  dict set arrival_of $name $value
  return $value
}

set edges [dict create]
foreach sink $sinks {
  dict set edges [lindex $sink 0] [lindex $sink 2]
}
set rows [dict create]
set missing {}
dict for {end segment} $segments {
  lassign $segment start stage kind depth gated
  set edge [expr {[dict exists $edges $end] ? [dict get $edges $end] : "rise"}]
  set end_arrival [arrival $end $edge]
  set start_arrival [arrival $start rise]
  if {$end_arrival eq "" || $start_arrival eq ""} {
    lappend missing $end
    continue
  }
  set row [expr {$kind eq "sram" ? "sram" : $stage}]
  if {$row eq "leaves" && $gated} {
    set row gated_leaves
  }
  dict lappend rows $row [list $end_arrival [expr {$end_arrival - $start_arrival}] $depth]
}

# REPORT
proc stats {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

set problems {}
if {[llength $missing]} {
  lappend problems "[llength $missing] segment ends without an arrival from clk ([lrange $missing 0 2])"
}
set register_count [llength [lsearch -all -index 1 $sinks register]]
set sram_count [llength [lsearch -all -index 1 $sinks sram]]
if {$register_count == 0} {
  lappend problems "no register clock pin on the clk tree"
}
if {$sram_count != 16} {
  lappend problems "$sram_count SRAM clock pins on the clk tree, 16 expected"
}
foreach stage [concat $stage_names sram] {
  if {![dict exists $rows $stage]} {
    lappend problems "stage '[dict get $stage_labels $stage]' has no segment"
  }
}
foreach stage $stage_names {
  if {![dict exists $cells $stage]} {
    lappend problems "stage '[dict get $stage_labels $stage]' has no cell"
  }
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "ERROR clock_stages: $problem"
  }
  exit 1
}

puts "CLOCK STAGES clk, $check_corner corner, [file tail $::env(CHECK_ODB)], $parasitics"
puts [format "%-26s %6s %5s %6s %9s | %-23s | %-23s" stage cells levels ends "wire um" \
  "arrival min/mean/max ps" "added min/mean/max ps"]
foreach stage [concat $stage_names gated_leaves sram] {
  if {![dict exists $rows $stage]} {
    continue
  }
  set entries [dict get $rows $stage]
  lassign [stats [lmap entry $entries {lindex $entry 0}]] arrival_min arrival_mean arrival_max
  lassign [stats [lmap entry $entries {lindex $entry 1}]] added_min added_mean added_max
  set levels [lindex [lsort -integer [lmap entry $entries {lindex $entry 2}]] end]
  if {$stage eq "sram"} {
    set count "-"
    set length "-"
  } else {
    set count [expr {[dict exists $cells $stage] ? [llength [lsort -unique [dict get $cells $stage]]] : 0}]
    set length [format %.0f [expr {[dict exists $lengths $stage] ? [dict get $lengths $stage] : 0.0}]]
  }
  puts [format "%-26s %6s %5d %6d %9s | %6.1f %7.1f %7.1f | %6.1f %7.1f %7.1f" \
    [dict get $stage_labels $stage] $count $levels [llength $entries] $length \
    $arrival_min $arrival_mean $arrival_max $added_min $added_mean $added_max]
}

# BY TAP
# Each sink is traced back to the entry of the taps stage, the register or gate tap of its
# slice, and listed under that slice
set by_tap [dict create]
set tap_entries [dict create]
foreach sink $sinks {
  lassign $sink name kind edge
  set value [arrival $name $edge]
  if {$value eq ""} {
    continue
  }
  set point $name
  while {[dict exists $segments $point]} {
    set point [lindex [dict get $segments $point] 0]
    if {[regexp {^clktrunk_(gate_)?tap_([0-9]+)[_0-9]*/} $point -> gate tap]} {
      dict lappend by_tap $tap $value
      dict set tap_entries $tap $point [arrival $point rise]
      break
    }
  }
}
if {[dict size $by_tap]} {
  puts [format "%-6s %7s %-15s %7s | %-23s" slice entries "entry ps" sinks "sinks min/mean/max ps"]
  foreach tap [lsort -integer [dict keys $by_tap]] {
    set entry_arrivals [lsort -real [dict values [dict get $tap_entries $tap]]]
    lassign [stats [dict get $by_tap $tap]] low mean high
    puts [format "%-6s %7d %-15s %7d | %6.1f %7.1f %7.1f" $tap [llength $entry_arrivals] \
      [format "%.1f to %.1f" [lindex $entry_arrivals 0] [lindex $entry_arrivals end]] \
      [llength [dict get $by_tap $tap]] $low $mean $high]
  }
}

puts "clock_stages: $register_count register and $sram_count SRAM clock pins in [dict size $segments] segments"
exit 0
