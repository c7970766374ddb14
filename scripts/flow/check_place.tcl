source [file join [file dirname [file normalize [info script]]] verdict.tcl]

foreach variable {CHECK_ODB CHECK_SDC CHECK_MODE} {
  if {![info exists ::env($variable)] || ($variable ne "CHECK_MODE" && ![file exists $::env($variable)])} {
    verdict inputs 0 "$variable is not set or names no file"
    finish
  }
}
set mode $::env(CHECK_MODE)

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# CONSTRAINTS
# Every name in the SDC must match an object, and every endpoint must be constrained
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::teeStringEnd]
set unmatched {}
foreach line [split $messages "\n"] {
  if {[regexp {WARNING STA-[0-9]+\].*(not found|no valid objects)} $line]} {
    lappend unmatched [string trim $line]
  }
}
verdict sdc:$mode:names [expr {[llength $unmatched] == 0}] "[llength $unmatched] names that match nothing [lrange $unmatched 0 2]"

estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
set problems {}
set unconstrained {}
set listing ""
foreach line [split $messages "\n"] {
  if {[regexp {^Warning: There (is|are) ([0-9]+) (.*)$} [string trim $line] -> verb count what]} {
    lappend problems [list $count $what]
    set listing [expr {[string match "unconstrained endpoint*" $what] ? "endpoints" : ""}]
  } elseif {$listing eq "endpoints" && [regexp {^\s+(\S+)$} $line -> pin_name]} {
    lappend unconstrained $pin_name
  }
}

# check_setup lists every endpoint that no clocked path reaches. Three kinds of them are timed
# or left untimed on purpose, and are counted apart:
# - endpoints that only a set_max_delay bounds, such as the first scan flop of a chain in func
# - handshake outputs whose only live paths start at a reset port, as in shift where test_mode
#   bypasses the reset synchronizers; the SDC leaves those port to port paths untimed
# - in shift, registers behind clock gates: OpenSTA passes no clock edge through a gate whose SE
#   is held at 1, so those registers are unclocked here, though sign-off times them
proc behind_clock_gate {inst_name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc pin_instance {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

proc endpoint_kind {pin_name mode} {
  if {[string first / $pin_name] < 0} {
    set endpoint [get_ports $pin_name]
  } else {
    set endpoint [get_pins $pin_name]
    if {$mode eq "shift" && [behind_clock_gate [pin_instance $pin_name]]} {
      return gated
    }
  }
  set starts [get_fanin -to $endpoint -startpoints_only -flat]
  set reset_starts 1
  set gated_starts [expr {$mode eq "shift"}]
  foreach start $starts {
    set start_name [get_full_name $start]
    if {$start_name ni {rst_n presetn}} {
      set reset_starts 0
    }
    if {![string match */CLK $start_name] || ![behind_clock_gate [pin_instance $start_name]]} {
      set gated_starts 0
    }
  }
  if {[llength $starts] && $gated_starts} {
    return gated
  }
  if {[llength [find_timing_paths -to $endpoint -path_delay max]] > 0} {
    return bounded
  }
  if {[llength $starts] && $reset_starts} {
    return reset
  }
  return open
}

set kinds {bounded 0 reset 0 gated 0 open 0}
set remaining {}
foreach pin_name $unconstrained {
  set kind [endpoint_kind $pin_name $mode]
  dict incr kinds $kind
  if {$kind eq "open"} {
    lappend remaining $pin_name
  }
}

set kept {}
foreach problem $problems {
  lassign $problem count what
  if {[string match "unconstrained endpoint*" $what]} {
    set count [llength $remaining]
    set what "unconstrained endpoints [lrange $remaining 0 4]"
  }
  if {$count > 0} {
    lappend kept [list $count $what]
  }
}
set problems $kept
set notes {}
if {[dict get $kinds bounded]} {
  lappend notes "[dict get $kinds bounded] endpoints bounded by set_max_delay alone"
}
if {[dict get $kinds reset]} {
  lappend notes "[dict get $kinds reset] outputs reached from the resets alone"
}
if {[dict get $kinds gated]} {
  lappend notes "[dict get $kinds gated] endpoints behind clock gates held open by scan_en (unclocked in OpenSTA, timed by sign-off)"
}
set summary [lmap problem $problems {join $problem " "}]
verdict sdc:$mode:constrained [expr {[llength $problems] == 0}] \
  "check_setup: [expr {[llength $problems] ? [join $summary "; "] : "clean"}][expr {[llength $notes] ? ", [join $notes ", "]" : ""}]"

if {$mode ne "flow"} {
  finish
}

# MACROS
# Macros lie inside the core, on the manufacturing grid, fixed, and overlap nothing
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend faults "[$inst getName] is off the manufacturing grid"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  lassign [lindex $macros $first] name lx ly ux uy
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    lassign [lindex $macros $second] other olx oly oux ouy
    if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
      lappend faults "$name overlaps $other"
    }
  }
}
verdict macros:legal [expr {[llength $macros] > 0 && [llength $faults] == 0}] "[llength $macros] macros, [llength $faults] faults [lrange $faults 0 3]"

# CI stops at global placement, where cells are not yet on their rows. Legality is then left to
# the detailed placement, which make signoff checks.
set global_stage [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "global"}]
if {$global_stage} {
  puts "INFO placement:legal: not judged on a global placement"
} else {
  set ok [expr {![catch {check_placement -verbose} message]}]
  verdict placement:legal $ok [expr {$ok ? "check_placement clean" : $message}]
}

# SUPPLY
# Every supply pin sits on its net and each net reaches the grid
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply:pins [expr {[llength $loose] == 0}] "[llength $loose] supply pins off their net [lrange $loose 0 3]"
# Off their rows, cells don't touch the rails yet, so a global placement is checked for the grid
# alone (-floorplanning)
set grid_options {}
if {$global_stage} {
  set grid_options -floorplanning
}
foreach net_name {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net_name {*}$grid_options} message]}]
  verdict supply:grid:$net_name $ok [expr {$ok ? [join [list check_power_grid {*}$grid_options clean]] : $message}]
}

finish
