read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# One SRAM clock pin on the port net, ahead of the whole tree
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] isBlock]} {
    set sram_clock [$inst findITerm clk]
    $sram_clock disconnect
    $sram_clock connect $clock_net
    puts "break: [$inst getName]/clk on the clk port net"
    break
  }
}

# One flop behind a chain of 30 buffers
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || $net eq $clock_net} {
    continue
  }
  lassign [$inst getLocation] x y
  $clock_pin disconnect
  for {set stage 0} {$stage < 30} {incr stage} {
    set delay [odb::dbInst_create $block $buffer break_clock_delay_$stage]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block break_clock_delay_net_$stage]
    [$delay findITerm Y] connect $net
    [$delay findITerm VDD] connect [$block findNet VDD]
    [$delay findITerm VSS] connect [$block findNet VSS]
  }
  $clock_pin connect $net
  puts "break: [$inst getName]/CLK behind 30 buffers"
  break
}

write_db $::env(BAD_ODB)
