# REPAIR ROUNDS
# Procedures shared by the repair on the global route (post_global_route.tcl) and the ECO stage
# on the routed block (eco.tcl). Each caller sets ::repair_report, the report that the figures
# go to, and ::repair_tag, the prefix of its log lines.

# PARASITICS
# The caller's parasitics are written as SPEF and read into every corner. The placement estimate
# comes first: the SPEF then replaces it on every net, and the repair estimates the nets that it
# changes from placement. Without it the repair falls back to wire load models (EST-0027).
# Source is 'extraction' (the routed wires, with the platform's rules) or 'global_routing'.
proc repair_parasitics {source spef} {
  set files {}
  if {$source eq "extraction"} {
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
  log_cmd detailed_placement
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
# none of its changes.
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
