# REPAIR ROUNDS
# Procedures shared by the repair on the global route (post_global_route.tcl) and the ECO stage
# on the routed block (eco.tcl). Each caller sets ::repair_report, the report that the figures
# go to, and ::repair_tag, the prefix of its log lines.

# PARASITICS
# The caller's parasitics are written as SPEF and read into every corner. The placement estimate
# comes first: the SPEF then replaces it on every net, and the repair estimates the nets that it
# changes from placement. Without it the repair falls back to wire load models (EST-0027).
# Source is 'extraction' (the routed wires, with the platform's rules), 'global_routing', or
# 'written' (the extraction's file again, for wires that have not changed since).
proc repair_parasitics {source spef} {
  set files {}
  if {$source eq "written"} {
    foreach corner $::env(CORNERS) {
      dict set files $corner $spef
    }
  } elseif {$source eq "extraction"} {
    log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
    log_cmd write_spef $spef
    foreach corner $::env(CORNERS) {
      dict set files $corner $spef
    }
  } elseif {$source eq "global_routing"} {
    # The estimate writes one file a corner, named after the corner
    set root [file rootname $spef]
    foreach corner $::env(CORNERS) {
      dict set files $corner ${root}_${corner}.spef
      file delete ${root}_${corner}.spef
    }
    log_cmd estimate_parasitics -global_routing -spef_file $spef
  } else {
    error "$::repair_tag: unknown parasitics source $source"
  }
  dict for {corner file} $files {
    if {![file exists $file] || [file size $file] == 0} {
      error "$::repair_tag: no parasitics written to $file"
    }
  }
  log_cmd estimate_parasitics -placement
  dict for {corner file} $files {
    log_cmd read_spef -corner $corner $file
  }
}

# FIGURES
# Setup at the slow corner, hold at both, and the electrical limits. The report returns the
# number of endpoints and pins that miss.
proc repair_counts {} {
  return [dict create \
    setup [sta::endpoint_violation_count max] \
    hold [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
}

proc repair_report {title} {
  set report $::repair_report
  set channel [open $report a]
  puts $channel "\n[string toupper $title]"
  close $channel
  puts "$::repair_tag: $title"
  tee -file $report -append {report_checks -path_delay max -scenes slow -format end -group_path_count 5}
  tee -file $report -append {report_tns -max}
  tee -file $report -append {report_checks -path_delay min -scenes fast -format end -group_path_count 5}
  tee -file $report -append {report_checks -path_delay min -scenes slow -format end -group_path_count 5}
  tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout}

  set counts [repair_counts]
  set channel [open $report a]
  dict for {check count} $counts {
    puts $channel "$check violation count $count"
    puts "$::repair_tag: $check violation count $count"
  }
  close $channel
  return [tcl::mathop::+ {*}[dict values $counts]]
}

# STATE BEFORE THE REPAIR
# Master, origin and orientation of every cell, and the pins of every signal net, so that
# the nets whose pins changed or moved can be found after the repair
proc repair_cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

proc repair_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc repair_state {} {
  set start [clock seconds]
  set ::repair_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::repair_cells [$inst getName] [repair_cell_state $inst]
  }
  set ::repair_nets [dict create]
  set ::repair_wired [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set ::repair_nets [$net getName] [repair_net_pins $net]
      if {[$net getWire] ne "NULL"} {
        dict set ::repair_wired [$net getName] 1
      }
    }
  }
  puts "$::repair_tag: state of [dict size $::repair_cells] cells and [dict size $::repair_nets] nets, [expr {[clock seconds] - $start}] s"
}

