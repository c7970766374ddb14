source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
puts "eco: [ord::thread_count] threads"

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# Hold repair may use the kit's delay cells, as after the clock tree, and the scan flops may
# take a stronger drive, as on the global route (r36 routed: 7 of the 21 nets over the slew
# limit are SDFHx1 outputs with ten loads)
unset_dont_use [get_lib_cells -quiet {*/HB*xp67_ASAP7_75t_L}]
unset_dont_use [get_lib_cells -quiet {*/SDFHx2_ASAP7_75t_* */SDFHx3_ASAP7_75t_* */SDFHx4_ASAP7_75t_*}]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

set report $::env(REPORTS_DIR)/5_4_eco.rpt
close [open $report w]

# PARASITICS
# One extraction from the routed wires with the platform's rules, read into every corner
# (repair_common.tcl). The router's own wires are extracted in a session of their own
# (eco_extract.tcl), since extraction drops the router's patches from the database that it
# reads, and this stage writes that database.
define_process_corner -ext_model_index 0 X
proc eco_parasitics {{source extraction}} {
  repair_parasitics $source $::env(OBJECTS_DIR)/5_4_eco.spef
}
# After a routed round the new wires are extracted the same way: the database is written as it
# stands, a session of its own extracts it, and this one reads the SPEF, so that the router's
# new patches stay in the database that this stage writes
set ::eco_script_dir [file dirname [info script]]
proc eco_parasitics_routed {round} {
  set odb 5_4_eco_round$round.odb
  log_cmd write_db $::env(RESULTS_DIR)/$odb
  set log $::env(LOG_DIR)/5_4_eco_extract_round$round.log
  set ::env(ECO_EXTRACT_ODB) $odb
  file delete $::env(OBJECTS_DIR)/5_4_eco.spef
  set failed [catch {exec {*}$::env(OPENROAD_CMD) -no_splash [file join $::eco_script_dir eco_extract.tcl] >& $log} message]
  unset ::env(ECO_EXTRACT_ODB)
  if {$failed} {
    error "eco: the extraction after round $round failed ($message), see $log"
  }
  file delete $::env(RESULTS_DIR)/$odb
  eco_parasitics written
}

source [file join [file dirname [info script]] repair_common.tcl]
source [file join [file dirname [info script]] eco_held.tcl]
set ::repair_report $report
set ::repair_tag eco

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
# An ECO route can stop with DRT-1231 on a pin of a net that the ECO never touched. Those
# nets lose their wires as well, and the router runs again. A held net's pins are off it during
# the route (eco_held.tcl), so a held net named so stops the route with its name, and
# eco_route_held routes it again with the changed nets.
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
    set held {}
    foreach line $lines {
      foreach word [regexp -all -inline {[^\s(),:]+} $line] {
        if {[dict exists $::held_pin_nets $word]} {
          lappend held [dict get $::held_pin_nets $word]
          continue
        }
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
    if {[llength $held] > 0} {
      error "eco: DRT-1231 on held nets: [lsort -unique $held]"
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

# Only the changed nets are routed, the others held (eco_held.tcl). A new or moved cell can land
# on a held net's wire, which the router then cannot move: held nets named in the router's
# markers lose their wires and are routed again with the changed ones, up to twice.
# Held nets of 'names' that are not in the dict that 'changed_var' names yet lose their wires
# and join it; returns how many joined
proc eco_unhold {names changed_var} {
  upvar $changed_var changed
  set added 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $changed $name]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set changed $name 1
    incr added
  }
  return $added
}

proc eco_route_held {drt_args drc_report} {
  set changed $::repair_changed_nets
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
      held_hold $changed
      eco_route $drt_args $drc_report
    } violations]
    held_release
    if {$failed && [regexp {^eco: DRT-1231 on held nets: (.*)$} $violations -> names] && $attempt < 3} {
      set added [eco_unhold $names changed]
      puts "eco: DRT-1231 on $added held nets, which are routed again with the changed ones"
      continue
    }
    if {$failed} {
      error $violations
    }
    if {![string is integer -strict $violations] || $violations == 0 || $attempt == 3} {
      return $violations
    }
    set channel [open $drc_report]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
    close $channel
    set added [eco_unhold [lmap name $names {string range $name 4 end}] changed]
    if {$added == 0} {
      return $violations
    }
    puts "eco: $violations router violations touch $added held nets, which are routed again with the changed ones"
  }
}

# ROUNDS
# The saved guides are read here, ahead of any change to the netlist. Without this, the
# repair's first pin swap crashed in the global router's callback.
if {![grt::have_routes]} {
  error "eco: 5_2_route.odb has no global routes"
}
if {![file exists $::env(OBJECTS_DIR)/5_4_eco.spef]} {
  error "eco: no extraction of the routed wires in $::env(OBJECTS_DIR)/5_4_eco.spef (eco_extract.tcl)"
}
eco_parasitics written
set misses [repair_report "before the in-place round"]

# IN-PLACE ROUND
# Threshold swaps alone, which keep every wire (repair_common.tcl), so they cost no route. The
# wires are still those extracted, and the extraction's file is read again, since the swaps may
# have left their nets to the placement estimate.
if {$misses > 0 && [repair_in_place {eco_parasitics written}] > 0} {
  set misses [repair_report "after the in-place round"]
}

# ROUTED ROUNDS
# Each adds and resizes cells, and its route takes only the changed nets, with every other net
# held (eco_held.tcl); unheld, the router re-routed every region of the block, about as long as
# the routing stage itself (r33e, r36q). ECO_ROUTED_ROUNDS sets how many may run. A second round
# runs only when the first mended some misses and the routed block shows more than the repair
# had left on its own estimate. Those extra misses come from the new wiring, which the next
# round sees. The rest the repair could not mend, and another round would only repeat it.
set rounds 0
if {[env_var_exists_and_non_empty ECO_ROUTED_ROUNDS]} {
  set rounds $::env(ECO_ROUTED_ROUNDS)
}
if {![string is integer -strict $rounds] || $rounds < 0} {
  error "eco: ECO_ROUTED_ROUNDS is $rounds, not a count"
}
if {$rounds > 0 && ![env_var_exists_and_non_empty OPENROAD_CMD]} {
  error "eco: routed rounds extract in a session of their own, and OPENROAD_CMD (set by the flow's make) is missing"
}
puts "eco: up to $rounds routed rounds"
for {set round 1} {$round <= $rounds && $misses > 0} {incr round} {
  lassign [repair_round routed $round] unrepaired touched
  if {$touched == 0} {
    break
  }
  set violations [eco_route_held $drt_args $drc_report]
  # Antenna repair (off in this flow: the kit has no antenna rules) would route every net again
  if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    for {set repair 0} {$repair < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [repair_antennas]} {incr repair} {
      set violations [eco_route $drt_args $drc_report]
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

  eco_parasitics_routed $round
  set left [repair_report "after round $round"]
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
