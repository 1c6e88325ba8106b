r16: placement after the third round of timing work
====================================================

``make signoff THREADS=8`` in a fresh clone of commit 79bde1f, stopped in the clock tree stage
once its placement was done, because the RTL was then changed (below). Its RTL is the merge of the third round of RTL
timing work on the worst groups of r14 and r15. Commit eec2afa, the RTL freeze, changes one index
expression of that RTL (below), so these figures are for a netlist that differs from the frozen one
in one small multiplexer.

What changed in the RTL
-----------------------

Each unit was judged alone with ``scripts/unit_timing.sh`` and the bench after every step.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Unit alone, before and after
   * - ``ipred_refbuild_build``, chains
     - each line's chain port from registered decodes of its three sources, runs fire only for the
       array's holder, arrival selects one-hot and registered a cycle ahead, a smoothed unit
       filtered one cycle after it leaves the held place
     - -373 to -123 ps register to register, 3,200 to 169 failing endpoints
   * - ``ipred_refbuild_region``, ``ipred_refbuild_copy``
     - geometry registered a cycle ahead, VPDU sum pipelined, the line-buffer word stepped
     - (inside ``ipred_refbuild``, whose own worst path moved with placement)
   * - ``ipred_recon``, ``ipred_nbstore``
     - the NH and NV words a write-back beat finishes decided in the reconstruction stage, slot
       selects and ready from flops, kept copies of the write-back valid, the LMCS chroma factor in
       a register stage of its own
     - nbstore -468 to -63 ps, recon -214 to -24 ps
   * - ``ipred_angular``
     - P0 decode into job registers, the lanes' side sample picked in P2 from a registered
       window, one AND-OR for each main window sample, the window base from its own copies
     - -169 to -117 ps, the window paths from -140 ps to none failing
   * - ``ipred_cclm``, ``ipred_cdc``, resets
     - a lane stage for the shift and offset, carry-save sums, one-hot selects, a two-cycle job
       front, a byte-wise TU counter, one reset synchronizer with eleven kept second stages
     - every listed CCLM path positive in the unit alone
   * - ``ipred_refbuild`` (MIP)
     - a MIP build that ends with its producer's first beat arms the second beat's landing
     - the MIP loop from 8.01 to 7.88 cycles a block

The bench passed all twelve runs at every merge: workload 3.613 samples per cycle, dependent 4x4
loop 7.00 cycles, all-4x4 segment 1.594, MIP 2.583 samples per cycle and 7.88 cycles a dependent
block.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure, SS, ideal clocks
     - r15 (8b56f11)
     - r16 (79bde1f)
   * - cells after synthesis
     - 187,708
     - 188,004
   * - failing endpoints before repair
     - 12,067
     - 10,980
   * - worst slack after repair_design
     - -867 ps
     - -904 ps
   * - after bounded repair_timing
     - -478 ps
     - -183 ps
   * - after legalisation
     - -508 ps
     - -207 ps
   * - total negative slack
     - -1,961 ns
     - -482 ns
   * - placed cells, SLVT share
     - 199,156, 1.8%
     - 200,077, 2.2%
   * - static IR drop, the flow's estimate
     - VDD 1.85%, VSS 1.81%
     - VDD 1.15%, VSS 1.11%

The worst path now runs from the region walk's beat register to the luma values that it hands
to CCLM. It passes one OR3 and then about 400 ps of repeaters across the block::

   0.093 ^ u_refbuild.u_region.beat[0]_reg/QN (SDFHx1_ASAP7_75t_L)
   0.402 v _178602_/Y (OR3x2_ASAP7_75t_SL)
   ... 11 wire and load buffers ...
   0.799 v load_slew7957/Y (BUFx6f_ASAP7_75t_L)
   1.087 ^ u_refbuild.u_region.region_luma[18]_reg/D
   -207.216   slack (VIOLATED)

The next groups are the build array (-191 ps), the angular unit (-186 ps), the reference
builder's own registers (-186 ps), the reconstruction stage and CCLM's job (-182 ps each) and the
sequencer (-176 ps). The target of -47 ps is missed by 160 ps. This is the third round of RTL work
on the placed paths (r09 -1,432 ps, r14 -568 ps, r16 -207 ps), so the target stands in the pending
list with this figure, and the RTL is frozen for the passes that follow.

The synthesis frontend's reading
--------------------------------

``make test`` on this RTL failed its mutant check before the first mutant: the bench, played on the
RTL as Yosys's read_slang reads it, failed all twelve runs, while the bench on Verilator passed.
Bisecting the merges found the build array's commit, and a copy of the block with the builder in
both readings side by side, compared at every clock, found the first difference in the left unit's
arriving samples. In isolation, ``samples[2'(row + t)]`` with two loop indices gave different words
in the two readings, and ``samples[(row + t) % 4]`` gave the same. Commit eec2afa makes that change.
The netlist of r16 therefore reads that multiplexer wrongly, and it differs from the frozen
netlist there alone. r15's RTL predates the build array's change. The frozen netlist has 189,247
cells, 1,243 more than r16's, so the wrong reading had also dropped logic. Its placement (r17)
gave -208 ps and -421 ns.

Not run
-------

The clock tree, routing and sign-off of this commit were not run. The pass on the frozen RTL
(commit eec2afa), run r17, placed it at -208 ps. No bench was run on the synthesized netlist.