# Unchanged cells are locked, so that detailed placement moves only new and resized ones
proc repair_place {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::repair_cells $name]
        && [lindex [dict get $::repair_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement -max_displacement $::env(LEGAL_DISPLACEMENT)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "$::repair_tag: [llength $locked] cells held in place"
  check_placement -verbose
}

# Each net with a new, resized or moved cell on it, or with other pins than before, loses its
# detailed wire if it has one. The repair already removes the wires of the nets that it edits,
# and also of those whose trial edits it takes back, so a net that lost its wire counts as
# changed too. One pin of each changed net is then connected again, which puts the net on the
# incremental global route's list: the repair ran before that route started, so the router saw
# none of its changes. The changed nets' names are kept in ::repair_changed_nets.
proc repair_touch_nets {} {
  set start [clock seconds]
  set block [ord::get_db_block]
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::repair_cells $name] || [dict get $::repair_cells $name] ne [repair_cell_state $inst]} {
      dict set changed $name 1
    }
  }
  set touched 0
  set cleared 0
  set ::repair_changed_nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set moved [expr {![dict exists $::repair_nets $name] || [dict get $::repair_nets $name] ne [repair_net_pins $net]}]
    if {!$moved && [dict exists $::repair_wired $name] && [$net getWire] eq "NULL"} {
      set moved 1
    }
    foreach iterm [$net getITerms] {
      if {$moved} {
        break
      }
      set moved [dict exists $changed [[$iterm getInst] getName]]
    }
    if {!$moved} {
      continue
    }
    incr touched
    dict set ::repair_changed_nets $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "$::repair_tag: [dict size $changed] cells new, resized or moved; $touched nets changed, $cleared of them still had wires, [expr {[clock seconds] - $start}] s"
  return $touched
}

# IN-PLACE ROUND
# The kit's threshold flavours of a cell share its outline, pins and wiring shapes and differ
# only in their implant layers, so a cell that takes another flavour through the database keeps
# every wire: on the routed block such a round needs no router, where a round that adds or
# resizes cells re-routes every region (r33e). The resizer's own flavour swaps are no use here,
# since they take the wires off the nets that they touch (on gcd the design was left unrouted).
# The data cells of each path that misses setup at the slow corner, and the drivers of each pin
# over its slew limit, take the fastest flavour; a swapped cell on a path that then misses hold
# takes its old flavour back. Cells that drive a clock net, and the hold delay cells, are left
# alone, and the fastest flavour's share of the logic cells stays below the specification's 35%.
# repair_in_place returns the number of cells that changed flavour; a cell added, removed, moved
# or given another outline, or a net that lost its wire or changed its pins, is an error.
set ::repair_fastest_flavour SL
set ::repair_fastest_share 0.33

# Name of a cell without its flavour, or "" for a cell that has no flavours
proc repair_stem {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> stem]} {
    return $stem
  }
  return ""
}

# Pins over the slew limit, from the text of the report of the violators
# (report_check_types -max_slew -violators): one line a pin under a rule of dashes, with the
# port's direction for a port, then its limit, slew and slack. A line there that does not read
# so is an error.
proc repair_read_slew_report {text} {
  set pins {}
  set in_list 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^-+$} $line]} {
      set in_list 1
    } elseif {$line eq ""} {
      set in_list 0
    } elseif {$in_list} {
      if {![regexp {^(\S+)(?:\s+\((?:input|output|inout|bidirect)\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
        error "$::repair_tag: unread line in the slew report: $line"
      }
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc repair_slew_pins {} {
  tee -quiet -variable output {report_check_types -max_slew -violators}
  return [repair_read_slew_report $output]
}

# The database's net of a pin or port that a report names. The report prints names plain; the
# database keeps the brackets of flattened names escaped.
proc repair_find_net {name} {
  set block [ord::get_db_block]
  if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
      return [[$inst findITerm $pin_name] getNet]
    }
  } else {
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
      return [$port getNet]
    }
  }
  error "$::repair_tag: the report names $name, which the database does not hold"
}

# Cells that may take the fastest flavour: flavoured, not yet fastest, not a hold delay cell,
# driving no clock net
proc repair_may_speed_up {inst} {
  set current [[$inst getMaster] getName]
  set stem [repair_stem $current]
  if {$stem eq "" || $current eq "${stem}$::repair_fastest_flavour" || [string match HB* $current]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {[[ord::get_db] findMaster ${stem}$::repair_fastest_flavour] ne "NULL"}]
}

# Logic cells with flavours, and those in the fastest one
proc repair_flavour_counts {} {
  set total 0
  set fastest 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[repair_stem $name] eq "" || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      continue
    }
    incr total
    if {[string match "*_$::repair_fastest_flavour" $name]} {
      incr fastest
    }
  }
  return [list $total $fastest]
}

