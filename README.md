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

![Placement](doc/placement.png)

The picture is the placed block of run r04 (commit acdd232): the macro band
along the south edge, the logic above it, ingress at the west and the write
master at the east.

## Targets and results

Figures come from the runs in `runs/` and from the testbench under the
sign-off at the commit named. The block has been taken through placement
only; clock tree, routing, GDS and the full sign-off have not been run, so it
is not signed off.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Main clock at placement | 941 ps at SS, 5% OCV, 28 ps setup uncertainty; worst slack no worse than -47 ps before the tree | -90.6 ps (total -10.65 ns), ideal clocks | r04, acdd232 | open |
| Ingress rate, aligned hits | at least 1,000 beats per 1,000 cycles | 1,000 | bench `workload`, acdd232 | met |
| Write rate, mixed hits | at least 1,000 write beats per 1,000 cycles | 1,000 | bench `workload`, acdd232 | met |
| Hit latency | at most 19 + 3 x LEVELS = 28 cycles | 27 | bench `latency`, acdd232 | met |
| Size | about 50,000 cells (sign-off's size check: 150,000) | 131,658 cells, 19,659 um2 | r04, acdd232 | open |
| SLVT share | at most 35% of cells | 4.7% | r04, acdd232 | met |
| Start utilization | 52% | 51.6% | r03, 95463ea | met |
| Outline | about 2.5:1, long side east-west | 444.85 x 177.66 um, 2.504:1 | r03, 95463ea | met |
| West column | 20 um | 89 um (the outline is wider than the macro band) | r03, 95463ea | open |
| Floorplan and scan targets | channels, halos, pin sides and layers, macro order, 16 chains, pclk flops on chain 15 | 16 of 16 checks pass | r03, 95463ea | met |
| Testbench | every run passes under the sign-off | 16 of 16 items | acdd232 | met |
| Mutants | 26 of 30 and 14 of 20 caught | passed, 46 of 53 caught, 4 survivors explained in `runs/m01_mutants.rst` | m01, 6ab5b7e | met |
| Four-state reset simulation | no unknown control output after reset | passes, fails with a reset left out | 6ab5b7e | met |
| Clock insertion and skew | at most 350 ps and 80 ps over every sink | no clock tree yet | | open |
| Setup and hold in both modes and corners | no negative slack after routing | not run | | open |
| Static IR drop | at most 3% per rail | not run | | open |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.0% of branches (not yet in CI) | sign-off coverage, acdd232 | met |
| DRC, LVS, antennas | no marker | not run | | open |

`LEVELS` stays at the planned 3, although the plan sets it to the value
nearest 50,000 cells: every value is about twice the estimate, and at 2 the
mixed workload's three-level trees recirculate and the write rate falls to
797 (`runs/r01_first_synthesis.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the sign-off's lock, design and bench checks, the mutants, the
four-state reset simulation, the flow through placement with its own gate on
constraints, macros and supplies, the floorplan and scan check (and the same
check on deliberately broken inputs, which must fail), and the sign-off's
early check on the placed database.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | `signoff run signoff/rx_dte.toml --only lock,design,bench` |
| `make mutants` | the sign-off's mutants check |
| `make four_state` | Icarus four-state simulation of both resets |
| `make flow_place` | synthesis, scan insertion, floorplan, power grid and placement |
| `make floorplan_check` | the placed design and flow settings against the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | the whole flow to GDS and the full sign-off |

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

The rows of `signoff/pending` list what is missed, with its figure. CI runs
the flow through placement at full size, so `make test` takes about 50
minutes on 8 cores (48 minutes for the fresh-clone run of commit e23a76b), over the aim of 20.
