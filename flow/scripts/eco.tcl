source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
puts "eco: [ord::thread_count] threads"

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# Hold repair may use the kit's delay cells, as after the clock tree
unset_dont_use [get_lib_cells -quiet {*/HB*xp67_ASAP7_75t_L}]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

set report $::env(REPORTS_DIR)/5_4_eco.rpt
close [open $report w]

# PARASITICS
# One extraction from the routed wires with the platform's rules, read into every corner. The
# placement estimate comes first: the SPEF then replaces it on every net, and the repair
# estimates the nets that it changes from placement. Without it the repair falls back to wire
# load models (EST-0027).
define_process_corner -ext_model_index 0 X

proc eco_parasitics {} {
  set spef $::env(OBJECTS_DIR)/5_4_eco.spef
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $spef
  log_cmd estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}

# FIGURES
# Setup at the slow corner, hold at both, and the electrical limits. The report returns the
# number of endpoints and pins that miss.
proc eco_counts {} {
  return [dict create \
    setup [sta::endpoint_violation_count max] \
    hold [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
}

proc eco_report {title} {
  set report $::report
  set channel [open $report a]
  puts $channel "\n[string toupper $title]"
  close $channel
  puts "eco: $title"
  tee -file $report -append {report_checks -path_delay max -scenes slow -format end -group_path_count 5}
  tee -file $report -append {report_tns -max}
  tee -file $report -append {report_checks -path_delay min -scenes fast -format end -group_path_count 5}
  tee -file $report -append {report_checks -path_delay min -scenes slow -format end -group_path_count 5}
  tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout}

  set counts [eco_counts]
  set channel [open $report a]
  dict for {check count} $counts {
    puts $channel "$check violation count $count"
    puts "eco: $check violation count $count"
  }
  close $channel
  return [tcl::mathop::+ {*}[dict values $counts]]
}

# ROUTED STATE
# Master, origin and orientation of every cell, and the pins of every signal net, so that
# the nets whose pins changed or moved can be found after the repair
proc eco_cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc eco_routed_state {} {
  set start [clock seconds]
  set ::eco_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_cells [$inst getName] [eco_cell_state $inst]
  }
  set ::eco_nets [dict create]
  set ::eco_wired [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set ::eco_nets [$net getName] [eco_net_pins $net]
      if {[$net getWire] ne "NULL"} {
        dict set ::eco_wired [$net getName] 1
      }
    }
  }
  puts "eco: routed state of [dict size $::eco_cells] cells and [dict size $::eco_nets] nets, [expr {[clock seconds] - $start}] s"
}

# Unchanged cells are locked, so that detailed placement moves only new and resized ones
proc eco_place {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_cells $name]
        && [lindex [dict get $::eco_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $locked] cells held in place"
  check_placement -verbose
}

# Each net with a new, resized or moved cell on it, or with other pins than before, loses its
# wire. The repair already removes the wires of the nets that it edits, and also of those whose
# trial edits it takes back, so a net that lost its wire counts as changed too. One pin of each
# changed net is then connected again, which puts the net on the incremental global route's
# list: the repair ran before that route started, so the router saw none of its changes.
proc eco_clear_wires {} {
  set start [clock seconds]
  set block [ord::get_db_block]
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_cells $name] || [dict get $::eco_cells $name] ne [eco_cell_state $inst]} {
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
    set moved [expr {![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] ne [eco_net_pins $net]}]
    if {!$moved && [dict exists $::eco_wired $name] && [$net getWire] eq "NULL"} {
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
  puts "eco: [dict size $changed] cells new, resized or moved; $touched nets changed, $cleared of them still had wires, [expr {[clock seconds] - $start}] s"
  return $touched
}

# DETAILED ROUTING
# The flow's own arguments, as in its routing stage
set drt_args {}
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend drt_args -verbose 1 -drc_report_iter_step 5
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set drt_args $::env(DETAILED_ROUTE_ARGS)
}
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
# Pin access with the flow's arguments, as in its global-route stage
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# An ECO route can stop with DRT-1231 on a pin of a net that the ECO never touched. Those
# nets lose their wires as well, and the router runs again.
proc eco_route {drt_args drc_report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set command [list log_cmd detailed_route -output_drc $drc_report {*}$drt_args]
    set failed [catch {tee -variable output $command} message]
    if {!$failed} {
      break
    }
    set lines [regexp -all -inline {\[ERROR DRT-1231\][^\n]*} $output]
    if {[llength $lines] == 0 || $attempt == 3} {
      error $message
    }
    set cleared {}
    foreach line $lines {
      foreach word [regexp -all -inline {[^\s(),:]+} $line] {
        set net [$block findNet $word]
        if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
          set inst [$block findInst $inst_name]
          if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
            set net [[$inst findITerm $pin_name] getNet]
          }
        }
        if {$net ne "NULL" && $net ne "" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend cleared [$net getName]
        }
      }
    }
    if {[llength $cleared] == 0} {
      error $message
    }
    puts "eco: DRT-1231 on [join [lsort -unique $cleared] {, }]; their wires are removed and the router runs again"
  }
  # The router's own count after its last pass. The marker report is no stand-in: it holds at
  # most 10,000 markers of a type.
  set counts [regexp -all -inline {Number of violations = ([0-9]+)} $output]
  if {[llength $counts] == 0} {
    return "not read (no DRT-0199 line in the router's output)"
  }
  return [lindex $counts end]
}

# ROUNDS
# The saved guides are read here, ahead of any change to the netlist. Without this, the
# repair's first pin swap crashed in the global router's callback.
if {![grt::have_routes]} {
  error "eco: 5_2_route.odb has no global routes"
}
eco_parasitics
set misses [eco_report "before round 1"]

# A second round runs only when the first mended some misses and the routed block shows more
# than the repair had left on its own estimate. Those extra misses come from the new wiring,
# which the next round sees. The rest the repair could not mend, and another round would
# only repeat it.
set rounds 2
for {set round 1} {$round <= $rounds && $misses > 0} {incr round} {
  eco_routed_state

  # The repair runs ahead of the incremental route. Nets that keep their detailed wires have
  # no global route, and the repair's buffering stops on them once the incremental route has
  # started (RSZ-0074).
  repair_design_helper
  repair_timing_helper -setup
  repair_timing_helper -hold
  set unrepaired [tcl::mathop::+ {*}[dict values [eco_counts]]]
  puts "eco: round $round, $unrepaired misses left by the repair on its own estimate"
  log_cmd global_route -start_incremental
  eco_place
  if {[eco_clear_wires] == 0} {
    log_cmd global_route -end_incremental
    puts "eco: round $round changed no net, so the routing stands"
    break
  }
  # The global router takes its pin positions from the router's access points, which new and
  # moved cells do not have yet
  log_cmd pin_access {*}$access_args
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
  set violations [eco_route $drt_args $drc_report]
  if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    for {set repair 0} {$repair < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [repair_antennas]} {incr repair} {
      set violations [eco_route $drt_args $drc_report]
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

  eco_parasitics
  set left [eco_report "after round $round"]
  set channel [open $report a]
  puts $channel "router violations $violations"
  close $channel
  puts "eco: round $round, $misses misses before, $left after, $violations router violations"
  if {$left >= $misses || $left <= $unrepaired} {
    break
  }
  set misses $left
}

if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# FILL
# As in the flow's fill step, which reads the router's own database
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect
report_design_area

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
