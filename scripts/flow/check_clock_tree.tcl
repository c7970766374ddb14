source [file join [file dirname [info script]] clock_common.tcl]
source [file join [file dirname [file normalize [info script]]] verdict.tcl]

# LIMITS
set insertion_limit 350.0
set skew_limit 80.0

foreach variable {CHECK_ODB CHECK_CORNER} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    verdict clock_tree:inputs 0 "$variable is not set"
    finish
  }
}
set check_corner $::env(CHECK_CORNER)
if {$check_corner ni {slow fast}} {
  verdict clock_tree:inputs 0 "CHECK_CORNER is $check_corner, not slow or fast"
  finish
}
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(RX_DTE_SDC)}]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
foreach file [list $::env(CHECK_ODB) $sdc_file {*}$spef_file] {
  if {![file exists $file]} {
    verdict clock_tree:$check_corner:inputs 0 "$file does not exist"
    finish
  }
}

# DESIGN AND ONE CORNER
# With both corners loaded the propagated latencies mix, so only this corner's Liberty is read
set ::env(CORNERS) $check_corner
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
set sdc_failed [catch {read_sdc $sdc_file} sdc_error]
if {$sdc_failed} {
  verdict clock_tree:$check_corner:inputs 0 "read_sdc: $sdc_error"
  finish
}
set propagated [get_property [get_clocks clk] is_propagated]
if {!$propagated} {
  verdict clock_tree:$check_corner:inputs 0 "clk is not propagated after reading $sdc_file"
  finish
}

# CLOCK SLEW
# The constraints of every mode are searched for a max transition on clock paths. Without one
# there is no limit to measure, and the item is neither passed nor failed. With one, this
# script has no measurement for it yet, so it fails.
set slew_limits {}
foreach file [lsort -unique [concat [list $sdc_file] [glob -nocomplain [file join [file dirname $sdc_file] *.sdc]]]] {
  set channel [open $file]
  set number 0
  foreach line [split [read $channel] "\n"] {
    incr number
    if {[regexp {^\s*set_max_transition\M.*(-clock_path|clocks)} $line]} {
      lappend slew_limits "[file tail $file]:$number"
    }
  }
  close $channel
}
if {[llength $slew_limits]} {
  verdict clock_tree:$check_corner:clock_slew 0 "max transition set at [join $slew_limits ", "], which this check does not measure"
} else {
  puts "NOT APPLICABLE clock_tree:$check_corner:clock_slew: no set_max_transition on clock paths in [file tail [file dirname $sdc_file]]/*.sdc, so no clock slew limit is set"
}

# PARASITICS
# A given SPEF first. A routed database without one is extracted here, else the router's or
# the placer's estimate is used. The placement estimate takes M5 for clock wires, as the flow
# does when it builds the tree.
set parasitics [rx_dte_clock_parasitics $spef_file [expr {[[[$block findBTerm clk] getNet] getWire] ne "NULL"}]]
puts "INFO clock_tree:$check_corner: [file tail $::env(CHECK_ODB)], $parasitics, SDC [file tail $sdc_file]"

# SINKS
# Walk each clock net from its port through buffers, inverters and clock gates. Flop clock
# pins and SRAM clock pins are sinks. A gate's clock input is not a sink, the flops behind
# it are.
proc clock_sinks {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list {} {} 0 0 0]
  }
  set sinks {}
  set others {}
  set cells 0
  set gates 0
  set dummies 0
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set name "[$inst getName]/$pin"
      if {[[$inst getMaster] isBlock] && $pin eq "clk"} {
        lappend sinks [list $name sram]
      } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master] && $pin eq "CLK"} {
        lappend sinks [list $name [expr {[regexp {^(DFFL|SDFL|DLL)} $master] ? "fall" : "rise"}]]
      } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
        incr gates
        lappend nets [[output_iterm $inst] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && [output_iterm $inst] ne ""} {
        incr cells
        lappend nets [[output_iterm $inst] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        # a dummy load of the tree builder, with its output open
        incr dummies
      } else {
        lappend others "$name ($master)"
      }
    }
  }
  return [list $sinks $others $cells $gates $dummies]
}

