# DESIGN, ONE CORNER AND ONE MODE
# Each corner gets a session of its own. With both loaded, the fast model would take the slow
# corner's clock-to-output and hide hold misses at the chip top.
source [file join [file dirname [info script]] port_timing.tcl]
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_DIR)
foreach liberty $::env(VIEWS_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(VIEWS_ODB)
set characterization $out/work/characterize_${mode}_${corner}.sdc
set ports [write_characterization_sdc $out/rx_dte_${mode}_${corner}.sdc $characterization]
read_sdc $characterization
read_spef $out/rx_dte.spef

# TIMING MODEL
set raw $out/work/rx_dte_${mode}_${corner}_raw.lib
write_timing_model -library_name rx_dte_${mode}_${corner} -cell_name rx_dte $raw

# write_timing_model leaves the output ports' loads and parasitics changed: the outputs came
# out up to 30 ps fast afterwards. The loads and the SPEF are set again before the figures.
dict for {port load} $::characterization_loads {
  set_load -pin_load $load [get_ports $port]
}
read_spef $out/rx_dte.spef

# ON-CHIP VARIATION
# write_timing_model leaves out set_timing_derate, so its setup and hold arcs take the data and
# the capturing clock at the same speed. Liberty cannot carry a derate on a check, so each
# setup and hold value is replaced by the port's own figure with the 5% derates, late data
# against the early clock for setup and the reverse for hold.
#
# The clock-to-output arcs stay nominal, because the chip derates the block's arcs as its own
# cells. On r13 the tool's tables came out up to 9% below the block's own timing at the SDC's
# load (apb_prdata, m_axi_rd_araddr, scan_out), so each table is moved to pass through the
# port's own late figure, taken back to nominal by the late derate, at that load. The
# clock-tree arcs stay as written.
set ports [add_model_ports $ports $raw]
set figures {}
foreach row [port_figures $ports] {
  lassign $row port direction clock first_rise first_fall second_rise second_fall
  if {$direction eq "input"} {
    dict set figures $port,$clock,setup_rising [list $first_rise $first_fall]
    dict set figures $port,$clock,hold_rising [list $second_rise $second_fall]
  } else {
    dict set figures $port,$clock,rising_edge [lmap value [list $first_rise $first_fall] {
      expr {$value eq "-" ? "-" : $value / $::characterization_late}
    }]
  }
}

proc interpolate {index values point} {
  set place 1
  while {$place < [llength $index] - 1 && [lindex $index $place] < $point} {
    incr place
  }
  set low [lindex $index [expr {$place - 1}]]
  set high [lindex $index $place]
  set start [lindex $values [expr {$place - 1}]]
  return [expr {$start + ([lindex $values $place] - $start) * ($point - $low) / ($high - $low)}]
}

set channel [open $raw]
set lines [split [read $channel] \n]
close $channel
set replaced 0
set missing {}
set pin ""
set related ""
set type ""
set constraint ""
set table ""
set liberty {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> constraint]} {
  } elseif {$type eq "rising_edge" && [regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
  } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]*)"\);} $line -> index]} {
    set index [split [string map {" " ""} $index] ,]
  } elseif {($constraint ne "" || $table ne "") && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
    set edge [expr {$constraint ne "" ? $constraint : $table}]
    set key $pin,$related,$type
    set value -
    if {[dict exists $figures $key]} {
      set value [lindex [dict get $figures $key] [expr {$edge eq "rise" ? 0 : 1}]]
    }
    if {$value eq "-"} {
      lappend missing "$pin $type $edge"
    } elseif {$constraint ne ""} {
      set line [format "%s%.5f%s" $head $value $tail]
      incr replaced
    } else {
      set values [split $values ,]
      set shift [expr {$value - [interpolate $index $values [dict get $::characterization_loads $pin]]}]
      set line $head[join [lmap entry $values {format %.5f [expr {$entry + $shift}]}] ,]$tail
      incr replaced
    }
    set constraint ""
    set table ""
  }
  lappend liberty $line
}
if {[llength $missing]} {
  error "views: no own figure for [llength $missing] arcs of $raw, first [lrange $missing 0 4]"
}
set channel [open $out/rx_dte_${mode}_${corner}.lib w]
puts -nonewline $channel [join $liberty \n]
close $channel
puts "views: $replaced setup, hold and clock-to-output values of the $mode model at the $corner corner follow the block's own timing"
