Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
They worked concrete cases through it and reported the faults they could show. Each row gives the
failing case, the fix that the plan now carries, and the bench run (``+test=NAME`` of
``tb/ipred_tb.sv``) or flow run that covers it. The status of each run is in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The specified line-buffer word (16 luma and 8 chroma samples) holds half of a 4:2:0 line's
       chroma. A Cb TU on a CTU's top edge at chroma columns 4 to 7 of a 16-column group finds no
       stored above samples. A line of 8,192 columns is 163,840 bits, and 512 words of 240 bits
       hold 122,880.
     - high
     - Requirement conflict, left open. The specified word, depth, 8 banks and 13 macros are kept,
       luma and chroma are packed in whole words, and pictures up to 6,144 luma columns are
       supported. 8,192 columns would need 683 words, 11 banks and 16 macros.
     - ``linebuf_edge``: chroma TUs along a CTU top edge at every column phase, picture 6,144 wide
   * - R2
     - A CTU's bottom-row write to the line buffer overwrites the word that holds the next CTU's
       above-left corner, so mode 34, smoothed planar and CCLM in that CTU's first TU read the wrong
       row.
     - high
     - The next CTU's corner samples (luma, Cb, Cr) are latched before the write.
     - ``ctu_corner``: two CTU rows, CTU 64 and 128, single and dual tree, a corner-reading mode in
       every CTU's first TU
   * - R3
     - The macro has no write mask. A 4x4 block writes 4 luma samples of a line-buffer word whose
       chroma comes later, and the write destroys the rest of the word. The same holds in NH, NV
       and CL.
     - high
     - Whole-word writes only: after the CTU's last TU, a copy engine moves the CTU's bottom row from
       the neighbour store NH into the line buffer in whole words, and the other stores use
       read-modify-write or staging.
     - ``all4x4_single``: all-4x4 picture of two CTU rows, every reference sample against the model
   * - R4
     - Dual tree, CTU 128: an LM_L chroma CU at the top left of the top-right region needs luma
       columns 61 to 63 of the top-left region, which the top-right region's luma pass has
       overwritten in NV and CL. LMCS chroma scaling needs the same neighbour luma.
     - high
     - At the start of each region's luma pass the raw luma around the region is sent to the CCLM
       unit, which keeps the downsampled neighbours, and the VPDU's neighbour luma average is
       captured for chroma scaling.
     - ``cclm_lmcs``: dual-tree CTUs 64 and 128 with LM, LM_L and LM_T and LMCS on every region edge
   * - R5
     - The stage table gave a 7-cycle dependent 4x4 loop, not 6, or 8 with substitution in its own
       stage. At 7 cycles the all-4x4 picture runs at 96/35 = 2.74 samples per cycle, below 2.82.
     - high
     - The adder stage writes the clipped sum, with its substituted copies, straight into the next
       TU's reference array. No stage may be added between P1 and P5.
     - ``dependent`` (``max_dependent_4x4_cycles``), ``workload`` and ``all4x4_dual``
       (``samples_per_cycle``)
   * - R6
     - With scan flops that have no reset pin, reset would act only after the synchronizer: with
       valid held high, up to three beats are taken after ``core_rst_n`` falls and then lost. An
       AHB write on the first edge after fabric reset would be lost.
     - high
     - ``reset_sync`` from flops with asynchronous clear, kept out of the chains, and every ready
       and outgoing valid gated by its output. ``fabric_rst_n`` is HRESETn, released
       synchronously, so the first access is taken.
     - ``reset``: each reset alone in mid-traffic with valid held high, and an access in the first
       cycle after each reset; ``scripts/run_xcheck.sh``: four-state simulation with the clock
       stopped
   * - R7
     - The core captures the multi-bit configuration while an AHB write can land on the same fabric
       edge: a width changing from 0x0F00 to 0x1E00 can be captured as 3,584 or 7,936.
     - medium
     - A fabric-side shadow is loaded when the handshake opens and held until it closes.
     - ``registers``: the width rewritten on every fabric cycle around a picture start
   * - R8
     - LMCS was absent. With chroma scaling on, an 8x8 Cb TU with residual 100 and varScale 2,570
       must reconstruct to pred + 125, and the plan gave pred + 100.
     - high
     - LMCS in ``ipred_recon``: forward mapping of inter luma predictions and chroma residual
       scaling, tables through AHB for each picture. The inverse mapping of luma has since moved to
       the deblocking filter's input (R17).
     - ``cclm_lmcs`` and ``workload`` against the model; the model's own test of this example
   * - R9
     - The MIP loop leaves through ``bound`` and returns on ``xpred`` with no latency budget. With X
       cycles in the MIP unit, dependent MIP 4x4 blocks take X + 4 cycles, and an all-MIP segment
       drops below 2.82 at X = 3.
     - medium
     - The integration notes require the first ``xpred`` beat within 2 cycles of the last ``bound``
       beat, and the bench's MIP stand-in uses that latency.
     - ``mip``: both figures on an all-MIP-4x4 segment
   * - R10
     - Macro inputs need 50 ps of hold at every corner, plus 8 ps of uncertainty. An early macro
       clock of 40 ps at SS is about 24 ps at FF, and an SLVT scan flop driving a macro pin then
       misses hold by about 3 ps (estimate).
     - medium
     - The macro clock arrives at least 35 ps early at FF, registers on macro inputs are LVT, and
       one hold buffer per macro input (about 3,400) is budgeted in cells and channel area.
     - FF hold on every macro input after clock tree synthesis, with the macro clock offset at both
       corners (flow run after clock tree synthesis)

