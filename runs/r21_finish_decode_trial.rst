r21: the finish flag decoded for a running build, one pass, withdrawn
=====================================================================

In r20 the path to the builder's finish flag was -198 ps after legalisation. It ran from the
chains through the build's done, the job offer, the transfer and the array's next state. In a
cycle where the build is done the finish's next state is always low (the array then leaves the
build, or a new build gains it, which counts as a take-over), so commit 9534791 decoded the finish
from the next state computed for a build that is not done, and let the done only clear it. An
assertion tied the new decode to the old expression. A bench build with Verilator's ``--assert``
ran all twelve runs with no assertion failing and the same figures, and ``make test`` passed
(coverage 99.90% and 99.10%, mutants 27 of 30 and 17 of 20, the same six survivors).

The pass (``make signoff THREADS=8`` in a fresh clone of 9534791, the same flow as r20) was stopped
at the start of its global route:

.. list-table::
   :header-rows: 1

   * - Figure
     - r20 (00253d3)
     - r21 (9534791)
   * - cells after synthesis, flops
     - 190,566, 31,570
     - 190,570, 31,570
   * - worst setup slack after legalisation
     - -287.6 ps
     - -237.6 ps
   * - total negative slack
     - -703 ns
     - -871 ns
   * - setup after the clock tree and its repair
     - -274.8 ps, TNS -920 ns
     - -314.5 ps, TNS -1,257 ns
   * - hold after repair
     - -89.5 ps, 3,118 endpoints
     - -96.1 ps, 2,751 endpoints
   * - ``core_clk`` latency at SS, min / mean / max, skew
     - 374 / 475 / 550 ps, 176 ps
     - 383 / 460 / 526 ps, 142 ps
   * - macros ahead of their registers at FF, hold slack at macro inputs
     - 44.5 to 92.8 ps, 13.2 ps
     - 49.7 to 82.6 ps, 8.6 ps

The decode did what it was meant to: after the tree the finish flag is at -89.1 ps and the
reference array's clock gate enables at -111.9 ps (33 copies), against -211.8 ps and -237.8 ps in
r20. The block did not follow. The worst placed path of r21 runs from the builder's candidate
register into its information queue (``u_refbuild.candidate[99]_reg`` to
``g_info[0].value[37]_reg``), and after the tree the enables of the candidate clock gate copies
lead again (from ``history_tag[13]_reg``, -314.5 ps), 40 ps worse than in r20. Every unit's worst
path moved, most of them by tens of picoseconds in both directions, so one pass cannot tell the
decode's effect on the block from the placement's variation. Judged by the block's figures after
the tree, which is how the loop repair's cost is measured, r21 is the worse pass, and r20 is the
one whose global route ran, so the change was withdrawn and 00253d3 stays the RTL freeze. The
decode is the first change to try again in the next round of RTL timing work.
