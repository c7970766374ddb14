r02: walk engine cut and placement at 941 ps
============================================

The walk engine was reduced from 94,014 to 69,377 cells at ``LEVELS`` = 3
(commit 286febc). The sequencer now reads its result queue through one port,
computes block lengths and displacement sums when a result arrives, and keeps
a three-entry segment queue and a four-entry re-walk buffer. The fill unit's
map and resident table sit behind clock gates. The multiplies are split into
byte-wide products.

The flow then mapped to LVT and SLVT only (an experiment on the r01 netlist,
swapping its RVT cells to LVT in place, moved the worst slack from -713 to
-628 ps). Results of the placement of the RTL as of 07:38:

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - Cells
     - 166,623
     - 128,077
   * - Area with macros (um2)
     - 42,640
     - 39,764
   * - Core (um)
     - 
     - 439.5 x 175.5
   * - Worst slack (ps)
     - -713
     - -377
   * - Total negative slack (ns)
     - -3,691
     - -499.5
   * - SLVT share
     - 
     - 5.4%

Worst paths at placement (ideal clocks, slow corner, scan flops, 5% OCV and
28 ps uncertainty):

.. list-table::
   :header-rows: 1

   * - Area
     - Path
     - Stages
     - Slack (ps)
   * - Walk level compare and displacement sum
     - node sums to the level's displacement output
     - 37
     - -377, -328, -277 (levels 0, 1, 2)
   * - Block sequencer
     - segment build to the segment registers
     - 38
     - -334
   * - Offset divider
     - stage register to the product register
     - 39
     - -293
   * - Handle cache
     - fill install to the valid bits
     - 25
     - -274
   * - Fill unit
     - node beat to the row pointers
     - 31
     - -247
   * - APB
     - ``apb_paddr`` to ``apb_pslverr`` (combinational)
     - 
     - -262
   * - Handshake outputs
     - reset synchronizer in the west column to ``m_axi_wr_*valid``, ``m_axi_rd_rready``
     - 
     - -165 to -239

The macro band fills its seven channels at their 15 um maximum, and the
outline that 52% utilization gives is wider than the band, so the west column
is 83.7 um wide instead of the planned 20 um.

The next changes pipeline the level compare, the divider, the sequencer's
build and piece stages, the tag compare and the fill check, register
``apb_pslverr``, and give each AXI interface its own reset synchronizer next
to its ports.