Review of the later changes
---------------------------

The changes made during implementation (line-buffer word layout, the copy engine, the descriptor
port held across the configuration copy, the region luma for CCLM) were reviewed in the same way,
by a reviewer who had only the requirements, the plan and the interface.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R11
     - The copy writes whole line-buffer words, but CTU edges fall on word edges only at every
       third CTU boundary. CTU 128: luma word 5 holds columns 120 to 143, so writing CTU (0,r)'s
       bottom row would replace columns 128 to 143, still the above row of CTU (1,r).
     - high
     - The copy engine merges the CTU's samples into the word in 4-column slots and keeps the
       rest of the word; the plan now says so.
     - ``ctu_corner`` (CTU 128, a 136-wide picture), ``linebuf_edge``
   * - R12
     - The width limit of 6,144 columns rules out the 7,680-wide picture that the throughput goal
       is computed from. 7,680 columns need 640 words, 10 banks and 15 macros.
     - high
     - Part of the requirement conflict of R1, left open with it. The rate is measured on the
       bench's workload, not on a 7,680-wide picture.
     - open (README, pending list)
   * - R13
     - The copy reads the finished CTU's bottom row from NH, and the ring and luma-average
       captures read NV, while the next CTU's or region's first TU writes back into the same
       words a few cycles after it issues.
     - medium
     - The neighbour store serves a TU's capture reads before its own writes, in TU order. No
       dedicated test forces the race; the bench runs pass with it.
     - ``ctu_corner``, ``cclm_lmcs``, ``all4x4_single``; no targeted test yet
   * - R14
     - Software cannot see when a picture's configuration copy is done, so with ``recon`` held
       back it can write the next picture's tables before the copy of this one.
     - medium
     - Fixed by the ``COMMIT`` register (R19): it reads 1 until the picture start has taken the
       committed configuration, so software writes the next picture's registers once it reads 0.
     - ``registers``: the next batch is written as soon as ``COMMIT`` reads 0, while hundreds of
       beats of the running picture are still to leave
   * - R15
     - A short core reset while the configuration handshake is open could let the core copy a
       stale shadow if it raised its request before seeing the old acknowledge fall.
     - medium
     - ``ipred_cdc`` raises the request only while its synchronized acknowledge is low. A reset
       in the open handshake is not tested on its own.
     - ``reset`` (core reset in mid-traffic); no targeted test yet
   * - R16
     - The extra serial work per CTU (region luma transfer, copy, corner) is not budgeted and
       eats most of the margin between 3.2 and 2.82 samples per cycle on small blocks.
     - low
     - The measured all-4x4 segments run at 1.58 samples per cycle, far below the plan's 3.2,
       with the dependent loop at 7 cycles; the serial work per CTU and the chroma TUs between
       luma blocks are not yet hidden. Open.
     - ``all4x4_dual`` (figure ``all4x4_samples_per_cycle``)

