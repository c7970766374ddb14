source [file join [file dirname [info script]] scan_common.tcl]

# SCAN STITCH
# Sixteen chains from scan_in[i] to scan_out[i]. Chain 15 holds every pclk flop. The clk flops
# are cut into fifteen strips of equal count from west to east, and each chain runs north on
# the west half of its strip and back south on the east half, so both ends lie near the south
# edge. Falling-edge flops lead their chain, so that no bit is taken twice in one cycle.

set block [ord::get_db_block]
set chain_count 16
set pclk_chain 15

set flops {}
foreach inst [$block getInsts] {
  if {![scan_is_scan_master [[$inst getMaster] getName]]} continue
  set port [scan_clock_port $inst]
  if {$port ni {clk pclk}} {
    error "scan: [$inst getName] is clocked from '$port', not from clk or pclk"
  }
  lassign [$inst getLocation] x y
  set falling [string match SDFL* [[$inst getMaster] getName]]
  lappend flops [list $inst $port $x $y $falling]
}

set clk_flops [lsort -integer -index 2 [lsearch -all -inline -index 1 $flops clk]]
set pclk_flops [lsearch -all -inline -index 1 $flops pclk]
set strip_count [expr {$chain_count - 1}]
if {[llength $clk_flops] < $strip_count || [llength $pclk_flops] == 0} {
  error "scan: [llength $clk_flops] clk flops and [llength $pclk_flops] pclk flops are too few for the chains"
}

# Order of one chain: falling-edge flops first, each part north on its west half and south on its east half
proc scan_route_order {members} {
  set ordered {}
  foreach falling {1 0} {
    set part [lsort -integer -index 2 [lsearch -all -inline -index 4 $members $falling]]
    set half [expr {[llength $part] / 2}]
    lappend ordered {*}[lsort -integer -index 3 [lrange $part 0 [expr {$half - 1}]]]
    lappend ordered {*}[lsort -integer -decreasing -index 3 [lrange $part $half end]]
  }
  return $ordered
}

set chains {}
set total [llength $clk_flops]
for {set strip 0} {$strip < $strip_count} {incr strip} {
  set first [expr {$strip * $total / $strip_count}]
  set last [expr {($strip + 1) * $total / $strip_count - 1}]
  lappend chains [scan_route_order [lrange $clk_flops $first $last]]
}
lappend chains [scan_route_order $pclk_flops]

# CONNECTIONS
set removed_ties 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [scan_port_net "scan_in\[$chain\]"]
  if {$previous eq "NULL"} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $bterm connect $previous
  }
  set previous [scan_link_chain $previous [lmap member [lindex $chains $chain] {lindex $member 0}]]

  # scan_out is tied low in the RTL, so its tie cell goes
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [scan_move_port $bterm $previous $chain]
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
        incr removed_ties
      }
      odb::dbNet_destroy $old_net
    }
  }
}

# CHAIN REPORT
set lines [scan_write_report $::env(REPORTS_DIR)/scan_chains.rpt \
  [lmap members $chains {lmap member $members {lindex $member 0}}] \
  [lmap members $chains {lindex $members 0 1}]]
puts "Scan stitch: [llength $flops] flops in $chain_count chains, $removed_ties tie cells removed"
puts [join [lrange $lines 0 $chain_count] "\n"]
