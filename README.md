# rx_dte

`rx_dte` is the receive datatype engine of a dual-port 400G SmartNIC. It takes
validated RDMA WRITE payload on a 512-bit AXI4-Stream, looks up each packet's
datatype descriptor in a 512-handle cache, walks the descriptor's tree in
three unrolled levels, and scatters every byte to its place in host memory as
512-bit AXI4 write bursts. Descriptors are fetched on a miss over a 256-bit
AXI4 read master, and software controls the engine through APB registers on
their own clock. The block is hardened flat in ASAP7 at 1.0625 GHz (941 ps at
SS, 0.63 V, 100 C) with 16 SRAM macros, and the chip carries two, one per
port.

![Routed block](doc/routed.png)

The picture is the routed GDS of run r33f (`make routed_image` on its GDS):
the RTL 2fffe54 in the spread band, r33's global route (flow c578fcd)
routed to a single violation with the trunk rule of 51732fa, with fill and
no ECO: M2 blue, M3 orange, M4 green, M5 yellow, M6
light blue, M7 grey, and the M8 and M9 supply straps purple and red. The
macro band lies along the south edge. The placement of the current RTL in the
spread band, with its units, is in `doc/placement.png`, and the placer's
congestion estimate (RUDY) over it in `doc/congestion.png` (both r27,
`make -C flow image congestion-image`).

## Targets and results

