# The handle cache's way 1 back on way 0's top edge, with no gap, and nothing else changed
read_db $::env(CHECK_ODB)
source [file join [file dirname [info script]] .. .. .. flow scripts band.tcl]
set way_0 [band_find_macro {u_walk_engine\.u_handle_cache\.u_way_0\.u_sram} fakeram_256x64]
set way_1 [band_find_macro {u_walk_engine\.u_handle_cache\.u_way_1\.u_sram} fakeram_256x64]
lassign [$way_0 getLocation] x y
$way_1 setPlacementStatus PLACED
$way_1 setLocation $x [expr {$y + [[$way_0 getMaster] getHeight]}]
write_db $::env(BAD_ODB)
