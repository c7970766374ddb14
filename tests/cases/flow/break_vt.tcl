read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Every other LVT cell with an SLVT twin becomes SLVT, well over the limit
set swapped 0
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[incr count] % 2} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "break: $swapped cells swapped to SLVT"

write_db $::env(BAD_ODB)
