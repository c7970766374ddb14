source [file join [file dirname [file normalize [info script]]] verdict.tcl]

# LIMITS
set slvt_limit 35.0

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  verdict vt:inputs 0 "CHECK_ODB is not set or names no file"
  finish
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# CELL COUNT
# The limit counts the cells that carry logic. Macros, tap cells, fillers, decaps and antenna
# diodes do no work, and the fill stage adds fillers in SLVT too, so they are left out of the
# share and only counted for information.
set logic {}
set every {}
set physical 0
set macros 0
set unparsed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    lappend unparsed "[$inst getName] ($name)"
    continue
  }
  dict incr every $vt
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    incr physical
    continue
  }
  dict incr logic $vt
}

proc shares {counts} {
  set total 0
  foreach vt {L R SL} {
    if {![dict exists $counts $vt]} {
      dict set counts $vt 0
    }
    incr total [dict get $counts $vt]
  }
  set text {}
  foreach {vt label} {L LVT R RVT SL SLVT} {
    set count [dict get $counts $vt]
    lappend text [format "%s %d (%.1f%%)" $label $count [expr {$total ? 100.0 * $count / $total : 0}]]
  }
  return [list $total [dict get $counts SL] [join $text ", "]]
}

lassign [shares $every] every_total every_slvt every_text
puts "INFO vt:all: $every_total standard cells with fillers and taps, $every_text"
lassign [shares $logic] total slvt text
set share [expr {$total ? 100.0 * $slvt / $total : 100.0}]
verdict vt:cells [expr {$total > 0}] "$total logic cells, $physical fillers, taps, decaps and diodes left out, $macros macros"
verdict vt:names [expr {[llength $unparsed] == 0}] "[llength $unparsed] standard cells without an ASAP7 Vt suffix [lrange $unparsed 0 3]"
verdict vt:slvt_share [expr {$total > 0 && $share <= $slvt_limit}] \
  [format "SLVT %.1f%% of %d logic cells (limit %.0f%%), %s" $share $total $slvt_limit $text]

finish