# Swaps the cells named (database instances) to the fastest flavour while the share allows it.
# Returns the instances swapped.
proc repair_speed_up {insts} {
  lassign [repair_flavour_counts] total fastest
  set room [expr {int($::repair_fastest_share * $total) - $fastest}]
  set swapped {}
  foreach inst [lsort -unique $insts] {
    if {![repair_may_speed_up $inst]} {
      continue
    }
    if {[llength $swapped] >= $room} {
      puts "$::repair_tag: the fastest flavour has reached [expr {100 * $::repair_fastest_share}]% of $total logic cells; [expr {[llength $insts] - [llength $swapped]}] cells left as they are"
      break
    }
    set stem [repair_stem [[$inst getMaster] getName]]
    $inst swapMaster [[ord::get_db] findMaster ${stem}$::repair_fastest_flavour]
    lappend swapped $inst
  }
  return $swapped
}

# The database instances of the data part of each path that the search gives. A path lists its
# pins from the endpoint back to the clock source; the data part ends at the path's start (the
# launching register's output or an input port), so that the launching clock's buffers are
# not among them.
proc repair_path_cells {args} {
  set insts {}
  foreach path_end [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1] {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set reached 0
    foreach pin [$path pins] {
      if {![$pin is_top_level_port]} {
        lappend insts [sta::sta_to_db_inst [$pin instance]]
      }
      if {$pin eq $start} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      error "$::repair_tag: the pins of the path to [get_full_name [$path pin]] do not hold its start"
    }
  }
  return [lsort -unique $insts]
}

# After the in-place round only flavours may differ from the state that repair_state saved:
# the same cells at the same places, each in a flavour of its own cell, and every net with the
# same pins and, where it had one, its wire. Returns the number of cells that changed flavour.
proc repair_check_in_place {} {
  set block [ord::get_db_block]
  set swapped 0
  set insts [$block getInsts]
  if {[llength $insts] != [dict size $::repair_cells]} {
    error "$::repair_tag: the in-place round changed the cell count from [dict size $::repair_cells] to [llength $insts]"
  }
  foreach inst $insts {
    set name [$inst getName]
    if {![dict exists $::repair_cells $name]} {
      error "$::repair_tag: the in-place round added $name"
    }
    lassign [dict get $::repair_cells $name] before x y orient
    if {[list {*}[$inst getOrigin] [$inst getOrient]] ne [list $x $y $orient]} {
      error "$::repair_tag: the in-place round moved $name"
    }
    set master [$inst getMaster]
    set after [$master getName]
    if {$after eq $before} {
      continue
    }
    set old [[ord::get_db] findMaster $before]
    if {[repair_stem $before] eq "" || [repair_stem $after] ne [repair_stem $before]
        || [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
      error "$::repair_tag: the in-place round changed $name from $before to $after"
    }
    incr swapped
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::repair_nets $name] || [dict get $::repair_nets $name] ne [repair_net_pins $net]} {
      error "$::repair_tag: the in-place round changed the pins of net $name"
    }
    if {[dict exists $::repair_wired $name] && [$net getWire] eq "NULL"} {
      error "$::repair_tag: the in-place round took the wire off net $name"
    }
  }
  return $swapped
}

