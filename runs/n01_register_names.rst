n01: register names through synthesis, for the sign-off's comparison with the RTL
==================================================================================

Not a layout run: a synthesis and floorplan in a scratch folder, and the
sign-off's logic checks on their netlist.

The miss
--------

The sign-off's rtl check on the r10 global-route netlist passed 4 of 6
items (``signoff run signoff/rx_dte.toml --only logic`` on that netlist, in
r10)::

   FAIL  rtl          4 of 6 items passed, 944 s

4,127 of 37,620 registers read as differing or unmatched, 193 only in the
RTL and 7 undecided, and the ``ce_in`` of both level-1 walker SRAMs read as
differing.

The netlist bench
-----------------

The sign-off's gatesim, every bench run on the synthesis netlist and on the
r10 global-route netlist, from three random starts and from all ones
(``signoff run signoff/rx_dte.toml --only gatesim`` with ``results``
pointing at that netlist)::

   PASS  gatesim      24 of 24 items passed, 507 s

So the bench finds no functional difference in the netlist that the rtl
check flags.

Cause
-----

The stock synthesis script runs Yosys's memory passes on register arrays
(unpacked arrays written in loops). ``memory_share`` merges parallel writes
into wide ports, so the arrays are stored in fewer, wider words before
``memory_map`` turns them into flops. The synthesis record (``mem.json``)
shows it::

   u_csr.count                               2 words x 128 bits  (RTL: 8 x 32)
   u_walk_engine.u_block_sequencer.entry_beat  2 words x 144 bits  (RTL: 16 x 9)
   u_walk_engine.u_block_sequencer.entry_bytes 2 words x 112 bits  (RTL: 16 x 7)

The flops are then named after the wide words: the RTL's ``count[1]`` is bits
32 to 63 of the netlist's ``count[0]``, and the netlist's ``count[1][0..31]``
is the RTL's ``count[4]``. The check pairs registers by name, so it paired
the wrong ones, and every register fed by them read as unmatched.

Change
------

``flow/scripts/synth_names.tcl``, sourced at the flow's canonicalize step
(``SYNTH_CANONICALIZE_TCL``), turns register arrays into flops before the
stock script sees them (``proc``, ``memory_collect``, ``memory_map``), one
word for each element of the RTL. After it, ``u_csr.count[7]`` has its 32
flops under that name.

Result
------

Synthesis and floorplan with the change in a scratch folder, at the same
commit's RTL: 37,711 flops at synthesis (37,706 without the change). The
sign-off's logic checks on the floorplan netlist (scan flops swapped in, no
chains stitched), with ``results`` pointing at it::

   PASS  equiv        6 of 6 items passed, 70 s
   FAIL  rtl          5 of 7 items passed, 813 s
        fail pending/macros: nothing fails under the pending row rx_dte:rtl:macros: remove the row
        fail registers: 1227 of 37871 registers' next states differ from the RTL: ...
        note: 15 registers of the RTL have no partner: u_walk_engine.u_block_sequencer.g_segment[3].segment_q[70], ...
        note: every difference comes through those registers

The SRAM enables now match, and the registers that read as differing fell
from 4,127 to 1,227, every one of them behind 15 RTL registers that have no
partner in the netlist: bits 65 and 70 of the four sequencer segment
registers, and bits 0 to 6 of the offset divider's ``partial[0]``. The
synthesis log shows Yosys setting constant bits and adding synchronous
resets on the segment registers' flops (``opt_dff``); why those 15 bits are
gone has not been traced, and no entry lists them. 25 registers are
undecided.

This netlist has not been placed or routed. r12 took the change through
placement, where the rtl check passed on every register and both SRAM
enables, and stopped in global route (``runs/r12_register_names.rst``).
