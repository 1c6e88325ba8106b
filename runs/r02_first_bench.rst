r02: first whole-block bench
============================

The twelve runs of ``tb/ipred_tb.sv`` on the full RTL. The first build (commit d097ae4) matched the
model on every luma TU, but CCLM TUs and the chroma TUs that read them mismatched in every run,
and the ``registers`` run mismatched from its second picture on.

CCLM: the picked neighbours, luma and chroma values were right, but the slope came out wrong
(4 instead of -8 for descriptor 15 of ``workload``). Verilator 5.046 inlined the parameter stage and
dropped the zero of ``$signed({1'b0, divisor})``, so the divisor (8 to 15) was read as negative.
The unit's own harness was built differently and passed. The divisor and the lane product are now
full-width signed locals. A second fault was left behind it: regions 2 and 3 of a 128 CTU with
vertically collocated chroma need the luma row three above the region, which the front cannot
send. That row is the last downsampled row of the region above, so the CCLM unit now keeps it.

``registers``: the configuration copy of the second picture held the third picture's registers.
The input skid buffer took the descriptors after PICTURE while the sequencer was still waiting for
the previous picture to drain, so the bench, which writes the next picture's registers once the
descriptor after PICTURE has been taken, wrote them before the copy. The descriptor port now
closes after a PICTURE until the copy is done, which is what the interface specification states.

.. list-table::
   :header-rows: 1

   * - Run
     - Mismatches before
     - After (commit 1c63dc5)
     - Figures after
   * - workload
     - 1221
     - 0
     - samples_per_cycle 3.403
   * - dependent
     - 64
     - 0
     - dependent_4x4_cycles 10.90
   * - all4x4_dual
     - 938
     - 0
     - all4x4_samples_per_cycle 1.257
   * - mip
     - 376
     - 0
     - mip_samples_per_cycle 1.571, dependent_4x4_cycles 13.75
   * - angular
     - 81
     - 0
     -
   * - linebuf_edge
     - 290
     - 0
     -
   * - ctu_corner
     - 913
     - 0
     -
   * - all4x4_single
     - 972
     - 0
     -
   * - cclm_lmcs
     - 1214
     - 0
     -
   * - registers
     - 296
     - 0
     -
   * - reset
     - 32
     - 0
     -
   * - backpressure
     - 1230
     - 0
     -

``signoff run signoff/ipred.toml --only lock,design,bench`` then passed (bench 16 of 16 items,
65 s). Open: the dependent 4x4 loop is 10.9 cycles against the bound of 8 and the planned 6, and
13.75 for MIP blocks. The MIP stand-in of the bench offers its first beat two cycles after the last
boundary beat, so it transfers on the third edge, one cycle later than the integration notes
allow; the MIP figure is therefore about a cycle pessimistic. The all-4x4 segments run at 1.26
samples per cycle, under the 2.82 that an all-4x4 intra picture would need.

Later runs of the same bench, all twelve passing:

.. list-table::
   :header-rows: 1

   * - Commit
     - workload samples_per_cycle
     - dependent_4x4_cycles
     - all4x4_samples_per_cycle
     - mip_samples_per_cycle, dependent_4x4_cycles
   * - c061cb7 (Yosys-safe part selects)
     - 3.406
     - 10.77
     - 1.264
     - 1.571, 13.75
   * - 25045d7 (neighbour stores cut)
     - 3.430
     - 10.55
     - 1.307
     - 1.573, 13.75
   * - aba7533 (next build starts while the job before holds the array)
     - 3.638
     - 7.00
     - 1.576
     - 1.999, 10.61
   * - 8d000b9
     - 3.586
     - 7.00
     - 1.575
     - 1.997, 10.61
   * - a82fbf8 (MIP stand-in at the 2-cycle limit)
     - 3.589
     - 7.00
     - 1.575
     - 2.079, 10.14
   * - 982a175 (MIP boundary from the array's next state)
     - 3.608
     - 7.00
     - 1.575
     - 2.548, 8.01
   * - 1620942 (a MIP build that ends with the first beat arms the landing)
     - 3.609
     - 7.00
     - 1.575
     - 2.582, 7.88

MIP stand-in at the latency limit
---------------------------------

The note above on the MIP stand-in was right, but the MIP figure was about half a cycle pessimistic,
not a whole one. The stand-in released a prediction beat on the edge after its last boundary beat
had transferred, and the player offered it from the edge after that, so a boundary beat on edge t
was answered on edge t + 3. The integration notes now count the 2 cycles in edges at the ports (last
boundary beat on edge t, first prediction beat on edge t + 2 at the latest with ``xpred_ready``
high). The stand-in now counts the boundary beat that transfers on the releasing edge, so its answer
transfers on edge t + 2. That is the slowest MIP unit the notes allow, so the MIP figure holds for
any unit that meets them.

A new check in the testbench follows the first prediction beat of every MIP block and fails if it
is valid before edge t + 2 or missing on it (the rules are in ``doc/verification.rst``). To see it
fail we built the bench once with the releasing edge's boundary beat left out of the count, which
brings back the old timing. Seven runs failed, with one error for each MIP block that was not
waiting behind other prediction beats (512 in ``mip``, 38 in ``workload``, 18 in ``linebuf_edge``,
38 in ``ctu_corner``, 36 in ``cclm_lmcs``, 12 in ``registers``, 3 in ``backpressure``). The first
report of ``mip`` was::

   ERROR case mip: MIP stand-in: prediction beat 0 after boundary beat 0 not offered on edge 361, due on edge 361

The figures came back exactly as before (``mip`` 1.997 and 10.61, ``workload`` 3.586). The
``reset`` run passed with the late stand-in. Both MIP blocks of its case ``small`` wait behind
other prediction beats, so the MIP latency never shows in that run. A second build that released
each beat one boundary beat early failed ``mip`` on all 512 blocks ("offered before its last
boundary beat") and ``workload`` as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stand-in on t + 3 (8d000b9)
     - Stand-in on t + 2 (a82fbf8)
   * - ``mip`` mip_samples_per_cycle
     - 1.997
     - 2.079
   * - ``mip`` dependent_4x4_cycles
     - 10.61
     - 10.14
   * - ``workload`` samples_per_cycle
     - 3.586
     - 3.589
   * - ``dependent`` dependent_4x4_cycles
     - 7.00
     - 7.00
   * - ``all4x4_dual`` all4x4_samples_per_cycle
     - 1.575
     - 1.575
   * - bench run time, 12 runs
     - 25.7 s
     - 26.3 s

All twelve runs pass after the change. In ``mip`` all 512 MIP blocks now take their first
prediction beat exactly two edges after the boundary, yet the dependent MIP loop gained only 0.47
of a cycle a block. It stays at 10.14 cycles against the bound of 8, and the rest of the gap lies in
the block rather than in the bench.