# ARRIVALS
# The late arrival at each sink, from the port's clock edge to the sink's active edge. Skew
# takes the late arrivals only, so that the derates do not widen it.
sta::find_timing
proc sink_arrivals {port_name sinks} {
  set arrivals {}
  set unclocked {}
  foreach sink $sinks {
    lassign $sink name kind
    set edge [expr {$kind eq "fall" ? "fall" : "rise"}]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      lappend unclocked $name
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set path [expr {$vertex eq "NULL" ? "NULL" : [sta::vertex_worst_arrival_path_rf $vertex $edge max]}]
    if {$path eq "NULL" || [$path arrival] > 1e10} {
      lappend unclocked $name
      continue
    }
    set start [$path start_path]
    if {$start eq "NULL" || [get_full_name [$start pin]] ne $port_name} {
      lappend unclocked $name
      continue
    }
    lappend arrivals [list [expr {([$path arrival] - [$start arrival]) * 1e12}] $name $kind]
  }
  return [list [lsort -real -index 0 $arrivals] $unclocked]
}

proc summary {arrivals} {
  set early [lindex $arrivals 0]
  set late [lindex $arrivals end]
  set sram {}
  foreach arrival $arrivals {
    if {[lindex $arrival 2] eq "sram"} {
      lappend sram [lindex $arrival 0]
    }
  }
  set sram_span [expr {[llength $sram] ? [format "SRAM clock pins %.1f to %.1f ps" [lindex $sram 0] [lindex $sram end]] : "no SRAM clock pin"}]
  return [list [lindex $late 0] [expr {[lindex $late 0] - [lindex $early 0]}] \
    [format "latest %s, earliest %.1f ps at %s, %s" [lindex $late 1] [lindex $early 0] [lindex $early 1] $sram_span]]
}

# CLK
lassign [clock_sinks clk] sinks others cells gates dummies
set sram_count [llength [lsearch -all -index 1 $sinks sram]]
set flop_count [expr {[llength $sinks] - $sram_count}]
verdict clock_tree:$check_corner:clk:sinks [expr {$flop_count > 0 && $sram_count == 16 && [llength $others] == 0}] \
  "$flop_count flop clock pins, $sram_count SRAM clock pins (16 expected), $gates clock gates, $cells buffers and inverters, $dummies dummy loads, [llength $others] other loads [lrange $others 0 3]"

lassign [sink_arrivals clk $sinks] arrivals unclocked
if {[llength $arrivals] == 0} {
  verdict clock_tree:$check_corner:clk:insertion 0 "no sink has an arrival from clk"
  verdict clock_tree:$check_corner:clk:skew 0 "no sink has an arrival from clk"
  finish
}
lassign [summary $arrivals] insertion skew where
set complete [expr {[llength $unclocked] == 0}]
verdict clock_tree:$check_corner:clk:insertion [expr {$complete && $insertion <= $insertion_limit}] \
  [format "%.1f ps (limit %.0f) over %d sinks, %d sinks without an arrival from clk %s, %s" \
    $insertion $insertion_limit [llength $arrivals] [llength $unclocked] [lrange $unclocked 0 3] $where]
verdict clock_tree:$check_corner:clk:skew [expr {$complete && $skew <= $skew_limit}] \
  [format "%.1f ps (limit %.0f) over %d sinks" $skew $skew_limit [llength $arrivals]]

# PCLK
# No limit is set for pclk, so its figures are for information
lassign [clock_sinks pclk] sinks others cells gates dummies
lassign [sink_arrivals pclk $sinks] arrivals unclocked
if {[llength $arrivals]} {
  lassign [summary $arrivals] insertion skew where
  puts [format "INFO clock_tree:%s:pclk: insertion %.1f ps, skew %.1f ps over %d sinks, %d without an arrival, %d other loads, %s" \
    $check_corner $insertion $skew [llength $arrivals] [llength $unclocked] [llength $others] $where]
} else {
  puts "INFO clock_tree:$check_corner:pclk: no sink has an arrival from pclk"
}

finish