# The round. 'reread' is a script, run in the caller's scope, that reads the routed parasitics
# again, since the swaps may leave their nets to the placement estimate.
proc repair_in_place {reread} {
  repair_state
  set margin 0
  if {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN]} {
    set margin $::env(SETUP_SLACK_MARGIN)
  }
  set hold_margin 0
  if {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN]} {
    set hold_margin $::env(HOLD_SLACK_MARGIN)
  }

  # Setup: the data cells of every path under the setup margin at the slow corner, until a
  # pass swaps none
  set swapped {}
  set passes 4
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set cells [repair_speed_up [repair_path_cells -path_delay max -scenes slow -slack_max $margin]]
    lappend swapped {*}$cells
    puts "$::repair_tag: setup pass $pass, [llength $cells] cells to the fastest flavour"
    uplevel 1 $reread
    if {[llength $cells] == 0} {
      break
    }
    if {$pass == $passes} {
      puts "$::repair_tag: setup passes stopped after $passes, the last still swapping"
    }
  }
  set for_setup [llength $swapped]

  # Slew: the drivers of the pins over the limit
  set drivers {}
  foreach pin [repair_slew_pins] {
    set net [repair_find_net $pin]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
  }
  set cells [repair_speed_up $drivers]
  lappend swapped {*}$cells
  set for_slew [llength $cells]
  uplevel 1 $reread

  # Hold: a swapped cell on a path under the hold margin at either corner goes back
  set undone 0
  set swapped_names [dict create]
  foreach inst $swapped {
    dict set swapped_names [$inst getName] 1
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    set back 0
    foreach inst [repair_path_cells -path_delay min -slack_max $hold_margin] {
      set name [$inst getName]
      if {[dict exists $swapped_names $name]} {
        $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $::repair_cells $name] 0]]
        dict unset swapped_names $name
        incr back
      }
    }
    incr undone $back
    if {$back == 0} {
      break
    }
    uplevel 1 $reread
  }

  set changed [repair_check_in_place]
  puts "$::repair_tag: in-place round, $changed cells changed flavour ($for_setup swaps for setup, $for_slew for slew, $undone taken back for hold)"
  return $changed
}

# ONE ROUND
# The repair on the parasitics read in, then legalization of new and resized cells with the
# others held, and the incremental global route of every net that they changed, with pin access
# for the new cells first: the global router takes its pin positions from the router's access
# points, which new and moved cells do not have yet.
# On the routed block (stage 'routed') the repair runs ahead of the incremental route: nets that
# keep their detailed wires have no global route, and the repair's buffering stops on them once
# the incremental route has started (RSZ-0074). On the global route (stage 'global') every net
# has a route, and the incremental route starts first, so that the router sees each net that
# the repair makes: with the repair ahead of it, 540 nets of two pins or more were left without a route
# guide in r35, and the router's stage refused the database, and a second round stopped with
# signal 11 in the global router's callback (addDirtyNet, from the placer's setOrient); with the
# route first, two rounds ran (r35d).
# Returns the misses that the repair left on its own estimate and the number of nets changed
# (0: the routing stands).
proc repair_round {stage round} {
  repair_state
  if {$stage eq "global"} {
    log_cmd global_route -start_incremental
  }
  repair_design_helper
  repair_timing_helper -setup
  repair_timing_helper -hold
  set left [tcl::mathop::+ {*}[dict values [repair_counts]]]
  puts "$::repair_tag: round $round, $left misses left by the repair on its own estimate"
  if {$stage ne "global"} {
    log_cmd global_route -start_incremental
  }
  repair_place
  set touched [repair_touch_nets]
  if {$touched == 0} {
    log_cmd global_route -end_incremental
    puts "$::repair_tag: round $round changed no net, so the routing stands"
    return [list $left 0]
  }
  set access_args {}
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  log_cmd pin_access {*}$access_args
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_${::repair_tag}_$round.rpt
  if {$stage eq "global"} {
    repair_check_guides
  }
  return [list $left $touched]
}

# Every signal net with two pins or more must have a route guide for the detailed router
proc repair_check_guides {} {
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing] > 0} {
    error "$::repair_tag: [llength $missing] nets without a route guide, among them [lrange $missing 0 9]"
  }
  puts "$::repair_tag: every signal net has a route guide"
}
