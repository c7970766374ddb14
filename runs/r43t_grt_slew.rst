r43t: the slew misses and the ingress miss on r43's global route
================================================================

r43 (61915b5) left its global route, after the route's repair, with 1,107
pins over the slew limit, 1 capacitance miss and a setup miss of -40.6 ps at
``u_ingress.capture_data[398]``, against r41's 205 pins and -7.1 ps on the
same flow. Both databases (``5_1_grt.odb``) were read with the repair's last
parasitics (the SPEF of the final global route, with the placement estimate
under it), in the flow's platform setup. The nets were measured on their
route guides: "guide length" below is the sum of the guides' longer sides on
M2 to M7, which counts the gcells of each via stack as well, so it reads
above the wire length, and only ratios between nets and runs are used.

Where the slew misses are
-------------------------

.. list-table::
   :header-rows: 1

   * - Nets with a pin over the limit
     - r41
     - r43
   * - Scatter window registers (``lane_data`` outputs to the rotator's
       OA22x2 muxes and the next scan input), x 366 to 417 um, y 86 to 110
     - 19 nets, 197 pins
     - 96 nets, 856 pins
   * - Ingress payload (port nets into ``capture_data``, ``g_skid``
       and ``station_data`` registers), along the band's top edge from
       x 100 to 440 um
     - none
     - 61 nets, 79 pins
   * - Write data into the window (``lane_data`` D) and other data nets
       behind repair buffers
     - 4 nets
     - 34 nets, 95 pins
   * - Scan-enable branches (SE pins of window, station and write-master
       flops)
     - none
     - 9 nets, 75 pins
   * - Clock: one split gate's output in the scatter
       (``g_slot[0].g_lane[2]``, 16 flops)
     - none
     - 1 net, 2 pins

No reset net misses, and only 17 of r43's 201 nets have a pin below the top
of the macro band. They are not high-fanout nets: the window registers drive
10 pins, the payload and repair-buffer nets 1 to 3, and the largest is a
scan-enable branch of 25. They are short nets routed long: the median
half-perimeter is 65 um and the median guide length 307 um (4.4 times),
where a signal net of 40 to 80 um has 1.7 times. Two examples:

- ``_017498_``, ``u_scatter.g_slot[1].g_lane[3].lane_data[40]`` (SDFHx1 at
  398.1, 91.4 um) to nine OA22x2 at x 370 um and one scan input: 49 um of
  half-perimeter, 401 um of guides, which run north to y 170 um and back
  (M5 118 um, M7 82 um). Slew at ``_216124_/A1`` 835.8 ps against 320 ps.
- ``net56751``, the last of three buffers from ``s_axis_tdata[398]`` to
  ``u_ingress.capture_data[398]``: ``wire56768`` (BUFx6f at 147.6, 93.3 um)
  drives 120 um east to the register at 267.8, 93.3 um, and the route goes
  north to y 150 um and back (525 um of guides, 57.8 fF). Slew at the D pin
  749.9 ps, wire delay 251.2 ps.

Both detours stay in the logic band, round the crowded strip along the top of
the macro band, and neither goes round a macro. Guide layers of the missing
nets: M5 37%, M4 17%, M3 14%, M7 13%, M6 12%, M2 6%.

Why r43 has more of them
------------------------

r43's first global route needed 21 extra rounds to clear its overflow, r41's
10, with 2,492,004 against 2,309,291 um of wire. At the fifth round r43 had
318 gcells of horizontal overflow and 35 of vertical, r41 148 and 17, both
mostly at x 350 to 400 um, y 60 to 100 um: the mouth of the lane group 2
channel and the scatter window above it. The extra rounds are detours. Nets
whose guides exceed three times their half-perimeter by 20 um or more:

.. list-table::
   :header-rows: 1

   * - Detoured nets (excess guide length)
     - r41
     - r43
   * - Whole block
     - 1,160 (116 mm)
     - 1,665 (207 mm)
   * - Centre at x 350 to 400, y 80 to 100 um
     - 125 (16 mm)
     - 288 (49 mm)
   * - Centre at x 350 to 400, y 100 to 120 um
     - 64 (7 mm)
     - 193 (28 mm)

The floorplan there is the same in both runs. The stations hook moves the
1,024 window registers into x 371 to 411 um and the 256 registers of payload
station 2 of lane groups 2 and 3 into x 342 to 382 and 401 to 441 um, all
from the top of the band upwards, so 1,280 moved registers share 100 um of
the band's top edge, and the write data and the payload bus come up out of
the lane channels into the same rows. Cell area in x 340 to 420, y 80 to
112 um is 1,482 um2 in r41 and 1,534 in r43. The sequencer's 3,400 cells
add wire elsewhere (M5 27.1 to 32.6%, M7 8.3 to 10.8%), and the router,
short of capacity round the window, detours more of the window's nets.

The ingress path
----------------