Second review of the plan
-------------------------

A second reading of the plan and the requirements gave five more cases. Each was turned into a
directed test or a rule before anything was changed, and run on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R17
     - Block copy predicts in the mapped domain from reconstructed samples, but ``recon`` carried
       inverse-mapped luma. In a bin that maps 64 original codes to 128 mapped codes, mapped
       samples 256 and 257 left as one value, so every copied block would be wrong with LMCS on.
     - high
     - Held on the design: the new case got one value for eight distinct mapped codes. Fixed:
       luma leaves on ``recon`` in the mapped domain, the inverse mapping and its table moved to
       the deblocking filter's input (interface and integration notes).
     - ``cclm_lmcs``: picture 5 of ``lmcs_single`` puts all 128 codes of such a bin on ``recon``
   * - R18
     - Four 8x8 blocks A, B, C, D in decoding order: D needs A's corner sample (7,7), after B and
       C have overwritten the words of the vertical and horizontal stores that held it.
       Reference line 3 needs A's rows and columns 4 to 7 as well.
     - high
     - Held for the plan's text, not for the design: the neighbour store keeps, for every 4-column
       group, the corner slot of the notch right of the group, and the directed case matched the
       model on the design as it stood.
     - ``ctu_corner``: ``corner_quads`` with modes 19, 27, 34, 42, 49 and smoothed planar on
       reference lines 0, 1 and 3, luma and chroma, CTU 32, 64 and 128, single and dual tree
   * - R19
     - The driver writes the next picture's registers while a picture runs. A PICTURE descriptor
       that arrives halfway through the writes starts the picture with a mix of old and new
       registers, and after a fabric reset alone the next picture starts with reset values.
     - high
     - Held on the design. Fixed: a picture start waits for a write of 1 to ``COMMIT``, takes the
       committed set and clears the bit, and a fabric reset clears it with the registers. Each
       single-domain reset is specified in the interface. A commit written within about three
       fabric cycles after a core reset abandoned an open request can be taken by that request;
       the interface tells software to commit only after the core reset has ended.
     - ``registers``: PICTURE sent before its registers waits without a beat; ``reset``: fabric
       reset in mid-picture, the next picture waits for a new commit
   * - R20
     - The reserved M7 tracks are empty when the block is extracted, but at the top level they
       carry switching buses beside every M7 wire of the block, so the block's timing and its
       hand-off models are optimistic.
     - medium
     - Built: ``make coupling`` plants a wire on every reserved track of the routed block,
       extracts with coupling, and times setup at SS with that coupling counted twice and hold
       at FF without it; ``make views`` writes both Liberty models from those extractions. It has
       not run on a routed block, because routing has not finished yet.
     - ``make coupling`` (r11, mechanics only; open until a routed block exists)
   * - R21
     - Single tree, CTU 64: the first CU of a CTU is 16x16 with CCLM. Its luma overwrites the
       vertical store's rows 0 to 15 before its chroma needs the downsampled luma left of the CTU.
       LMCS chroma scaling loses the same neighbours, for inter CUs too.
     - high
     - Held for the plan's text, not for the design: the CCLM unit captures each region's
       downsampled neighbours and luma sum into CL in single tree as in dual tree, and the
       directed case matched the model on the design as it stood.
     - ``cclm_lmcs``: ``lmcs_single`` pictures 1 to 4 with LM, LM_L, LM_T and inter CUs, CTU 32,
       64 and 128, chroma scaling on
