r17: full pass of the frozen RTL, placement
============================================

``make signoff THREADS=8`` in a fresh clone of commit eec2afa, the RTL freeze. The pass was
interrupted once in its power grid stage and restarted with the same command, which took up the
saved synthesis and floorplan. This record gives its placement; the pass was in its clock tree
stage when the record was written, and goes on from its last saved stage.

.. list-table::
   :header-rows: 1

   * - Figure, SS, ideal clocks
     - r16 (79bde1f)
     - r17 (eec2afa)
   * - cells after synthesis
     - 188,004
     - 189,247 (31,304 flops)
   * - cells at the floorplan, core
     - 172,132, 366.336 x 244.080 um
     - 173,224, 366.768 x 244.620 um
   * - failing endpoints before repair
     - 10,980
     - 10,599
   * - worst slack after repair_design
     - -904 ps
     - -884 ps
   * - after bounded repair_timing
     - -183 ps
     - -169 ps
   * - after legalisation
     - -207 ps
     - -208 ps
   * - total negative slack
     - -482 ns
     - -421 ns
   * - placed cells, SLVT share
     - 200,077, 2.2%
     - 201,516, 2.3%
   * - utilization after repair
     - 56%
     - 56%
   * - static IR drop, the flow's estimate
     - VDD 1.15%, VSS 1.11%
     - VDD 1.21%, VSS 0.96%

The worst path is the same as in r16, from the region walk's beat register
(``u_refbuild.u_region.beat[0]_reg``, now to ``above_inside_reg``). The groups that follow are the
build array (-174 ps), the angular unit (-171 ps), the reference builder's own registers
(-168 ps), port paths (-167 ps), CCLM's job (-164 ps) and the angular top window (-164 ps).

Not run: the stages after placement, which the pass runs next.
