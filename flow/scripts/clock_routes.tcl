# CLOCK TRUNK ROUTES
# The trunk that clock_trunk.tcl builds, from the pin through the root and the branches to the
# taps, carries double spacing at the layers' own widths. The nets below the taps keep the
# default rule and every clock net keeps the full layer range: with the rule on the short nets
# to the clock gates and the clock nets held to M6 and M7, single global-route cells beside the
# gates took up to 200 wires against a capacity of 13 to 23 (r29).
# The double widths (0.036 um on M2 and M3, 0.048 on M4 and M5, 0.064 on M6 and M7) are in none
# of the technology LEF's width tables, whose next widths are five times the minimum: on r33's
# first detailed-route pass, 751 of its 925 'Rect Only' markers were on the trunk's wires.
if {[[ord::get_db_block] findNonDefaultRule rx_dte_trunk] eq "NULL"} {
  create_ndr -name rx_dte_trunk -spacing {*2} -width {*1}
}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[regexp {^clktrunk_(pin_[0-9]+|[0-9]+_[0-9]+|tap_[0-9]+)_net$} $name] || $name eq "clk"} {
    assign_ndr -ndr rx_dte_trunk -net $name
    incr trunk_nets
  } elseif {[string match clktrunk_* $name] && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
if {$trunk_nets == 0} {
  error "clock_routes: no net of the clock trunk found"
}
puts "clock_routes: trunk rule on $trunk_nets nets"
