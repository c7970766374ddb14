source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(RX_DTE_SDC)
estimate_parasitics -placement

puts "SUMMARY"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# The startpoint of a path: the clock pin of its first register, behind any clock gate, or an input port
proc path_start {pins} {
  set start ""
  foreach pin [lreverse $pins] {
    set name [get_full_name $pin]
    if {[string match */CLK $name] || [string match */clk $name]} {
      set start $name
    } elseif {$name in {clk pclk} || [string match */GCLK $name]} {
      continue
    } else {
      break
    }
  }
  if {$start eq ""} {
    set start [get_full_name [lindex $pins end]]
  }
  return $start
}

proc path_stages {pins} {
  set stages 0
  foreach pin $pins {
    if {[get_property $pin direction] eq "output"} {
      incr stages
    }
  }
  return $stages
}

puts "\nWORST PATHS"
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 30}]
puts [format "%9s %6s  %-55s %s" slack stages startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set pins [[$path_end path] pins]
  puts [format "%9.1f %6d  %-55s %s" [sta::time_sta_ui [$path_end slack]] [path_stages $pins] \
    [path_start $pins] [get_full_name [$path_end pin]]]
}

puts "\nVIOLATING ENDPOINTS BY UNIT"
set units {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set name [get_full_name [$path_end pin]]
  set parts [split [regsub {/[^/]*$} $name ""] .]
  set unit [lindex $parts 0]
  if {$unit eq "u_walk_engine" && [llength $parts] > 2} {
    set unit [join [lrange $parts 0 1] .]
  }
  if {[string first / $name] < 0} {
    set unit "port [regsub {\[.*} $name ""]"
  }
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0.0 $slack $path_end]
  }
  lassign [dict get $units $unit] count total worst worst_end
  if {$slack < $worst} {
    set worst $slack
    set worst_end $path_end
  }
  dict set units $unit [list [incr count] [expr {$total + $slack}] $worst $worst_end]
}
puts [format "%-40s %8s %12s %9s %6s  %s" unit endpoints tns worst stages "worst path start -> end"]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count total worst worst_end
  set pins [[$worst_end path] pins]
  puts [format "%-40s %8d %12.1f %9.1f %6d  %s -> %s" $unit $count $total $worst [path_stages $pins] \
    [path_start $pins] [get_full_name [$worst_end pin]]]
}

puts "\nWORST PATH"
report_checks -path_delay max -fields {slew cap fanout} -digits 1

puts "\nVT SHARE"
set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
    incr total
  }
}
dict for {vt count} $counts {
  puts [format "%-3s %7d %6.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
