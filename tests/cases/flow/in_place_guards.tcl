# BROKEN INPUTS FOR THE ECO STAGE'S IN-PLACE ROUND
# The in-place round (flow/scripts/repair_common.tcl) may only change cells' threshold flavours,
# and it reads the violators from the slew report. The guard on wires needs a routed database
# and is not among these cases. On CHECK_ODB, each guard gets one input that
# it must refuse, and prints FAIL in_place:CASE with its error when it does. A flavour-only
# change must pass first: if it does not, the script stops before the broken cases, and their
# FAIL lines are missing.
read_db $::env(CHECK_ODB)
source $::env(REPAIR_COMMON)
set ::repair_tag in_place
set block [ord::get_db_block]
set db [ord::get_db]

# The first LVT cell that has an SLVT twin and another drive strength of another width
proc pick_cell {} {
  set db [ord::get_db]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^([A-Za-z0-9]+)x([0-9p]+)_ASAP7_75t_L$} [$master getName] -> family size]} {
      continue
    }
    set twin [$db findMaster ${family}x${size}_ASAP7_75t_SL]
    if {$twin eq "NULL"} {
      continue
    }
    foreach other {1 2 3 4 5 6 8 10 12 16} {
      set wider [$db findMaster ${family}x${other}_ASAP7_75t_SL]
      if {$wider ne "NULL" && [$wider getWidth] != [$master getWidth]} {
        return [list $inst $twin $wider]
      }
    }
  }
  error "no LVT cell with an SLVT twin and another width"
}

proc expect_refusal {case script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "FAIL in_place:$case: $message"
  } else {
    puts "PASS in_place:$case: accepted"
  }
}

# A flavour-only change passes
lassign [pick_cell] inst twin wider
repair_state
$inst swapMaster $twin
if {[repair_check_in_place] != 1} {
  error "the flavour-only change was not counted"
}
puts "PASS in_place:flavour: one cell changed flavour"

# Another size is another outline
repair_state
$inst swapMaster $wider
expect_refusal outline {repair_check_in_place}

# A new cell
repair_state
odb::dbInst_create $block $twin in_place_extra
expect_refusal added {repair_check_in_place}

# A moved cell
repair_state
lassign [$inst getOrigin] x y
$inst setOrigin [expr {$x + 54}] $y
expect_refusal moved {repair_check_in_place}

# A net with other pins
repair_state
foreach iterm [$inst getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    $iterm disconnect
    break
  }
}
expect_refusal pins {repair_check_in_place}

# A line in the slew report's list that does not read as pin, limit, slew and slack
set report "max slew\n\nPin Limit Slew Slack\n------------\nu_a/Y 320.00 331.00 -11.00 (VIOLATED)\nu_b/Y 320.00\n"
expect_refusal slew_line {repair_read_slew_report $report}
exit 1
