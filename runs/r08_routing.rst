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
SLVT). Detailed routing started at 19:45 UTC; its result, the GDS and the
sign-off of this database follow in this record when they exist.
