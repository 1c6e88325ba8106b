r19: the repaired RTL, bench and full pass
==========================================

Six faults of the frozen RTL (eec2afa) were repaired together and the RTL frozen again at commit
1347e9e. Each repair has a case or a check that fails on the earlier RTL. This record gives those
runs, the bench figures, and the full pass (``make signoff THREADS=8`` in a fresh clone of
1347e9e), which built the clock tree and was then stopped at the start of its global route.

Repairs and the checks that show them
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Repair
     - Check, on eec2afa
     - After
   * - A restarted reference build kept a flight entry that was freed, or taken again, in the
       cycle of the restart, and its job waited for the newer TU for good.
     - The restart's producer mask is the live mask masked with the flight, and the latched
       producers are taken from it.
     - ``flight_restart`` in ``all4x4_dual``: ``ERROR watchdog: no transfer for 20000 cycles in
       flight_restart (desc 32/120 resid 134/134 xpred 12/114 recon 38/384 bound 0/0)``, and the
       same with block copy sent after the earlier recon beats
     - both plays complete and match
   * - NH and NV words written before a core reset kept tags that the restarted TU numbers match,
       so an empty slot became a corner sample; the 12-bit tag also wraps.
     - A 2-bit age per word in flops: the core reset marks every word stale, a write makes it
       new, and a word ages once for each 1,024 TUs, so no stale or wrapped word can match.
     - ``reset_corner`` in ``reset``: ``run reset: 17 errors``, TU 5 receiving ``000 200 200``
     - passes
   * - A top line that starts at a lead unit read the line buffer 4 x (lead - 1) columns to the
       left of that unit.
     - The walk's line position starts at the lead unit's column.
     - ``above_right`` in ``linebuf_edge``: ``840 errors, 840 recon and 0 bound mismatches``
     - passes
   * - ``STATUS.pictures_done`` counted a picture while up to two of its beats still waited on
       ``recon``.
     - The count follows the transfer of the picture's last beat at the port, and ``STATUS[0]``
       clears with it.
     - ``picture_count`` in ``registers``: ``picture count: 470 STATUS reads, 71 wrong``
     - ``469 STATUS reads, 0 wrong``
   * - An asynchronously asserted fabric reset could let the configuration answer rise while the
       shadow kept its old contents.
     - One fabric reset, asserted on a ``fabric_clk`` edge and released with the pin, drives the
       answer, the shadow load and the register file.
     - four-state parts 5 and 6 pass on both; a zero-delay simulation cannot show the harmful
       split (Verification, Known weaknesses)
     - parts 5 and 6 pass on the RTL and on the r19 netlist
   * - Dependent 4x4 builds waited behind the stores' write queue and capture reads, asked for the
       corner a cycle late and finished a cycle after their last write, so blocks took up to 12
       cycles.
     - Builder reads go ahead of captures and of a queued write while the queue holds at most one
       entry; the corner is asked for in the setup cycle; an angular build is done in the cycle
       of its last unit.
     - ``dependent``: ``166 of 255 dependent 4x4 blocks take more than 8 cycles, the worst 12``;
       ``mip``: ``7 of 510 ... the worst 9``
     - worst 8 and 7

The bench's loop check now times every block of a chain from the later of the block it reads last
and the block before it, over the ``dependent``, ``dependent_area``, ``mip_single`` and ``mip``
chains, and fails a run above 8 cycles.

.. list-table::
   :header-rows: 1

   * - Chain
     - Blocks
     - Cycles:blocks on eec2afa
     - Cycles:blocks on 1347e9e
   * - ``dependent``
     - 31
     - 7:31
     - 7:31
   * - ``dependent_area``
     - 255
     - 7:21 8:68 9:60 10:99 11:6 12:1
     - 6:14 7:205 8:36
   * - ``mip_single``
     - 384
     - 4:50 6:75 7:186 8:67 9:6
     - 4:50 5:51 6:27 7:237 8:19
   * - ``mip``
     - 510
     - 4:77 5:7 6:156 7:214 8:49 9:7
     - 4:28 5:100 6:114 7:268

``make test`` on 1347e9e::

    PASS  coverage     3 of 3 items passed, 131 s
    PASS  bench        16 of 16 items passed, 177 s
    PASS  mutants      2 of 2 items passed, 501 s
    figures: bench_samples_per_cycle=3.75 bench_max_dependent_4x4_cycles=8 bench_mean_dependent_4x4_cycles=6.46
      bench_all4x4_samples_per_cycle=1.903 bench_mip_samples_per_cycle=2.623 bench_max_dependent_mip_4x4_cycles=7

