r20: corner reads across a restart, the build's finish, and a full pass
=======================================================================

Two changes to the reference builder were made together and the RTL frozen again at commit
00253d3: a restarted build no longer takes corner words that an earlier attempt asked for, and the
build's done, which the dependent-loop repair of 1347e9e had made the end of the worst placed
paths, is decoded from registers with light loads. This record gives the check that fails on
1347e9e, the unit timing that guided the second change, and the full pass
(``make signoff THREADS=8`` in a fresh clone of 00253d3).

Corner reads across a restart
-----------------------------

The corner's arrivals were decoded from the read-owner pipeline that the corner shares with the
chains, which neither an abort nor a setup cleared. Since the setup asks for the corner in its own
cycle and sets its wait from its own grant, a store or line-buffer word granted up to two cycles
before the setup, or in the abort cycle itself, landed in the new attempt's live or slot wait. The
builder now keeps its own pipelines of corner reads in flight, one per store and one for the line
buffer, and clears them at an abort and at a setup, where the setup keeps only its own grant
(commit 1edaf65). The chains' reads were already dropped at a setup, which clears their arrival
pipelines.

The new case ``corner_restart`` (two pictures, played in the ``all4x4_dual`` run with every input
as early as the files allow) fails on the RTL of 1347e9e::

   ERROR recon beat 306 of 1152
     expected cidx 0 x 24 y 20 samples 2d5 2cc 2df 2f5 2df 2ee 2c9 2bb
     received cidx 0 x 24 y 20 samples 2c7 2cc 2df 2f5 2df 2ee 2c9 2bb
   ERROR recon beat 1098 of 1152
     expected cidx 2 x 16 y 20 samples 36c 316 28a 22f 3ec 394 39a 3b8
     received cidx 2 x 16 y 20 samples 2de 1fb 0e2 000 3ec 394 39a 3b8
   run all4x4_dual: 2 errors, 2 recon and 0 bound mismatches, 19575 core cycles
   BENCH FAIL

The first is a luma 4x4 TU on reference line 1 whose build is aborted twice and whose notch corner
has both words in one store macro, the second a Cr 4x4 TU whose corner read was granted in the
abort cycle. Both match on 00253d3. In the seed search every stale word came from a read in flight
at an abort; none was seen in flight at a setup without an abort, so no case shows that half of
the drop at work (Verification, Known weaknesses).

The build's finish
------------------

In r19 the worst placed path ran from the left chain's head pointer through the chain's finishing
flag, the build's done, the job offer and the transfer to the builder's finish flag, and after the
clock tree the worst paths ended at the enables of the reference array's clock gate copies, which
follow the same transfer. The head pointer also selects the queue's 40-bit head data, and its load
made the first gates slow. Three changes, each exact (no cycle moves, every bench figure is the
same), take the finishing flags and the done to registers with light loads:

- the head entry's arrival flag and the arrival due at the head are registers of their own, loaded
  from the queue's next state (commit 3a0d625);
- the chains' finish takes ownership from a copy of the ownership flag that feeds nothing else
  (0d4bba5);
- the done takes the corner's finished flag from a copy of its own (00253d3).

Unit timing of ``ipred_refbuild`` alone (``scripts/unit_timing.sh``: placed at the block's density,
ideal clock, no repair) ranked them. It sees only paths inside the unit, and its worst slack moves
by up to 100 ps from one synthesis to the next, so only the named paths are compared:

.. list-table::
   :header-rows: 1

   * - RTL
     - to the finish flag (ps)
     - to the reference gate's enable (ps)
   * - eec2afa, before the loop repair
     - -326.5
     - +76.9
   * - 1347e9e
     - -415.2
     - -138.4
   * - 3a0d625
     - -289.2
     - -5.1
   * - 0d4bba5
     - -219.8
     - +24.1
   * - 00253d3
     - -217.3
     - +93.9

``make test`` on 00253d3 passes: 16 of 16 bench items, samples_per_cycle 3.750, worst dependent
block 8 cycles (mean 6.46), all4x4 1.903, MIP 2.623 with dependent MIP blocks at 7 cycles, the
same as on 1347e9e; coverage 99.90% of lines and 99.10% of branches; mutants 27 of 30 and 17 of 20,
with the same six survivors as before.

Full pass of 00253d3
--------------------