Figures come from the runs in `runs/` and from the testbench under the
sign-off at the commit named. The outline is fixed, and the macro band now
spans the whole core with the logic kept out of the pair channels
(`runs/r22_floorplan.rst`). On that floorplan the current RTL (2fffe54) has
been placed, taken through the tree stage and globally routed without
overflow (r22, r30, r33), where the old floorplan's global route had stopped
on GRT-0229 (r12, r19). The router's first pass on it leaves 70,397
violations (with more of the pin layers M2 and M3 kept in reserve in global
route; 103,168 without, r31), and routed to the end in one run it converges
to a single violation in 61 passes, 2 h 43 min at 14 threads (r33f, with
r29's tree and the trunk at minimum width; `runs/r31_detailed_routes.rst`).
That database is not yet a build product of main: the flow's tree has
changed since (901f43f, 51732fa), and the flow now routes to convergence.
The global-route stage now repairs on the global route's own parasitics
before detailed routing, since the placement estimate that the tree stage
repairs on misses most of what the routed block shows: 1,182 setup, hold,
slew and capacitance misses before, 8 after two rounds with the stronger
scan flops allowed, worst -23.4 ps (r35d, in a session of its own on r34's
global route; `runs/r35_grt_repair.rst`); inside the stage itself, under its
layer adjustments, 89 (6 setup, 83 slew, r36). The router's first pass on such a
database left half as many violations again as without the repair (r35:
97,069; r35c at 50% as r35), and r35's route, stopped in its fifth pass
at 17,377 after 2 h 15 min, did not converge in the session. After routing, a scripted ECO stage repairs timing and
the electrical limits on the routed database; it has been run on a small design and, up to its
route, on r13 and r33f. The frozen RTL has
been routed to GDS and through the whole sign-off once, on the old floorplan
(r13, `runs/r13_first_gds.rst`), with the router stopped after its first pass:
118,054 router violations are left, so that GDS fails DRC and LVS (shorts), and
its extracted timing, slew, clock tree and IR drop fail as well. The block is
not signed off. The bench, coverage, mutants, the bench on the routed
netlist, equivalence, structure and crossings pass. A synthesis that keeps
the RTL's register-array names (r12) made the sign-off's rtl check match on a
placed netlist, but the flow does not use it yet
(`runs/r12_register_names.rst`).

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Main clock at placement | 941 ps at SS, 5% OCV, 28 ps setup uncertainty; worst slack no worse than -47 ps before the tree | -27.4 ps (total -0.56 ns, 73 endpoints) in the fixed outline and spread band, ideal clocks, no timing repair (old floorplan: -23.5 ps, r19) | r27, 4aefea8 flow on 2fffe54 RTL | met |
| Main clock after the tree | no negative slack | setup +0.17 ps, hold +5.0 ps (5 ps margin, 1,473 hold buffers), placement estimate | r27, 4aefea8 | met before routing |
| Ingress rate, aligned hits | at least 1,000 beats per 1,000 cycles | 1,000 | bench `workload`, CI run of a5cd60b | met |
| Write rate, mixed hits | at least 1,000 write beats per 1,000 cycles | 1,000 | bench `workload`, CI run of a5cd60b | met |
| Hit latency | at most 19 + 3 x LEVELS = 28 cycles | 28 | bench `latency`, CI run of a5cd60b | met |
| Small blocks | one cycle per block below 64 bytes: at least 1,000 blocks per 1,000 cycles | 264 at 1-byte blocks (302 at 2, 417 at 4, 977 at 8, 1,000 at 16, 991 at 32 bytes); a leaf entry holds one block; runs of equal blocks in leaf slots, built and tested in a scratch copy and not taken: 996 (1,000 at 1 to 16 bytes), at 54.4% start utilization and -90.4 ps placed (`runs/s01_run_slots.rst`) | bench `workload`, 3b4ad02; s01 | open |
| Global route | no overflow | none on any layer, with M2 to M7 at 43.9, 43.7, 45.2, 24.0, 39.5 and 6.3% of their derated capacity (reserve 0.5, 0.4, 0.2 and 0.1 on M2, M3, M4 and M5 to M7); 0.25/0.15 before (r30, r31); old floorplan stopped on GRT-0229 (r12, r19) | r33, c578fcd | met |
| Detailed route | no violation | with the repair on the global route: 97,069 after the first pass, 19,918 after the fourth, stopped at 17,377 in the fifth after 2 h 15 min (r35, 29e3171); without it: 1 violation after 61 passes (M4 spacing beside a cache SRAM's pins), 2 h 43 min at 14 threads, 47.7 GB; first pass 70,397, 1,352 after the fourth (r33f, r29's tree, trunk at minimum width); first pass 103,168 with the old reserve (r31), old floorplan 118,054 (r13) | r35, 29e3171; r33f, c578fcd flow with the trunk rule of 51732fa | open |
| Size | about 135,000 cells at `LEVELS` = 3 (the plan's estimate of 50,000, corrected after the first synthesis; sign-off's size check: 270,000 at synthesis) | 132,397 at synthesis (r19, 2fffe54); frozen RTL: 137,340 at synthesis, 149,988 after global route (27,351 um2) | r19, 2fffe54; r10, 72424fa | met |
| SLVT share | at most 35% of cells | 9.1% of 149,988 logic cells on the routed block | r13, 6ac557a | met |
| Start utilization | 52% | 51.2% (synthesized cells and macros in the fixed core) | floorplan check, r27, 4aefea8 | met |
| Outline | about 2.5:1, long side east-west; die at most 82,005 um2 | die 451.284 x 181.714 um (82,005 um2), core 449.226 x 179.550 um, 2.502:1, fixed in the flow | floorplan check, r27, 4aefea8 | met |
| West column | 20 um | 20.003 um; pair channels 25.489 um, rows removed but a 4.968 um strip | floorplan check, r27, 4aefea8 | met |
| Floorplan and scan targets | fixed outline, channels, channel blockage, halos, pin sides and layers, macro order and pins on the M4 tracks, 16 chains, pclk flops on chain 15 | 18 of 18 checks pass, on the detailed placement and on CI's global placement | r22, b06a14d; r27, 4aefea8; CI of 4aefea8 and a5cd60b | met |
| Clock insertion and skew | at most 350 ps and 80 ps over every sink, SRAM clock pins included | after the tree, estimated: 446.2 ps and 51.1 ps at SS, 323.4 ps and 42.8 ps at FF, with the flow's own tree below the taps and the trunk at minimum width with double spacing (h_clock4 on r29's placement; 392.8 ps at SS with the double width that the kit's width tables do not allow, h_clock3_c1; 419.1 and 71.1 ps in r27); routed and extracted on the old floorplan and tree: 675 ps and 210 ps at SS (r13) | h_clock4, 51732fa; r13, 6ac557a | open |
| Testbench | every run passes under the sign-off | 16 of 16 items, the resets run from a random flop state (`runs/t01_reset_cases.rst`, Random start) | fresh-clone CI run of 29bbda8 | met |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 18 of 20 (`runs/m02_mutants.rst`) | fresh-clone CI run of 29bbda8 | met |
| Coverage | 90% of lines and branches | passed (3 of 3 items), in CI | fresh-clone CI run of 29bbda8 | met |
| Four-state reset simulation | no unknown control output after reset | passes, fails with a reset left out | fresh-clone CI run of 29bbda8 | met |
| Bench on the netlist | every bench run passes on the routed netlist | 24 of 24 items (sign-off's gatesim) | r13, 6ac557a | met |
| Scan shift | every chain shifts in `shift` mode at 10 ns on the routed netlist | 16 of 16 chains, and the chains agree with the stitch report; fails with one chain cut | r13, 6ac557a | met |
| Setup and hold in both modes and corners | no negative slack after routing | spread band routed to the end, before the ECO stage, one extraction read at both corners with the flow's SDC: setup -49.4 ps (total -5.97 ns), hold -17.6 ps (total -0.42 ns), 4,294 pins over the slew limit, worst the scan_out buffers (r33f); frozen RTL on the old floorplan, sign-off on the router's first pass: setup -102.2 ps at SS in func (753 endpoints, -19.2 ns), met at TT and FF; hold -27.2 ps at FF in func (723 endpoints), -31.3 ps at FF in shift; slew over 0.32 ns on 5,065 pins at SS; on the router's first pass (-13.4 ps setup and hold met at global route, r10) | r33f, c578fcd flow; r13, 6ac557a | open |
| Bus plan | stations, structure, layers and repeaters as the plan gives them (derived again for the real core) | placed: 13 of 20 items, the four layer items not judged before routing, payload repeaters 2,711 against 2,240, node-fill station 1 and the walk-result station partly beyond 25 um (r27); routed, old floorplan: 12 of 20 (r13) | r27, 4aefea8; r13, 6ac557a | open |
| Static IR drop | at most 3% per rail | estimate at placement with the strengthened grid: 3.09% on VDD and 3.81% on VSS (h_pdn_g1 on r19's placement); sign-off on r13's routed block with the old grid: 8.98% and 6.66% | h_pdn_g1 (grid of 019c360 on r19), r13, 6ac557a | open |
| DRC, LVS, antennas | no marker | spread band routed to the end, before the ECO stage: no judged DRC marker on the 175 windows drawn, LVS with no short or open, one routing-rule marker (M4 spacing at a cache SRAM, the router's last violation) (r33f, sign-off's drc, routing and lvs alone); old floorplan on the router's first pass: DRC 8,173 markers, LVS 3,778 shorts (r13); antennas not applicable (no rules in the kit) | r33f, c578fcd flow; r13, 6ac557a | open |
| Netlist equivalence, structure and crossings | sign-off's size, equiv, structure and crossings | all pass on the routed netlist | r13, 6ac557a | met |
| Netlist against the RTL | sign-off's rtl check | 4 of 6 items on the r10 netlist: 4,127 registers and 2 SRAM enables read as differing, because synthesis named flops after widened register arrays; the bench passes on that netlist (gatesim, 24 of 24 items). With the names kept (r12, not in the flow), every register and both enables match on the placed netlist; the same 4 of 6 on the routed netlist | r10, 72424fa; r12, e9b43b3; r13, 6ac557a | open |
| Hand-off views | GDS, LEF, netlists, Liberty at each corner, SPEF and SDC | written from the routed block (`make views`), one corner a session; they carry the routed block's misses above | r13, 6ac557a | written, not signed off |

The RTL was frozen at commit 739da8a (`runs/rtl_freeze.rst`): later RTL
changes need a reason from a report, a review or a failing test. The cuts
of the placed worst paths (378c816 to 2fffe54) are the only such changes.

`LEVELS` stays at the planned 3. Every value of `LEVELS` came out at about
twice the first estimate of 50,000 cells, and at 2 the mixed workload's
three-level trees recirculate and the write rate falls to 797
(`runs/r01_first_synthesis.rst`), so the planned size is corrected to about
135,000 cells at synthesis, with the sign-off's ceiling at twice that. No
function was cut or added to move the count.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the sign-off's lock, design and bench checks, the mutants, the
sign-off's coverage check and the four-state reset simulation beside the flow,
which stops after global placement with the scan chains stitched
(`build/flow/global_placed.odb`). On that database it then runs, side by
side, our own gate on constraints in every mode, macros and supplies, the
floorplan and scan check, both checks on deliberately broken inputs (which
must fail), and the sign-off's early check. Each job prints its verdict lines
in one piece, and the flow writes `build/ci/global_place.log`. Fresh-clone
runs passed in 35.7 minutes (4aefea8), 30.9 minutes (a5cd60b), 28.2
minutes (1384b94), 28.3 minutes (f4bc0db) and 26.5 minutes (104bd62) on the
15-core machine while global routes and other runs shared it, and in 19.5
minutes (da4e170) and 17.5 minutes (29bbda8, rc 0, empty HOME) with the
machine to itself. The flow's stage times on a quieter machine add up to 16
minutes to global placement, and the checks after it take about 5.

Global placement leaves the cells off their rows, so two items wait for the
detailed placement, which `make signoff` checks: cell legality and every cell
on the supply rails (CI checks the grid alone). The macro halos and the blocked
parts of the pair channels are judged by their rows there, and by rows and
cells on the detailed placement. The port
buffers and repair cells that placement adds join the supply nets after
detailed placement, and CI's database gets the same `global_connect` first.

The global-route stage repairs before detailed routing
(`flow/scripts/post_global_route.tcl`, `POST_GLOBAL_ROUTE_TCL`): it writes
the global route's parasitics once as SPEF for each corner, repairs slew (to
70% of the limit), capacitance, setup and hold on them, with the stronger
scan flops allowed, legalizes the new and resized cells with every other
cell locked and routes the changed nets again in the incremental global
route, in up to two rounds; it fails when a net is left without a route
guide. Its report is `5_1_grt_repair.rpt` (`runs/r35_grt_repair.rst`). The
procedures it shares with the ECO stage below are in
`flow/scripts/repair_common.tcl`.

Detailed routing runs to convergence at 14 threads (`ROUTE_CORES` in
`flow/Makefile`) and holds up to 48 GB, so it needs the machine's memory to
itself; on r33's global route it took 2 h 43 min (r33f). After detailed
routing, `make -C flow final` (and so `make signoff`) runs an
ECO stage on the router's database, `flow/scripts/eco.tcl`. It extracts the
routed wires with OpenRCX into both corners, repairs slew, capacitance, setup
and hold with the flow's margins, legalizes the new and resized cells with
every other cell locked, and routes the changed nets again, first in the
incremental global route and then in the detailed router. It then places the
filler cells, and its database goes to the fill, final report and GDS steps as
`5_route.odb`. The router's own `5_2_route.odb` is kept, so
`make -C flow from-eco` runs the stage again from it. A second round runs only
when the first mended some misses and the routed block shows more than the
repair had left on its own estimate. The figures before and after each round,
in the timer's own lines, are written to `5_4_eco.rpt` in the flow's reports.
Since 29e3171 the ECO stage takes these procedures from
`repair_common.tcl`, in the same order; that form of it has not been run.
The stage was run in full on ORFS's asap7 `gcd`, with the clock tightened to
950 ps at SS, 60 ps of hold uncertainty and the flow's own repairs after the
tree and global route left out. One round took the routed block from -22.1 ps
of setup and 28 hold misses (-16.2 ps at FF) to none, with no router
violation, and the fill, final report and GDS steps then ran on its database
unchanged. On a copy of r13's routed database it was run through the
extraction, the figures before (-102.2 ps of setup at SS, -18.4 ps of hold at
FF, 5,106 slew violations), the repair and the incremental global route, in
75 minutes on 2 threads at 8.4 GB, 56 of them in the router's pin access.
r13's detailed routing is not clean, so its ECO route was not run. On
r33f's routed database it ran through the repair (r33e): 395 setup, 104
hold and 4,294 slew misses before it, setup +0.06 ps and hold +5.0 ps after
it with 1,666 buffers and 309 hold cells, and 197 misses left on its own
estimate; its router re-routes every region in its first passes, like a
full route, and was stopped in the first of them.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | `signoff run signoff/rx_dte.toml --only lock,design,bench` |
| `make mutants` | the sign-off's mutants check, on 6 cores |
| `make coverage` | the sign-off's coverage check |
| `make four_state` | Icarus four-state simulation of both resets |
| `make ci_flow` | synthesis, scan insertion, floorplan, power grid and global placement, as in CI |
| `make ci_checks` | the gate, the floorplan and scan check and their broken inputs on the globally placed database |
| `make ci_early` | `signoff run --early` on the globally placed database |
| `make flow_place` | the flow through detailed placement, and the gate with cell legality |
| `make floorplan_check` | the detailed placement and flow settings against the floorplan and scan targets |
| `make early` | `signoff run --early` on the detailed placement |
| `make signoff` | the whole flow to GDS, the gate and floorplan check on the detailed placement, the full sign-off and our own checks below, failing at the end if any failed |
| `make backend_checks` | clock insertion and skew at both corners, SLVT share and the bus plan on the routed block, each also on a broken database |
| `make scan_shift` | a shift simulation through all 16 chains of the routed netlist, and the same with one chain cut |
| `make routed_image` | `doc/routed.png` from the routed GDS |
| `make power_sources` | the drop analysis' feed points from the routed straps, compared with `signoff/power_sources.toml` |
| `make views` | the hand-off views of the routed block in `build/views/`: GDS, LEF, netlists with and without supplies, pin table, SPEF, and a Liberty model and a standalone SDC for each mode at each corner; it ends with `make check_views`, which holds the views to each other and to the block's own port timing, and runs the same check on four copies with one fault each, which must fail |

Every result is rebuilt from the committed files into `build/`, which is
best made a link to a scratch disk.

## Tools

The project needs the machine's installed tools: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the ASAP7 kit (`$PDK_ROOT`), Verilator,
Icarus Verilog and KLayout. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | transaction-level reference model |
| `tb/` | self-checking top-level testbench |
| `tests/` | four-state simulation and the inputs that the checks are seen to fail on |
| `constraints/` | timing constraints by mode |
| `flow/` | OpenROAD-flow-scripts configuration and the project's hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, floorplan and clocking, bus plan, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |

## Open items

The rows of `signoff/pending` list what is missed, with its figure.
`make views` wrote the hand-off views from r13's routed block. CI stops the
flow at global placement and runs its parts side by side; its fresh-clone
time is given under Building and testing: within the aim of 20 minutes on a
quiet machine (17.5 minutes for 29bbda8), over it while the machine is shared.

Open beside the pending rows: the spread band routes to one violation
(r33f), but on r29's tree, not the flow's current one, so no routed database
of main's flow exists yet, and the ECO stage has not run on this block. With
the repair on the global route the router did not converge in a session
(r35), and `make signoff` as the flow stands (about 1 h to global route, 15
min of repair, 2 h 45 min or more of detailed route, the ECO stage's route as
long again, then finish and about 80 min of sign-off) is longer than the
eight hours of a session on this machine, so the release run has not been
made. Runs of equal
blocks for the small-block goal take about 1,100 um2 more than the room that
keeps the start utilization within a point of 52% (`runs/s01_run_slots.rst`).
