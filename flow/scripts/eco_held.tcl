# HELD NETS FOR AN ECO ROUTE
# The detailed router has no incremental mode: on a routed block it assigns tracks to every
# net and re-routes every region from its guides (r36q: a routed round of 398 new and resized
# cells and 952 changed nets stood at 16,712 violations at 40% of the router's first pass,
# 38.5 GB, like the routing stage itself). The router keeps special wiring as it is, so every
# routed signal net that the round did not change is held as special wiring with its own
# shapes (segments, vias and the router's patches) while the changed nets are routed, and gets
# its own wire back afterwards. A held net's wire is detached from it and attached again, so
# its encoding, and the DEF and GDS written from it, are those of the router's own wire.

# Patches of a wire, {layer x1 y1 x2 y2} each. The decoder gives each patch's layer and the
# point that it is drawn from, and the wire's raw opcodes its four offsets (a RECT opcode and
# three operands), in the same order.
proc held_patches {wire} {
  set references {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  set layer ""
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 - 1 - 2 - 6 - 7 {
        set layer [$decoder getLayer]
      }
      4 - 5 {
        set point [lrange [$decoder getPoint] 0 1]
      }
      8 {
        lappend references [list $layer {*}$point]
      }
    }
  }
  set offsets {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      set values {}
      for {set operand 0} {$operand < 4} {incr operand} {
        lappend values [$wire getData [expr {$index + $operand}]]
      }
      lappend offsets $values
    }
  }
  rename $decoder {}
  if {[llength $references] != [llength $offsets]} {
    error "held: [llength $references] patches decoded against [llength $offsets] raw ones on [[$wire getNet] getName]"
  }
  set patches {}
  foreach reference $references offset $offsets {
    lassign $reference layer x y
    lassign $offset dx1 dy1 dx2 dy2
    lappend patches [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
  }
  return $patches
}

# Every routed signal net that is not in 'changed' (a dict of net names) is held. Returns the
# number of held nets. A net goes on the held list as soon as it gets its special wiring, so
# that held_release undoes a hold that stopped part way. SWIG leaves a Tcl command behind for
# each object that a call returns; those are removed as they are used, which at 140,000 nets
# and some 4 million shapes and 2 million guides would otherwise hold gigabytes.
set ::held_nets {}
set ::held_pin_nets [dict create]
proc held_hold {changed} {
  set start [clock seconds]
  set ::held_nets {}
  set ::held_pin_nets [dict create]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} continue
    if {[$net isDoNotTouch]} {
      error "held: [$net getName] is dont_touch, and its wiring cannot be held"
    }
    lappend nets $net
  }
  set shapes 0
  foreach net $nets {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set item [list $net $wire $swire {} {}]
    lappend ::held_nets $item
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          rename [odb::dbSBox_create $swire $via $x $y NONE] {}
        } else {
          rename [odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE] {}
        }
        incr shapes
      }
    }
    rename $paths {}
    rename $path {}
    rename $path_shape {}
    foreach patch [held_patches $wire] {
      rename [odb::dbSBox_create $swire {*}$patch NONE] {}
      incr shapes
    }
    # The router reads every net's guides and stops on a special net's (DRT-0218), so a held
    # net's guides are kept aside
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
      rename $box {}
    }
    # The router looks for a preferred access point on every pin of a net and stops on a
    # special net's pins, which it gives none (DRT-0300), so a held net's pins are taken off it.
    # It writes access points only for the pins that it routed, so the held pins have none in
    # the database afterwards (nothing after this stage reads them).
    set iterms [$net getITerms]
    lset ::held_nets end [list $net $wire $swire $guides $iterms]
    $net clearGuides
    foreach iterm $iterms {
      dict set ::held_pin_nets [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$net getName]
      $iterm disconnect
    }
    $wire detach
    $net setSpecial
  }
  puts "held: [llength $::held_nets] nets held as special wiring ($shapes shapes), [expr {[clock seconds] - $start}] s"
  return [llength $::held_nets]
}

# Each held net loses its special wiring and gets its pins, in their old order, its guides and
# its own wire back. A held net that the router gave a wire of its own is an error.
proc held_release {} {
  set start [clock seconds]
  set routed {}
  foreach item $::held_nets {
    lassign $item net wire swire guides iterms
    odb::dbSWire_destroy $swire
    $net clearSpecial
    # A pin joins the front of its net's list, so the pins go back in reverse order
    foreach iterm [lreverse $iterms] {
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect $net
      }
    }
    if {[$net getWire] ne "NULL" && [$net getWire] ne $wire} {
      lappend routed [$net getName]
      odb::dbWire_destroy [$net getWire]
    }
    if {[$net getWire] eq "NULL"} {
      $wire attach $net
    }
    if {[llength $guides] > 0} {
      $net clearGuides
    }
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested connected jumper
      set rect [odb::new_Rect $x1 $y1 $x2 $y2]
      set new [odb::dbGuide_create $net $layer $via_layer $rect $congested]
      rename $rect {}
      $new setIsConnectedToTerm $connected
      $new setIsJumper $jumper
      rename $new {}
    }
  }
  puts "held: [llength $::held_nets] nets released, [expr {[clock seconds] - $start}] s"
  set ::held_nets {}
  set ::held_pin_nets [dict create]
  if {[llength $routed] > 0} {
    error "held: the router wired [llength $routed] held nets, among them [lrange $routed 0 9]"
  }
}