``make signoff THREADS=8`` in a fresh clone. Synthesis gives 190,566 cells with 31,570 flops
(190,646 and 31,576 on 1347e9e). The floorplan stage finds 174,440 cells of 26,580.0 um2, which
rounds to the same core as before, 367.632 x 245.160 um at 51.94%, with the macros in the same
places. The four-state reset check passes on RTL and on the synthesized netlist (six parts), the
early sign-off on the global placement gives ``SIGNOFF PARTIAL ipred (not signed off): 5 passed``
(lock, placement, exceptions, constrained, sdc), the floorplan check passes its 12 items on the
floorplan, the global placement and the placement, the scan check finds 31,556 of 31,556 flops on
nine chains, and the scan shift through every chain passes on the global placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (eec2afa)
     - r19 (1347e9e)
     - r20 (00253d3)
   * - worst setup slack after legalisation
     - -208 ps
     - -219 ps
     - -287.6 ps
   * - total negative slack
     - -421 ns
     - -518 ns
     - -703 ns
   * - path to the builder's finish flag, after legalisation
     -
     - -219 ps (the worst)
     - -198 ps
   * - placed cells, SLVT share
     - 201,516, 2.3%
     - 203,004, 2.0%
     - 192,824, 2.1%
   * - static IR drop, the flow's estimate
     - VDD 1.21%, VSS 0.96%
     - VDD 1.07%, VSS 1.17%
     - VDD 1.29%, VSS 1.29%
   * - setup after the clock tree and its repair
     - -272.7 ps, TNS -675 ns
     - -372.4 ps, TNS -1,011 ns
     - -274.8 ps, TNS -920 ns
   * - reference array's clock gate enables, after the tree
     -
     - -372.4 ps (the worst)
     - -237.8 ps (34 copies)
   * - hold after repair
     - -96.2 ps, 3,012 endpoints
     - -83.8 ps, 3,298 endpoints
     - -89.5 ps, 3,118 endpoints
   * - hold buffers, clock gate copies, utilization
     - 15,322, 1,017, 59%
     - 14,051, 1,084, 59%
     - 15,556, 982, 59%
   * - ``core_clk`` latency at SS, min / mean / max, skew
     -
     - 390 / 458 / 514 ps, 124 ps
     - 374 / 475 / 550 ps, 176 ps
   * - ``core_clk`` latency at FF, min / mean / max, skew
     -
     - 244 / 285 / 324 ps, 80 ps
     - 241 / 291 / 331 ps, 90 ps
   * - macros ahead of their registers at FF, hold slack at macro inputs
     - hold slack 4.6 ps
     - 50.9 to 80.1 ps, 12.7 ps
     - 44.5 to 92.8 ps, 13.2 ps

The two paths that the loop repair had made the worst are no longer so: the finish flag is at
-198 ps after legalisation and the reference gate's enables at -237.8 ps after the tree. The
block as a whole is worse after legalisation, though, and it is worse in units whose RTL did not
change: the worst port path went from -189 ps (r19) to -248 ps, the angular unit from -199 ps to
-240 ps, CCLM's job unit is at -252 ps, while the reconstruction stage improved from -199 ps to
-149 ps. The placement of this netlist simply came out different. The worst placed path now runs
from the corner's kind register (``u_refbuild.u_build.corner_nh_reg``), which selects the corner
samples from the NH or NV word layout, through six buffers of its fanout and the top chain's head
data into its smoothing register (``u_top.held_before[9]_reg``). Its next neighbours are the replay
mask into the top chain's array write (-256.6 ps) and the live word's bank into the corner's
finished flag (-256.4 ps). After the tree the worst paths end at the enables of the builder's
candidate and flight clock gates (``history_tag[13]_reg`` to ``u_candidate_gate``, -274.8 ps).

Global route
------------

The global route (30 congestion iterations, 8 threads, run beside the pass of r21 for most of its
time) took 2 hours 3 minutes and left 319 overflow, against 349 in r18::

    M5             1759179        524219           29.80%             0 /  2 / 25
    M6             1518563        474635           31.26%             2 /  0 / 168
    M7             1017966         67017            6.58%             1 /  2 / 22
    Total         10202625       4163537           40.81%             6 /  6 / 319
    [INFO GRT-0303] Global routing runtime = 02:03:20

With global-route parasitics the stage reports::

    tns max -1999901.75
    wns max -1828.82
    worst slack min -333.76

against -1,437 ps, -1,754 ns and -347.9 ps in r18. The causes found in r18, wires over the
line-buffer group with detours of four to six times their span, were not looked for again in this
database. The detailed route (8 threads) followed. Its first pass over the block ended much as that of r18
(105,154 violations after 112 minutes)::

    Completing 100% with 83700 violations.
    [INFO DRT-0199]   Number of violations = 104672.
    [INFO DRT-0267] cpu time = 10:58:37, elapsed time = 01:28:20, memory = 44637.36 (MB), peak = 47755.23 (MB)

It used 7 GB of the swap space added by hand. Its repair passes had started when this record was
written and could not finish within the session, and nothing after the detailed route was run.