Lines 99.90% and branches 99.05%, mutants 27 of 30 and 17 of 20, with the same six survivors as
before (Verification, Mutants without a test). The twelve runs took 37.8 s together on the
loaded machine, against the bench's 40 s.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure, SS, ideal clocks
     - r18 (RTL of eec2afa)
     - r19 (1347e9e)
   * - cells after synthesis
     - 189,247 (31,304 flops)
     - 190,646 (31,576 flops)
   * - cells at the floorplan, core
     - 173,224, 366.768 x 244.620 um
     - 174,518, 367.632 x 245.160 um
   * - worst slack after repair_design
     - -884 ps
     - -884 ps
   * - after legalisation
     - -208 ps
     - -219 ps
   * - total negative slack
     - -421 ns
     - -518 ns
   * - placed cells, SLVT share
     - 201,516, 2.3%
     - 203,004, 2.0%
   * - static IR drop, the flow's estimate
     - VDD 1.21%, VSS 0.96%
     - VDD 1.07%, VSS 1.17%

The worst path now ends at the builder's finish flag (``u_refbuild.build_finish_reg``), which rises
a cycle earlier for angular builds, through about 20 levels from the left chain's count. The
groups that follow are the build (-208 ps), the reconstruction stage (-199 ps), the angular unit
(-199 ps) and port paths (-189 ps). The raw ``core_rst_n`` net to the reset synchronizer has a
1,004 ps slew against the 320 ps limit (789 ps in r18), which the repair leaves alone.

The four-state reset check passes on this synthesized netlist, all six parts. The early sign-off
on the pass's global placement (``signoff run signoff/ipred.toml --early build/ipred/4_gpl.odb``)
gives::

    PASS  placement    2 of 2 items passed, 32 s
    PASS  exceptions   3 of 3 items passed, 238 s
    PASS  constrained  19 of 19 items passed, 238 s
    PASS  sdc          23 of 23 items passed, 239 s
    SIGNOFF PARTIAL ipred (not signed off): 5 passed

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (RTL of eec2afa)
     - r19 (1347e9e)
   * - ``core_clk`` latency at SS, min / mean / max, skew
     - 398.6 / 467.4 / 552.2 ps, 153.6 ps
     - 390.0 / 457.8 / 514.2 ps, 124.3 ps
   * - ``core_clk`` latency at FF, min / mean / max, skew
     - 246.8 / 287.4 / 351.4 ps, 104.6 ps
     - 244.2 / 284.7 / 324.4 ps, 80.2 ps
   * - macros ahead of their registers at FF
     - 41.7 to 83.1 ps
     - 50.9 to 80.1 ps
   * - worst hold slack at a macro input, FF
     - 4.6 ps
     - 12.7 ps
   * - setup after repair, SS
     - -272.7 ps, TNS -675 ns
     - -372.4 ps, TNS -1,011 ns
   * - hold after repair
     - -96.2 ps, 3,012 endpoints
     - -83.8 ps, 3,298 endpoints
   * - hold buffers, clock gate copies, utilization
     - 15,322, 1,017, 59%
     - 14,051, 1,084, 59%

The worst setup paths now run from the top chain's head (``u_refbuild.u_build.u_top.head[0]_reg``)
to the enables of the reference array's clock gate copies (``u_refbuild.u_reference_gate``), which
sit higher in the tree than the registers they feed and so get their clock about 100 ps earlier.
That enable follows the build's finish, which now comes a cycle earlier for angular builds. Next
come AHB read data to ``ahb_hrdata`` (-106 ps). The worst hold paths are again short paths between
units under split clock gates (-83.8 ps, angular lane to CCLM's downsampler).

The scan shift passes on the pass's placed netlist (``make check-scan-shift``)::

    8      fabric_clk    1505      yes      6075  pattern out after exactly the chain length
    31562 of 31562 scan flops on the traced chains
    SCAN SHIFT PASS

and the project's floorplan checks (``make check-floorplan``, 12 checks on each of the floorplan
and placed databases) and ``make check-scan`` pass on it too.

The pass was stopped a minute into its global route, so that the detailed route of r18, at
30 GB, kept the machine's memory; that route of about two hours could not have been followed by a
detailed route within the session. Not run: the global route of this RTL and everything after it.
