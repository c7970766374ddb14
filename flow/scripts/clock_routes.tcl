# CLOCK TRUNK ROUTES
# The nets that clock_trunk.tcl builds, from the pin through the root, the branches and the
# taps to the group and gate buffers, carry double width and spacing. Clock nets that drive no
# register pin (the trunk and the upper levels of the leaf trees) route on M6 and M7, where
# the trunk was planned, so that a long branch neither drops to the thin layers nor detours
# around the signal congestion of M2 to M5.
if {[[ord::get_db_block] findNonDefaultRule rx_dte_trunk] eq "NULL"} {
  create_ndr -name rx_dte_trunk -spacing {*2} -width {*2}
}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[string match clktrunk_* $name] || $name eq "clk"} {
    assign_ndr -ndr rx_dte_trunk -net $name
    incr trunk_nets
  }
}
if {$trunk_nets == 0} {
  error "clock_routes: no net of the clock trunk found"
}
set_routing_layers -clock M6-M7
puts "clock_routes: trunk rule on $trunk_nets nets, clock nets without register pins on M6-M7"
