r18: frozen RTL through the clock tree and global route
=======================================================

``make signoff THREADS=8`` in a fresh clone of commit 19b3406: the RTL of the freeze at eec2afa,
with the global route stage cut down to the route and its reports. In r15 the ``repair_design``
that followed the global route ran for over an hour on one core without progress, and each repair
there cost a second full route of about 100 minutes to learn the overflow it left. Setup and hold
are now repaired in the clock tree stage and again in the ECO on extracted parasitics.

Synthesis, floorplan and placement repeated r17 exactly (189,247 cells, -208 ps, TNS -421 ns),
which shows the stages repeat at a fixed thread count.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``core_clk`` register latency, min / mean / max
     - 398.6 / 467.4 / 552.2 ps
     - 246.8 / 287.4 / 351.4 ps
   * - ``core_clk`` skew
     - 153.6 ps
     - 104.6 ps
   * - ``fabric_clk`` latency, mean, and skew
     - 280.0 ps, 47.0 ps
     - 169.4 ps, 28.2 ps
   * - macros ahead of their registers
     - 63.8 to 152.1 ps
     - 41.7 to 83.1 ps
   * - worst hold slack at a macro input
     - 49.1 ps
     - 4.6 ps (LB7)

After the tree and its bounded repair, setup at SS is -272.7 ps (TNS -675 ns) and hold -96.2 ps,
with 15,322 hold buffers, 1,017 clock gate copies and 59% utilization. The repair stopped with
3,012 hold endpoints failing (``RSZ-0064 Unable to repair all hold checks within margin``). The
worst are scan inputs in CCLM's co-located store, for example

::

    Startpoint: u_cclm.u_store.word_values[226]_reg
    Endpoint: u_cclm.u_store.word_written[22]_reg
                          406.9  406.9   clock network delay (propagated)
                          571.5  571.5   clock network delay (propagated)
                                 -96.2   slack (VIOLATED)

The capturing register's clock arrives 165 ps after the launching one's, although both sit in the
same store, because ``word_written`` is clocked behind a split clock gate. That skew, not a short
data path, is what the hold repair could not cover. The latest macro, LB7, leads its registers by
41.7 ps at FF, above the 35 ps of R10 but with 4.6 ps of hold slack left at its inputs.

Global route
------------

::

    M6             1515205        474017           31.28%             2 /  1 / 181
    Total         10150640       4117521           40.56%             5 /  6 / 349
    [INFO GRT-0303] Global routing runtime = 01:57:41

After 30 congestion iterations 349 edges overflow, 181 of them on M6, against 190 in r15. With
global-route parasitics the timer gives -1,437 ps of setup (TNS -1,754 ns) and -347.9 ps of hold,
against -272.7 and -96.2 ps with the placement estimate at the end of the clock tree stage. A
session that loaded the saved database and its routes gave the cause, on the worst path of each
kind::

    Net delaynet_263_core_clk
     Wire capacitance: 89.4-89.4
     delaybuf_263_core_clk/Y output (BUFx12_ASAP7_75t_L) (270, 55)
     clkbuf_5_19_0_net18667/A input (BUFx12_ASAP7_75t_L) 0.9-1.2 (271, 71)
     macro_clock_buffer_2/A input (BUFx12_ASAP7_75t_L) 0.9-1.2 (150, 49)

    Net _079888_
     Wire capacitance: 111.6-111.6
     _257973_/Y output (AO22x1_ASAP7_75t_L) (148, 6)
     _257976_/B input (OR4x1_ASAP7_75t_L) 0.3-0.5 (223, 37)

At about 0.17 fF a micron these are 520 um of wire for a net whose pins span 136 um, and 650 um for
one that spans 106 um. Both cross the line-buffer group, whose macros block M1 to M4, so they must
go over the macros on M5 to M7, where M5 carries the power straps and every third M7 track is
reserved. The router's congestion iterations moved such nets onto detours of four to six times
their length rather than leave overflow. The first is the clock branch of LB1, which the tree
stage hung on a node 120 um away on the far side of LB4 and LB5, so that macro's clock arrives
363 ps late at FF instead of 60 ps early, and every hold check at its inputs fails by up to
348 ps. The second is one bit of the line buffer's bank select, whose AO22 stage sits in the west
channel and whose OR4 stage sits in the east channel, so the bit crosses LB1 and LB4 (slew
1,013 ps, 1,540 ps in the OR4).

For the next pass this points at three changes: macro clock branches limited to tree nodes on the
macro's own side of the group, with the wire delay of the branch model raised to what the router
gives; the last stage of the bank select kept in one place, so that only the one read bus of the
plan crosses the macros; and the routing resources over the group (the 25% layer adjustment on
M5 to M7 and the strap pitch over the macros) checked against the 240-bit buses that cross it.

Detailed route
--------------

The detailed route stopped at its first command::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.
    Error: route.tcl, 12 DRT-0509

This OpenROAD refuses the layer options of ``detailed_route``, so the stage now sets its layers
with ``set_routing_layers`` (commit bbe5fb0). The pass was resumed in its clone with only that file
changed. The interrupted first attempt had removed the synthesis stamp, so synthesis ran again and
wrote a netlist identical byte for byte to the first, and every later stage up to the global route
was found up to date.

The resumed detailed route (8 threads) needed far more memory than any stage before it, and its
first pass over the block went slowly::

    Completing 20% with 15679 violations.
    elapsed time = 00:14:42, memory = 40862.84 (MB).
    Completing 50% with 39752 violations.
    elapsed time = 00:40:03, memory = 45776.50 (MB).
    Completing 80% with 65264 violations.
    elapsed time = 01:18:50, memory = 46910.62 (MB).
    Completing 100% with 83204 violations.
    [INFO DRT-0199]   Number of violations = 105154.
    [INFO DRT-0267] cpu time = 13:47:45, elapsed time = 01:51:55, memory = 45704.51 (MB), peak = 47742.93 (MB)

At 47 GB it filled the machine's 48 GB, and 24 GB of swap space was added by hand so that it would
not be killed. The violations of that first pass follow the congestion above, and with 20 repair
passes to come the route cannot finish within its session. The next pass has to remove the
detours over the line-buffer group before a detailed route is worth its time, and run the route
with fewer threads or on a machine with more memory.

Not finished when this record was written: the repair passes of the detailed route, which had
started, and everything after it.