``s_axis_tdata[398]`` enters at (0.0, 104.5) um on the west edge, and its
capture register sits 268 um east, over level 2's entries SRAM. The placer
puts the capture registers among their loads (the two skid entries, median
x 184 um, and payload station 1 at x 194 to 234 um): in both runs about a
third of the 512 ``capture_data`` registers lie more than 150 um from the
west edge (171 in r41, 166 in r43), up to 280 um. In r41 bit 398 lay at
131.7 um, with +226.3 ps. The path::

   380.0  862.0 ^ input external delay
    52.5  914.5 ^ s_axis_tdata[398] (in)
    33.4  948.0 ^ wire13909/Y (BUFx12f_ASAP7_75t_L)     (101.6, 93.0)
    22.9  974.3 ^ wire55747/Y (BUFx6f_ASAP7_75t_L)      (127.4, 93.0)
    29.5 1005.1 ^ wire56768/Y (BUFx6f_ASAP7_75t_L)      (147.6, 93.3)
   251.2 1256.4 ^ u_ingress.capture_data[398]$_DFF_P_/D (267.8, 93.3)   slew 749.9
               1215.8   data required time
                -40.5   slack (VIOLATED)

``wire56768`` came from the second repair round, so no round saw its route.

What the repair did and did not do
----------------------------------

The repair of ``flow/scripts/post_global_route.tcl`` reads the route's SPEF
and estimates every net that it changes from placement, with no detour. It
hit no limit: ``repair_design`` has no utilization cap here, the legalizer
moved new and resized cells by 0.1 um on average (26.9 um at most, within
the 40 by 95 um window), and its buffers and resizes ran to the end. On its
own estimate it left 55 misses after the first round and 275 after the
second, and on the new routes there were 2,227 and 1,120. Of the 201 nets
left missing, 101 are driven by flops that the repair had resized (SDFHx2
to x4; synthesis and the scan swap give SDFHx1 only) and 49 by its own
buffers, and the capture net above is one of them. The incremental route
lays the changed nets into the capacity that the others leave, so they come
out longer each time. On r43's window nets the guide length is 2.2 times the
half-perimeter for SDFHx1 drivers, 2.7 for SDFHx2, 4.2 for SDFHx3 and 6.4 for
SDFHx4 (r41: 2.3, 2.6, 4.3, with four SDFHx3). The rounds stop at two, and
the second still halved the misses. The setup repair works on the worst
fifth of the missing endpoints (4 of 20 in r43's second round), which the
capture path was not among.

r43t: more rounds of the same repair
-----------------------------------

To see whether the rounds alone would close the gap, the global-route stage
of this flow was run on a copy of r43's ``4_cts.odb`` at 4 threads, with the
round limit of ``post_global_route.tcl`` raised from two to four in a scratch
copy (same test between rounds). Its first route was r43's again (21 extra
rounds, 2,492,004 um, the same layer usage), and its first two rounds gave
r43's counts exactly, so the third round's figures stand against r43's. The
run was stopped in its fourth round, for time.

.. list-table::
   :header-rows: 1

   * - New global route after
     - Setup
     - Hold
     - Slew
     - Capacitance
     - Slew nets found by ``repair_design``, buffers inserted
   * - Round 1 (r43 and r43t)
     - 19 (-59.6 ps)
     - 8
     - 2,191
     - 9
     - 2,579, 2,172
   * - Round 2 (r43 and r43t)
     - 4 (-40.6 ps)
     - 8 (-22.4 ps)
     - 1,107
     - 1
     - 930, 385
   * - Round 3 (r43t)
     - 1 (-33.0 ps)
     - 10 (-78.2 ps)
     - 737
     - 0
     - 578, 88
   * - Round 4 (r43t, stopped)
     - 
     - 
     - 
     - 
     - 494, 20

The third round took the slew misses from 1,107 to 737, but it left 573
misses on its own estimate, and the fourth found 494 nets over the limit
and inserted 20 buffers. The remaining nets are over the limit only through
their detours, which the repair's placement estimate does not show, so it
finds nothing to buffer on them. ``u_ingress.capture_data[398]`` stayed at
-33.0 ps with 800.8 ps of slew at its D pin, and hold became worse at the
scan inputs of ``u_scatter.g_slot[1].g_lane[2].lane_data`` (-78.2 ps at
``lane_data[0]``, fast corner), in the same window. Each round also runs pin
access on every cell again, 679 to 814 s at 8 threads in r43 and 1,420 to
1,530 s at 4 threads here. The limit of two rounds therefore stays: more
rounds of this repair do not remove the cause and cost hold.

What would remove it, not run: less crowding at the band's top edge, which
needs a placement run. The stations hook can give the window registers a
column of their own beside the lane group 3 channel rather than across the
station 2 columns of lane groups 2 and 3, or let them start above the rows
that the stations take, and the ingress capture registers need a place
beside the west edge (as the stations hook does for the payload stations),
so that the 512 port nets end there. For the repair, a net whose global route
is several times its placement estimate needs its buffers placed from the
route, which this hook's estimate does not do, and the stock repair does only at an
acceptable cost (26 to 33 minutes for ``repair_design`` alone, r08 and r10).
Not run on r43t: detailed route, the ECO stage, the sign-off.
