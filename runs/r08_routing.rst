r08: global and detailed routing of the r07 clock-tree database
===============================================================

The clock-tree database of r07 (commit 637f187, RTL of ae8ba5b) was routed
at eight threads. The frozen RTL of 739da8a is not in this run.

Global route
------------

With the platform's reserve of 0.25 on every layer, the first global route
kept its overflow after the extra rounds::

   congestion-5.rpt   1655 edges, 16974 overflow
   congestion-15.rpt    51 edges,    85 overflow
   congestion-25.rpt    69 edges,    96 overflow

80 of the 90 edges at round 20 were horizontal, over the node-fill bus into
the walker levels and the ingress head and capture data (``fill_sums``,
``fill_entries``, ``head_data``, ``capture_data``), while M7 carried under
4% of its tracks. ``pre_global_route.tcl`` keeps 0.25 on M2 and M3, where
the pins are, and 0.15 on M4 to M7 (commit 3b008a9). The second global route
of the same database ended with no overflow::

   M2   1455675   650486   44.69%   0 / 0 / 0
   M4   1807229   663449   36.71%   0 / 0 / 0
   M7   1729095    67190    3.89%   0 / 0 / 0
   Total 10545187 3095201  29.35%   0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 2116562 um

The stage's repair with the router's parasitics took 85 minutes of its two
hours (repair_design 33 minutes and 1,944 buffers, setup and hold repair 52
minutes)::

   final | 43 | 1755 | 367 | 35 | 194 | +0.1% | -38.568 | ... | -573.4 | 40 | u_walk_engine.g_level\[2\].u_walk_level.o_leaf\[127\]
   final |  0 |  705 |   0 | +0.1% |  5.022 |  0.000 |

so detailed routing started at -38.6 ps (40 endpoints, -0.57 ns) with hold
met at the 5 ps margin.

After global route the database has 149,931 cells (27,572 um2, 9.9%
SLVT).

Detailed route
--------------

Detailed routing started at 19:45 UTC and stopped in its first pass after
22 minutes (42 GB peak)::

       Completing 10% with 0 violations.
   [ERROR DRT-0255] Maze Route cannot find path of net u_payload_buffer.g_bank\[0\].g_lane\[1\].u_ram.rdata\[0\] in worker of routeBox ( 319200 0 ) ...
   [ERROR DRT-0255] Maze Route cannot find path of net u_payload_buffer.g_bank\[1\].bank_wdata\[213\] in worker of routeBox ( 335160 63840 ) ...
   Error: detail_route.tcl, 54 DRT-0255

All 23 failures lie in one channel, x 321.3 to 336.3 um, between
``g_bank[0].g_lane[1]`` (MY, pins on its east edge) and
``g_bank[1].g_lane[1]`` (R0, pins on its west edge). That channel carries
both macros' pin edges (read data, write data and address on M4), and the
placement put 1,080 cells in the strip from x 330 to 341 um below the band's
top, among them the hold buffers of the SRAM inputs, so the router has no
room to reach the pins. Why this channel and not its neighbours, which
share the arrangement, was not traced. A keep-out strip along each pin edge
or fewer cells in the channels is the next change; no detailed route, GDS or
full sign-off of this database exists.

Sign-off of the netlist
-----------------------

The logic group of the sign-off ran on the global-route database as the
final netlist (the detailed route changes no cell)::

   PASS  size         2 of 2 items passed
   FAIL  structure    3 of 6 items passed
           fail constant_output: 46 constant outputs not listed under [[allow]] ...
           fail unread_input: 38 unread inputs not listed under [[allow]] ...
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[15]
   FAIL  equiv        5 of 6 items passed
           fail registers: 2 of 37696 registers' next states differ from the synthesised netlist: u_csr.apb_prdata[30], u_csr.apb_prdata[31]

The scan re-order had moved ``scan_out[15]`` to a new net and left the old
last flop's QN net named ``scan_out[15]``. In the written netlist that name
joins the flop's QN to the port's driver, which shorts a functional QN net,
so both failures come from one fault. ``scan_restitch.tcl`` now renames such
a net; this database still has it. The constant outputs and unread inputs
(low address bits, APB byte address bits, unused read-data bits) need
``[[allow]]`` entries with their reasons, which were not written.
