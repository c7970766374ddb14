run,date,commit,stage,wns_ps,tns_ns,hold_ps,overflow,drc,cells,cell_area_um2,note
r01,2026-12-25,66bf6ae,placement,-713,-3691,,,,166623,21573,first synthesis of the full RTL at LEVELS 3; LVT RVT SLVT
r02,2026-12-25,286febc,placement,-377,-499.5,-15,,,128077,18697,walk engine cut; LVT SLVT; core 439.5 x 175.5 um
r03,2026-12-25,95463ea,placement,-125.3,-10.6,-12.5,,,132310,19687,sequencer and walk stages pipelined; per-interface reset synchronizers; core 444.85 x 177.66 um
r04,2026-12-25,acdd232,placement,-90.6,-10.65,-16.3,,,131658,19659,build select in eight copies; tkeep check from the inputs; placed at 4 threads
r05,2026-12-25,b7604af,clock tree probe,,,,,,,,r04 placement (CI run of e23a76b); stock tree 668-830 ps insertion and 162 ps skew; own trunk 368-555 ps; no repair
r06,2026-12-25,00c654d,placement,-199.0,-37.59,-16.1,,,136989,24176,three-stage sequencer read; CTS repair of the same placement reached -9.2 ps setup; hold repair stopped (33305 endpoints); ABC delay target 720 ps gave the same netlist
r07,2026-12-25,637f187,clock tree,0.2,0.0,5.0,,,146923,26974,placement of 713f9c8; gates split and position groups; chains re-ordered by arrival; 1533 hold buffers; clock check fails: skew 140/109 ps and insertion 513/363 ps at SS/FF
r09,2026-12-25,739da8a,placement,-73.7,-13.43,-15.6,,,,,walker leaf select, sequencer adders at the result input, ingress select copies; placed at 4 threads; target -47 missed
r08,2026-12-25,3b008a9,global route,-38.6,-0.57,5.0,0,,149931,27572,r07 database routed again with 0.15 reserve on M4-M7; detailed route stopped with DRT-0255 in the channel between payload lanes 1 of both banks; equiv and structure fail on scan_out[15]
r10,2026-12-26,72424fa,detailed route (stopped),-13.4,-0.60,5.0,0,79321 (first pass at 90%),149988,27351,frozen RTL; macros on the M4 tracks; placed -52.8 ps; tree +0.1/+5.0 ps and clock 492/111 ps at SS; global route without overflow in 65 min; detailed route stopped at 47 GB
r11,2026-12-26,1bdb1b5,detailed route (stopped in its second pass),-13.4,-0.60,5.0,0,118054 (router first pass),149988,27351,r10 global route routed again; first pass 2 h 32 min at 47.8 GB with swap; 85% of the violations on M2-M4; a bound of 1 let the second pass start; stopped
r12,2026-12-26,e9b43b3,clock tree (global route then failed on GRT-0229),-0.2,,,,,,,frozen RTL with synth_names.tcl; placed -134.6 ps / -14.1 ns; tree 1988 hold buffers and clock 472.5/92.4 ps at SS; rtl check passes every register on the placed netlist; global route stopped at a gcell by payload SRAM bank 0 lane 0
r13,2026-12-26,6ac557a,GDS (router first pass only) and full sign-off,-102.2,-19.17,-27.2,0,118054 (router first pass); sign-off drc 8173 markers on 175 of 874 windows; lvs 3778 shorts,149988,27351,r10 global route routed with a bound of 0 (first pass 2 h 9 min at 47.8 GB); bench gatesim equiv structure crossings pass; slew 5065 pins; IR 8.98%; clock 675/210 ps at SS extracted
r14,2026-12-26,6ac557a,placement,-130.7,-6.43,-16.3,,,131576,,RTL patches 0001-0002 of runs/r14_patches (fill map select; sequencer sums before the selects); placed at 4 threads; not taken
r15,2026-12-26,6ac557a,placement,-185.4,-12.54,-12.6,,,131576,,r14's RTL with one site of cell padding in global and detailed placement; placed at 4 threads; no route
r16,2026-12-26,6ac557a,placement,-76.5,-3.55,-15.2,,,132362,,RTL patches 0001-0005 (zero flags; early walker compares; chain registers without enable); target -47 missed; not taken
r17,2026-12-26,f810b89,placement,-90.1,-4.00,-10.1,,,130822,,patches of r16 and the late-select cuts; idle status paths worst (chain_valid to walk_empty); runs/r17_placed_slack.rst
r17m,2026-12-26,f810b89,placement (resize and detailed placement of r17 again),-55.5,-2.56,-9.7,,,130822,,SLEW_MARGIN and CAP_MARGIN 20 on the command line; same netlist as r17; 4 threads for the two stages
r18,2026-12-26,65511e5,placement,-114.5,-6.15,-15.7,,,131142,,re-walk flag copies and the margins; level-0 compare and scatter read worst
r19,2026-12-26,2fffe54,placement,-23.5,-0.10,-16.2,,,132397,,target -47 met; 16 violating endpoints; placement gate 11 of 11 and floorplan check 17 of 17; core 447.28 x 178.74 um
r19b,2026-12-26,2fffe54,placement,-23.5,-0.10,-16.2,,,132397,,r19 at 4 threads; same figures and endpoints
r19t,2026-12-26,ee8610c,clock tree then global route (GRT-0229),2.8,,5.0,,,,,r19 after the tree: clock 481.3/106.9 ps at SS and 332.9/78.5 at FF (estimate); global route stopped on GRT-0229 at (477 69) in the payload lane-0 channel
r20,2026-12-26,2ba564b,global placement (GPL-0304),,,,,,,,trial only: 30% partial blockages over the seven pair channels; each port region counted their 6219 um2 as fixed area and placement diverged
r21,2026-12-26,d007460,detailed placement (DPL-0034),,,,,,,,trial only: r20's channel blockages without the port regions; global placement left 11334 cells in the channels (r19 21906); detailed placement failed on 4701 instances after 24 min
d01,2026-12-26,36cd18a,detailed route probes (first pass stopped at 18 GB or a worker count),,,,,,149988,27351,r10 global route; 4 and 8 threads and MALLOC_ARENA_MAX=2 and no -output_maze and clock rules cleared all rise 42 MB per router worker (10.9 to 11.7 GB at 200 of 5244 workers); -top_routing_layer refused (DRT-0510)
r22,2026-12-26,b06a14d,global route,-188.3,-1.52,5.0,0,,132397,,fixed outline and spread band with channel rows removed; placed -188.3 (resident table 250 um from its reader); after the tree +0.3/+5.0 with 1713 hold buffers and clock 522.9/136.9 ps at SS (old tree); global route without overflow where r19 stopped on GRT-0229
r23,2026-12-26,b06a14d,detailed placement (DPL-0036),,,,,,132397,,trial: later timing reweights and a region for the whole fill unit; -50.4 ps at the resized stage; one walk-level register found no site
r24,2026-12-26,b06a14d,global placement (GPL-0307),,,,,,132397,,trial: r23 with a region for each of ten bus stations; placement diverged
r25,2026-12-26,b06a14d,placement,-121.9,-0.68,,,,132397,,later timing reweights only; the resident table drifted east again
r26,2026-12-26,b06a14d,placement,-27.4,-0.56,,,,132397,,r25 with the resident table region and the stations moved after global placement; 66 of 73 violating endpoints in the block sequencer
r27,2026-12-27,4aefea8,clock tree then global route,0.17,,5.0,,,132397,,r26 with the strengthened grid and the new tree: placed -27.4/-0.56; after the tree 1473 hold buffers and clock 419.1/71.1 ps at SS; floorplan check 18 of 18; bus plan 13 of 20 placed
r28,2026-12-27,5ca8b96,placement,-135.9,-2.28,,,,131541,,r27 with synth_names.tcl at the canonicalize step (flops under the RTL's element names); walk levels and block sequencer 110 ps worse; not taken
r29,2026-12-27,a5cd60b,global route (stopped),-26.6,-0.45,5.0,,,132397,,r27 with the node-fill stations left to the placer and the payload and write-data stations moved into 40 um; after the tree +0.08/+5.0 and clock 425.2/77.6 ps at SS; global route left cells of about 200 wires beside clock gates (trunk rule and M6-M7 on the gate nets) and was stopped
r30,2026-12-27,036b475,global route,,,,0,,132397,,r29's tree database routed again with the trunk rule on 44 nets and no clock layer range; no overflow; 2130359 um
r31,2026-12-27,f32155f,detailed route first pass (stopped),-34.55,-2.74,-15.41,0,103168,132397,,r30 without repair after global route; timing on the global-route estimate; router first pass 1 h 24 min at 8 threads and 47.1 GB peak; second pass about 75 min; stopped (runs/r31_detailed_routes.rst)
r32,2026-12-27,f32155f,global route (stopped),,,,1,,132397,,r31 with the global-route reserve at 0.6 on M2 0.5 on M3 0.3 on M4 0.1 above; horizontal overflow and 200-wire counts on the clock trunk; stopped in its 25th extra round
r33,2026-12-27,c578fcd,detailed route first pass,-39.10,-3.05,-20.07,0,71308,132397,,r31 with the global-route reserve at 0.5 on M2 0.4 on M3 0.2 on M4 0.1 above; timing on the global-route estimate; router first pass 56 min at 8 threads and 47.8 GB; 5_2_route.odb kept (runs/r31_detailed_routes.rst)
h_clock3_c1,2026-12-27,901f43f,clock tree,0.11,,5.0,,,132397,,r29 placement; the flow builds the tree below the taps (leaves of 24 ungated registers, gate copies of at most 16, tap buffers); clock 392.8/52.1 ps at SS and 269.6/39.1 at FF; 1407 hold buffers; rerun with the final scripts gave the same figures
h_clock4,2026-12-27,51732fa,clock tree,0.52,,5.0,,,132397,,r29 placement; h_clock3_c1 with the trunk rule at minimum width and double spacing; clock 446.2/51.1 ps at SS and 323.4/42.8 at FF; 1593 hold buffers
r33c,2026-12-27,c578fcd,detailed route restart (stopped),,,,,,132397,,the router again on r33's routed database at 12 threads: every region re-routed; DRT-1231 on 5 pins; the command failed after 17 min 53 s at 48.9 GB
r33f,2026-12-27,c578fcd,detailed route,,,,0,1,132397,,r33's global route routed to the end at 14 threads with the trunk rule of 51732fa (minimum width): 70397 after the first pass and 1352 after the fourth; 1 after 61 passes; 2 h 43 min; 47.7 GB
r33e,2026-12-27,343b158,ECO on r33f (stopped in its route),0.06,,5.0,,,132397,,before: 395 setup 104 hold 4294 slew 6 cap misses; repair 1666 buffers and 309 hold cells; 197 misses left on its own estimate; router first pass at 30% with 24541 violations after 9 min 37 s at 41.7 GB when stopped
r34,2026-12-27,343b158,global route,,,,0,,132397,,h_clock4 tree database (51732fa: trunk at minimum width on 15 nets) routed globally: no overflow after 11 extra rounds; 2157367 um; M2-M7 at 43.9/42.7/44.8/23.8/39.7/6.7%; global route's estimate -55.4 ps (TNS -1.97 ns) hold -15.2 ps 1184 slew misses; its detailed route was stopped after 16 min for r35
r35,2026-12-27,1298800 and the repair hook,global route with repair,-35.4,-0.24,,0,,,,r34's global route with the repair of post_global_route.tcl (one SPEF of the global route's parasitics; slew margin 30): 1182 misses before (64 setup 90 hold 1026 slew 2 cap); 1978 buffers and 229 hold buffers; 39 on the new global route (24 setup 15 slew); worst into u_ingress.g_skid[1] clock gate enables
r35 route,2026-12-27,29e3171,detailed route (stopped),,,,0,17377,,,r35's global route at 14 threads: 97069 after the first pass (23 min 54 s) 39992 38107 19918; stopped at 80% of the fifth pass (17377) after 2 h 15 min; 47.8 GB; no database written
r35b,2026-12-27,29e3171 with stronger scan flops,global route with repair,-31.8,-0.22,,0,,,,hook session on r34 with SDFHx2-x4 allowed; slew margin 30; one round: 852 buffers 802 resized; 38 misses (23 setup 15 slew)
r35c,2026-12-27,29e3171 with stronger scan flops,global route with repair,-31.8,-0.22,,0,,,,as r35b with slew margin 20: 346 buffers 459 resized; 25 misses (23 setup 2 slew); router first pass 37789 at 50% (10 threads; r34 25424; r35 39159)
r35d,2026-12-27,29e3171 with stronger scan flops and two rounds,global route with repair,-23.4,-0.13,,0,,,,as r35b with a second round (incremental route first): 8 misses (7 setup 1 slew) on the new global route; router first pass 42589 at 50% (14 threads)
r36,2026-12-27,29bbda8,global route with repair (in the stage),-23.65,-0.13,,0,,,,do-5_1_grt on r34's tree database: 1182 misses before; 406 after the first round (15 setup 391 slew); 89 after the second (6 setup 83 slew; worst slew 487.7 ps); 37 min 55 s; router not run
r36 route,2026-12-28,29bbda8,detailed route,,,,0,1,,,r36's repaired global route at 14 threads: 74175 after the first pass then 18114 17786 2274 711 341 205 178 129 24 8 7 7 2 and 1 from the 17th to the 64th pass (M4 spacing at the stacked handle-cache SRAMs as in r33f); 2 h 14 min 36 s; 47.8 GB
r36 eco,2026-12-28,baa7f47,ECO in-place round on the routed block,0.69,0,-18.6,0,1,,,flow's extraction at both corners: 122 setup (-55.6 ps; TNS -1.57 ns) 21 hold (-18.6 ps FF) 415 slew before; 366 cells to SLVT (322 for setup 45 for slew 1 taken back); 0 setup 21 hold 279 slew after; no routed round; 13 min 38 s
r36p,2026-12-28,14ddd15,ECO in-place round with the patches kept; finish and GDS,0.69,0,-18.6,0,1,,,r36's routed database again from the ECO stage: same in-place figures; 313529 patches kept; 85 path ends mended; sign-off lvs and drc: no short no open no judged DRC marker; 9 gds/wires places
r36q,2026-12-28,a456dc6,ECO routed round on r36p's block (not held),,,,0,,,,one routed round after the in-place round (nothing left to swap): 196 buffers in 292 nets 81 resized 121 hold buffers; 952 nets changed; pin_access 12 min 7 s; the router assigned tracks to every net and re-routed every region: 16712 violations at 40% of its first pass after 16 min 37 s at up to 41.2 GB; stopped
r36m,2026-12-28,f687a4d,GDS of r36p's database with the corrected path-end mend,0.69,0,-18.6,0,1,,,84 path ends mended and no one-point path left; sign-off lvs and drc: no gds/wires place (9 on r36p)
r37 grt,2026-12-28,d7f92c4,synthesis to global route with repair,,,,0,,,,first run of the whole flow in one folder: handle-cache SRAMs 1.008 um apart; flow input hold 30 ps over sign-off's; scan_in port buffers; tree stage hold repair left -14.4 ps (flow estimate) at u_write_master.data_count[1]; global route's repair 1843 misses before then 1116 and 424 (1 setup 15 hold 407 slew); no overflow; 1 h 48 min from synthesis with other runs beside it
r37 route,2026-12-28,d7f92c4,detailed route,,,,0,0,,,76570 after the first pass then 21748 19939 3228 1333 1028 799 697 605 442 263 163 93 35 ... 3 from the 23rd pass (signal nets against VDD at x 201.26 um) 2 from the 36th and 0 after the 46th; 4 h 14 min 53 s at 14 threads beside two CI runs; 48.8 GB; the handle-cache spacing violation of r33f and r36 gone; ECO finish and sign-off not run
r40 place,2026-12-29,3274d8c,placement,-194.4,-3.33,-33.7,,,131909,,fault mends in fill unit and register file; detailed placement first stopped on DPL-0036 (a BUFx16f over two SRAMs) and went on with the legalizer window of dd28fc8; worst paths the walk levels' o_disp (16-stage MAJx2 ripple)
r40 grt,2026-12-29,dd28fc8,global route with repair,-24.0,,-21.5,0,,,,tree stage repair -224.8 to -43.5 ps; GRT repair 2829 misses then 788 then 301 (6 setup 8 hold 287 slew); M2-M7 45.2 44.8 46.7 26.5 40.3 7.4%
r41 place,2026-12-29,4b32a19,placement,-47.6,-0.14,-33.6,,,135382,,walk levels' displacement adds as kept prefix trees (b1f7e29); o_disp no longer among the misses; utilization 51.7%
r41 grt,2026-12-29,4b32a19,global route with repair,-7.1,,-11.5,0,,,,tree stage repair to +0.2 ps; GRT repair 2985 misses then 963 then 223 (12 setup 6 hold 205 slew); M2-M7 45.3 45.2 47.6 27.1 41.4 8.3%; 1 h 37 min from synthesis
r42 place,2026-12-29,a004b31,placement,-96.4,-0.60,-33.8,,,136499,,repeat runs of 8d04c2e; worst paths prepare_select to prepare_rest and prepare_gap (the repeat run's subtracts); utilization 51.9%
r42 grt,2026-12-29,a004b31,global route with repair (stopped),-50.7,,,0,,,,tree stage repair to +0.6 ps; first GRT repair round 2904 misses then 1463 (365 setup 5 hold 1093 slew); stopped in the second round once 398ae42 had taken the repeat runs off those counts
r43 place,2026-12-29,61915b5,placement,-14.0,-0.06,-33.5,,,138820,,first repeat run prepared in the waiting state (398ae42); worst paths in the sequencer's decider; utilization 52.2%
r43 grt,2026-12-29,61915b5,global route with repair,-40.6,,-22.4,0,,,,tree stage repair to +0.3 ps; GRT before repair -130.2 ps and 5686 misses (229 setup 349 hold 5090 slew); after round 1 2227 (19 setup -59.6 ps 8 hold 2191 slew); after round 2 1120 (4 setup 8 hold 1107 slew 1 cap); M2-M7 46.8 48.2 49.9 32.6 42.0 10.8%; 2 h 3 min from synthesis beside CI
r43t grt,2026-12-30,aadf152,global route with repair (stopped in round 4),-33.0,,-78.2,0,,,,copy of r43 4_cts.odb with up to four GRT repair rounds in a scratch copy of the hook; rounds 1 and 2 as r43; after round 3 1 setup 10 hold 737 slew 0 cap (748); round 4 found 494 slew nets and inserted 20 buffers; the limit of two rounds stays
r44 place,2026-12-30,0fa4c66,placement,-252.7,-29.91,-33.4,,,161137,,result queue 42 and re-walk buffer 12 entries; utilization 57.0%; worst paths the sequencer's empty status to walk_empty (wire through 12 buffers) then prepare_select to prepare_gap and prepare_rest (-149) and the decider (-124); stopped in the tree stage
r45 place,2026-12-30,b488443,placement,-127.2,-28.31,-33.7,,,,,next beat's run counts in registers of their own (b488443); worst paths the decider to the pair check's counts (check_owed -127.2) and to rewalk_used, the ingress push to the entry writes (-105.0), the sequencer's empty flags to the fill unit's state (-94.3); utilization 57.0%
r46 place,2026-12-31,6508279,placement,-157.1,-34.13,-33.7,,,166678,46634,pairs requested at the decision and the advance past a beat with nothing left (re-walk buffer 2 * LEVELS + 10 in that run); worst paths prepare_select through the skip's reach compare into unprepared and the decider's run tests; utilization 57.8%
r47 place,2026-12-31,b534e26,placement,-157.8,-17.78,-33.7,,,162487,45922,r46 with the buffer at 2 * LEVELS + 8 and the run bytes kept as 8 bits; worst paths prepare_select through the skip into prepare_select; utilization 56.9%
r48 place,2026-12-31,cc26aae with 2 * LEVELS + 10,placement,-158.0,-10.26,-33.7,,,161724,46083,run tests made as the result enters the queue; checked pairs; buffer 2 * LEVELS + 10; worst paths prepare_select through the re-walk state's decision into prepare_state and prepare_rest; decider off the list; utilization 57.1%
r49s synth,2026-12-31,cc26aae,synthesis,,,,,,163005,46296,the RTL as committed (buffer 2 * LEVELS + 12); utilization 57.4%
