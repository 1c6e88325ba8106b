r15: first full pass from a clean checkout
==========================================

``make signoff THREADS=8`` in a fresh clone of commit 8b56f11, whose RTL is that of commit 982a175
(before the third round of timing work), with ``build/`` empty. This is the first run of the
stages after placement on the floorplan of r12, and the first run of ``make signoff``.

Before the run, the routing stages were changed so that a first pass reaches the GDS however dirty
it is. Global routing runs 30 congestion iterations with congestion allowed and writes its overflow
(``route_overflow.txt``), and detailed routing and the ECO route stop after 20 iterations and write
their violation counts. Routing and DRC are judged by the sign-off. A trial of the finishing stage
on the placement of r14 found two faults before the pass reached it: the filler placement stopped
on the SLVT rows (``DPL-0050 No fillers found for SLVTN``), and the streamed GDS had an empty SRAM
cell, because KLayout skips the LEF geometry of a macro that names a FOREIGN cell. Both are fixed
(commit 8b56f11), and the same trial then streamed the GDS and wrote the abstract, whose M7
obstructions leave all 1,913 reserved tracks open.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (79d93be, old floorplan)
     - r15 (8b56f11)
   * - cells after synthesis
     - 186,613
     - 187,708 (29,753 flops)
   * - cells at the floorplan, synthesis buffers removed
     - 169,813
     - 172,064, 25,675.5 um2
   * - core, at 52.05% with the 13 macros
     - 362.880 x 241.920 um
     - 363.744 x 242.460 um
   * - worst setup slack after repair_design
     - -1,020 ps
     - -867 ps
   * - after bounded repair_timing
     - -540 ps
     - -478 ps
   * - after legalisation (SS, ideal clocks)
     - -568 ps
     - -508 ps
   * - total negative slack
     - -2,456 ns
     - -1,961 ns
   * - placed cells, SLVT share
     - 196,812, 1.9%
     - 199,156, 1.8%
   * - utilization after repair
     - 56%
     - 56%
   * - static IR drop, the flow's estimate
     - VDD 1.41%, VSS 1.50%
     - VDD 1.85%, VSS 1.81%

The early sign-off on this placement (``signoff run --early build/ipred/4_place.odb``) passed its
placement, exceptions, constrained and sdc checks. The worst paths are in the same places as in
r14: the reference builder's build array (-508 ps), its region walk and line-buffer address
(-481 ps, -463 ps), the neighbour stores' write queues (-463 ps) and the angular unit (-415 ps).
The drop estimate rose by about 0.4 points with the new line-buffer rows, closer to the 2% limit.

Clock tree
----------

The clock gates were split into 847 copies by location. The clock tree stage, with its repairs,
took 29 minutes, after 9 minutes of synthesis and 47 minutes from the floorplan to the end of
placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``core_clk`` latency, min / mean / max
     - 354 / 430 / 493 ps
     - 228 / 266 / 300 ps
   * - ``core_clk`` skew
     - 139 ps
     - 72 ps
   * - ``fabric_clk`` latency, min / mean / max
     - 255 / 282 / 323 ps
     - 156 / 172 / 195 ps
   * - macros ahead of their registers
     - 89 to 135 ps
     - 49 to 76 ps
   * - worst hold slack at a macro input
     - 72 ps
     - 18 ps

Every macro's clock is at least 35 ps early at FF, as R10 asks. After the tree, setup repair left
-471 ps (TNS -2,465 ns) with propagated clocks, and hold repair inserted 13,470 buffers and left
-88 ps on 3,121 endpoints, the worst on a scan input of CCLM's model registers::

   final |       0 |   13470 |            0 |    +1.9% | -88.614 | -55328.031 | u_cclm.u_job.u_param.b[11]_reg/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global route
------------

Pin access took 18 minutes. The route then ran its 30 congestion iterations in 96 minutes and
ended with 190 overflow, out of 9.9 million resources at 40.7% use::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1785122        950645           53.25%             1 /  0 /  8
   M3             2137259       1199485           56.12%             0 /  1 / 20
   M4             1830788        843770           46.09%             1 /  0 / 27
   M5             1714795        527871           30.78%             0 /  1 / 19
   M6             1485492        457913           30.83%             1 /  0 / 101
   M7              995499         64275            6.46%             0 /  1 / 15
   Total          9948955       4043959           40.65%             3 /  3 / 190
   [INFO GRT-0018] Total wirelength: 2807053 um

Summed over 20 um bins (``scripts/congestion_bins.py``), three quarters of the overflow lies where
wires must cross a macro edge: 45% at the west side of the east stack (x 320 to 360 um, y 20 to
60 um, where NH meets NV with no gap between them), and most of the rest in and beside the two
line-buffer channels (x 120 to 160 um and 200 to 240 um) and the gap between the rows. 129 of the
174 congested cells are horizontal, where only M6 crosses a macro. Against 14,539 on the old
floorplan (r13) this is small, and the detailed router is expected to clear it.

Where the pass stopped
----------------------

The global route stage had been in its repair_design on global-route parasitics for an hour, on
about one core, without printing a further line, when the pass was stopped, three hours
into the stage. The stage saves its database only at its end, so no ``6_1_grt.odb`` exists, and its
timing, the second full route, detailed routing, the ECO, the GDS, the views and the sign-off have
not run: this pass reached no verdict. The RTL was frozen at a later commit (r16), and the next
full pass runs on that. The repair after the route is the next thing to look at in the flow: at
about 213,000 nets it ran far longer than the route itself.
