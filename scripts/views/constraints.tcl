# DESIGN, ONE CORNER AND ONE MODE
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
foreach liberty $::env(VIEWS_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(VIEWS_ODB)

# The constraints choose their reference registers from the clock arrivals, so the parasitics
# are read first. They are read again after the constraints, because the timer keeps each net's
# reduced model from the first arrival query, which the SDC's set_load does not reach.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_PROJECT_SDC)
read_spef $::env(VIEWS_SPEF)

# NUMERIC PORT BUDGETS
# The project's constraints give each port budget against a register clock pin near the clock's
# mean arrival (-reference_pin). The chip top has no such pin, so each delay becomes a plain
# number against the clock at this corner. An input delay is counted from the pin's late arrival
# (-max) or early arrival (-min), and an output delay from the late arrival for setup and the
# early one for hold, as the timer counts them.
proc clock_arrival {pin side} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL"} {
    error "views: $pin has no clock arrival"
  }
  return [sta::time_sta_ui [$path arrival]]
}

set raw $::env(VIEWS_DIR)/work/rx_dte_${mode}_${corner}_raw.sdc
write_sdc -no_timestamp -digits 4 $raw
set channel [open $raw]
set lines [split [read $channel] \n]
close $channel

set arrivals {}
set converted 0
set sdc {}
foreach line $lines {
  if {[regexp {^(set_(input|output)_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*)$} \
      $line -> command direction delay options pin ports]} {
    set side [expr {[string match "*-min*" $options] ? "min" : "max"}]
    if {![dict exists $arrivals $pin,$side]} {
      dict set arrivals $pin,$side [clock_arrival $pin $side]
    }
    set arrival [dict get $arrivals $pin,$side]
    if {$direction eq "input"} {
      set delay [expr {$delay + $arrival}]
    } else {
      set delay [expr {$delay - $arrival}]
    }
    set line [format "%s %.4f %s %s" $command $delay $options $ports]
    incr converted
  }
  lappend sdc $line
}
if {$converted == 0 || [string match "*reference_pin*" [join $sdc \n]]} {
  error "views: port budgets in $raw not converted ($converted delays)"
}

set channel [open $::env(VIEWS_DIR)/rx_dte_${mode}_${corner}.sdc w]
puts $channel "# rx_dte, mode $mode, $corner corner. Port budgets are counted from the mean clock arrival at"
puts $channel "# the block's registers at this corner:"
dict for {key arrival} $arrivals {
  lassign [split $key ,] pin side
  puts $channel [format "#   %s %s arrival %.4f ps" $pin $side $arrival]
}
puts -nonewline $channel [join $sdc \n]
close $channel
puts "views: $converted port delays of the $mode mode at the $corner corner converted"
