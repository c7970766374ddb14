read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set handle [open $::env(IMAGE_BOXES) w]

proc box_line {handle kind box} {
  puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] * $::scale}] [expr {[$box yMin] * $::scale}] \
    [expr {[$box xMax] * $::scale}] [expr {[$box yMax] * $::scale}]]
}

box_line $handle die [$block getDieArea]
box_line $handle core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[string match SDF* $name]} {
    set kind scan
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  box_line $handle $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne "M9"} {
        box_line $handle pin $box
      }
    }
  }
}
close $handle
