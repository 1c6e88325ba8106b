Verification
============

The block is verified against the Python reference model in ``model/``. The model's case
generator writes each test's stimulus and expected output under ``tests/cases/NAME/`` as hex files,
and the self-checking testbench ``tb/ipred_tb.sv`` plays them through the top level and compares
every output beat. The generator is committed beside the cases and rebuilds them exactly.

Case files
----------

Every file begins with a comment line that names the generator and holds one hex word a line
after it, readable by ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - File
     - Word
     - Contents
   * - ``counts.hex``
     - 32 bits
     - eight words: AHB writes, descriptors, residual beats, prediction beats, reconstruction beats, boundary beats, reconstructed samples, pictures
   * - ``ahb.hex``
     - 64 bits
     - [63:48] index of the descriptor before which the write is made, [47:32] address, [31:0] data
   * - ``desc.hex``
     - 64 bits
     - descriptors in order
   * - ``resid.hex``
     - 256 bits
     - residual beats in order
   * - ``xpred.hex``
     - 96 bits
     - [95:80] boundary beats that must have left the block before this beat is offered, [79:0] prediction beat
   * - ``recon.hex``
     - 96 bits
     - expected reconstruction beats in order
   * - ``bound.hex``
     - 80 bits
     - expected boundary beats in order
   * - ``last_read.hex``
     - 32 bits
     - for each descriptor, the index of the latest earlier TU whose samples lie in its reference
       lines (intra other than CCLM, and the MIP boundary), else all ones

A file whose count is zero holds one word of zeros so that it can still be read. Each picture's
batch of writes ends with a write of 1 to ``COMMIT``. The model refuses a PICTURE descriptor
without a pending commit, because the block would wait for it for ever.

The testbench models the MIP unit as the slowest one that the integration notes allow. A
prediction beat that needs more boundary beats than have left is released on the edge on which the
last of them transfers, and the player offers it from the next edge, so it transfers two edges
after that boundary beat when ``xpred_ready`` is high. Other prediction beats and residual beats
are offered as soon as the files allow, so the block sets the pace.

The testbench checks the stand-in's own latency on every MIP block. If the block's last boundary
beat transfers on edge t, its first prediction beat must be valid on edge t + 2 and not before. When
an earlier prediction beat is still waiting, the beat is due on the edge after that one transfers
instead. A random gap of the player (``backpressure`` and ``mip_gaps``) may hold it back further.
Each case reports how many MIP blocks were checked and how many took their first prediction beat on
the first edge allowed, and it fails if a MIP TU of the case went unchecked.

For the ``mip_gaps`` case the stand-in breaks the integration rule both ways, which is why that case
is played after the ``mip`` run's figures are taken. About half of the MIP blocks, picked by a hash
of the block's first prediction beat, are answered a cycle early: the stand-in looks at ``bound``
halfway through the cycle, and if the block's last boundary beat transfers on the coming edge t, it
offers the first prediction beat from edge t + 1 on, which the latency check then expects. The
prediction player also leaves gaps of 1 to 4 cycles before 30% of the beats, so answers come late
as well, and the two beats of a 4x4 block are often split.

Figures
-------

``samples_per_cycle`` is the number of reconstructed samples divided by the ``core_clk`` cycles from
the first descriptor transfer to the last reconstruction transfer, with ``recon`` and ``bound``
always ready. The sustained goal is 2.82 samples per cycle (8K at 60 frames per second at
1.06 GHz), and the ``workload`` run fails when its figure is below it.

The loop bound of 8 cycles is checked on every dependent 4x4 luma block of a chain, a run of luma
4x4 TUs of one source with no other luma TU between them. A block counts the cycles to its own
first recon beat from that of the TU it reads last (``last_read.hex``), or of the block before it
when that one is later. In decoding order the block at (0,8) reads (4,4) last, for example, and is
counted from (12,4), so that no step holds the time of other luma blocks. Blocks that read no
earlier TU are left out, and so are blocks with chroma TUs between them and the block before,
whose chroma the plan budgets on its own, and blocks after a CTU boundary that do not read the
block before. A run fails when any block takes more than 8 cycles, and each case prints how many
blocks took how many cycles.

The ``dependent`` run plays every chain, so its ``max_dependent_4x4_cycles`` is the worst block of
the bench and ``mean_dependent_4x4_cycles`` the mean over the same blocks. The chains are a column
of blocks each reading only the one before (``dependent``), one 64x64 luma area of a dual tree in
decoding order, coded and with three in ten blocks below the top row on reference line 1 or 3
(``dependent_area``), and 4x4 MIP luma over two CTUs of 64 in a single tree (``mip_single``) and a
dual tree (``mip``), all at full rate with the MIP stand-in at the integration limit. The ``mip``
run checks its own case again and prints ``max_dependent_mip_4x4_cycles``.

Runs
----

The bench has twelve runs, selected with ``+test=NAME``. Each has a watchdog on the total cycles
and on cycles without any transfer, and ends with ``BENCH PASS`` or ``BENCH FAIL``. The case
player writes a picture's batch once the core has taken the descriptor behind the previous
PICTURE, and checks that ``COMMIT`` reads 0 by then.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - Checks
   * - ``workload``
     - ``workload``
     - every beat, ``samples_per_cycle``
   * - ``dependent``
     - ``dependent``, ``dependent_area``, ``mip_single``, ``mip``
     - every beat, the loop bound on every dependent 4x4 block, ``max_dependent_4x4_cycles``
   * - ``all4x4_dual``
     - ``all4x4_dual``, then ``flight_restart`` twice and ``corner_restart``
     - every beat, completion of every play
   * - ``all4x4_single``
     - the case of the same name
     - every beat
   * - ``linebuf_edge``
     - ``linebuf_edge``, ``above_right``
     - every beat
   * - ``mip``
     - ``mip``, then ``mip_gaps`` with early and late MIP answers
     - every beat, ``mip_samples_per_cycle`` and the loop bound (on ``mip`` only)
   * - ``angular``
     - ``angular``, ``isp_lines``
     - every beat
   * - ``ctu_corner``
     - ``ctu_corner``, ``corner_quads``
     - every beat
   * - ``cclm_lmcs``
     - ``cclm_lmcs``, ``lmcs_single``, ``cclm_wide``
     - every beat
   * - ``registers``
     - ``registers`` twice, ``picture_count``, then empty pictures
     - register map and access rules, ``COMMIT``, the picture start race, late commits, ``STATUS``
       while ``recon`` drains slowly, the picture count of ``STATUS`` past 256
   * - ``reset``
     - ``small``, then ``reset_corner``
     - core reset with a beat waiting on ``recon`` and ``bound``, fabric reset in mid-picture,
       accesses on the first edge after a fabric reset, core resets at idle
   * - ``backpressure``
     - ``small``, ``cclm_lmcs``
     - every beat under random gaps and stalls

Registers and commit
--------------------

The ``registers`` run writes every RW register with three patterns and reads them back, checks
that read-only and unused addresses (0x1C0 to 0x1FC among them) read their fixed values, and that ``COMMIT`` ignores writes with bit 0 low. It then sends 16 empty
pictures. Before each one it writes ``PICTURE_SIZE`` and 1 to ``COMMIT``, which must read 1, and
lets the picture start while ``PICTURE_SIZE`` toggles on every fabric cycle. ``ACTIVE_SIZE`` must
show one of the two values, and ``COMMIT`` must read 0 once the picture is done. The last of them
gets two commits, which give one copy, and the next empty picture is sent without one. It must
stay at its PICTURE for 400 cycles, with the descriptor port closed, and then run with the size
written while it waited.

The ``registers`` case is then played twice. In the first play each batch is written as soon as
``COMMIT`` reads 0 after the previous PICTURE, so it lands while that picture is decoded, and
``PICTURE_SIZE`` toggles in front of each PICTURE. The pictures differ in size, CTU size, tree and
LMCS, so a picture that took a later batch would not match. In the second play every PICTURE is
sent before its batch. Once the previous picture has left, the bench waits 400 cycles and checks
that no descriptor behind the PICTURE was taken and no beat of the picture left, then writes the
batch and the commit.

Next comes ``picture_count``, two 8x8 pictures of 12 beats, with ``recon_ready`` low except on two
edges every 300 cycles, so that finished beats wait at the output for a long time. ``STATUS`` is
read back to back all the while, and the bench takes a read to show the core as it was at most 16
``fabric_clk`` cycles before. A picture must not be counted while any of its beats has not
transferred on ``recon``, and every read that starts 16 fabric cycles after its last beat must
count it. ``STATUS[0]`` must read 1 while a picture that has sent beats still holds some, and 0
in any read that counts the last picture.

Last, the run sends empty pictures back to back until 264 have been done since reset, each
committed as soon as ``COMMIT`` reads 0 again, and checks ``STATUS``, ``TU_COUNT`` and
``ACTIVE_SIZE``. A count that lost its upper byte would read 8.

The ``reset`` run plays ``small`` (two pictures) and holds the second PICTURE back until its
batch has been committed. The bench holds ``bound_ready`` low, so the first picture stops at its
MIP TU with a beat waiting on ``bound``, and then holds ``recon_ready`` low until a beat waits on
``recon`` too. The core reset then falls between clock edges, and 1 ps later ``recon_valid`` and
``bound_valid`` must both be low, because no port may offer a transfer once ``core_rst_n`` is
low. A core reset in the first picture must keep ``COMMIT`` at 1, and the replay takes that
commit for its first picture. A fabric reset in the first picture must clear
``COMMIT`` and the registers while the core finishes the picture with its copy. The second
PICTURE must then wait, as in the late commits above, until the bench writes the registers again
and commits. The fabric reset is applied twice, and after each release the first transfer has its
address phase on the first ``fabric_clk`` edge. After the first release it writes 1 to ``COMMIT``,
which must read back 1 and which the second reset must clear. After the second it writes an LMCS
table entry, which must be taken.

Four-state simulation
---------------------

``scripts/run_xcheck.sh`` simulates the design in Icarus with four-state values, either as Yosys
elaborates the RTL or as a gate netlist. Parts 1 to 4 apply the two resets alone and together,
with ``core_clk`` running or stopped, and check that no control output is unknown afterwards.

Parts 5 and 6 take ``fabric_rst_n`` low in the same time step as a rising ``fabric_clk`` edge,
ahead of the edge in part 5 and behind it in part 6. Before each picture start the fabric clock is
parked low and restarted on a fixed phase of ``core_clk``, so the configuration request is always
answered on the same edge. A first picture finds that edge from back-to-back reads of ``COMMIT``.
The reset then falls on each edge from four before it to one after it, each time for a new
picture with a size of its own. The picture must either start with that size, as ``ACTIVE_SIZE``
and the picture count show, or wait at its PICTURE and start with the size of the next commit. It
must wait when the reset fell four edges before the answering edge and start when it fell on the
edge after, and once it has started for one edge it must start for every later one.

Directed cases
--------------

Corner quads (case ``corner_quads`` in the ``ctu_corner`` run). A square is split into four blocks decoded as
A (top left), B, C and D. D's above-left corner sample is A's last sample, and with reference line
3 its corner and the start of both sides are A's last four rows and columns, after B has written
the columns and C the rows next to them. A is coded with a residual of +240 and B and C with -240
(half that for chroma), so a corner taken from B or C moves D's prediction by far more than a
rounding step. D uses modes 19, 27, 34, 42 and 49 with reference lines 0, 1 and 3, and planar
with smoothing when it is 8x8 or larger. The quads use luma blocks of 4x4, 8x8 and 16x16 and
chroma blocks of 4x4 and 8x8.
They are placed at the CTU's corner, on its top and left edge and deep inside, in a single tree
with CTU 32, a dual tree with CTU 64 and LMCS, and a single tree with CTU 128 of which the
picture holds the top 32 rows. In the single tree the chroma of 8x8 CUs forms 4x4 quads of its
own.

First CU of a CTU (case ``lmcs_single`` in the ``cclm_lmcs`` run, pictures 1 to 4). These are single-tree pictures with LMCS and
chroma scaling, whose last CTU column is 16 samples wide. In that column the first CU of a CTU is
16x16 and either intra with LM, LM_L or LM_T chroma or inter, so its chroma needs its own luma and
the luma columns of the CTU to the left, and the scaling factor needs that CTU's last column. The
pictures use CTU 64 (LM_L and LM_T, inter and LM), CTU 128 (LM) and CTU 32 (inter and LM_T), with
both CCLM downsampling filters.

Mapped bin (case ``lmcs_single``, picture 5). The LMCS tables give bin 8 128 mapped codes for its 64
original ones. A DC block without neighbours takes a residual ramp over the whole bin, and an
inter block a prediction ramp over the bin's original values with residuals of 0 and 1. Both must
leave on ``recon`` with all 128 codes of the bin, which the inverse mapping would merge in pairs.
The generator checks that the expected output has this property.

Chroma factor change (case ``lmcs_single``, picture 6). A single tree with CTU 32 and LMCS, 256
by 64 samples, whose CTUs alternate between bright and dark. The LMCS bins alternate between
codewords of 40 and 90, and the two levels fall in bins of different codewords, so the chroma
scaling factor (3,276 or 1,456) changes from each CTU to the next. Every CTU starts with a 16x16 intra CU whose luma and Cb are uncoded and whose Cr is
coded, and the other three CUs are inter, with a flat luma prediction of 900 or 100 and no luma
residual. The residual tracker of ``ipred_recon`` then passes the luma and Cb TUs at once and
reaches the Cr TU while the builder still works on the Cb block, so the Cr TU is queued later with
its residual already waiting. In that case the factor register still holds the factor of the queue
slot's previous entry, four TUs back and in the CTU before, and only the one-cycle wait for the
registered factor keeps it from scaling the first Cr beat.

MIP answers off the limit (case ``mip_gaps``, in the ``mip`` run). Four pictures of a dual tree
with CTU 32, 128 by 64 samples, whose CTUs all have their neighbour flags at 0, so every CTU has
a top row and a left column of its own. Luma is all 4x4, from QT, BT and TT splits, and is all MIP
in the first and third picture and seven in ten MIP (the rest angular) in the other two. A MIP
block on such an edge fills its missing line from a sample of the block before it, which is often
still owed, so its build leaves a deferred fill run. The stand-in answers early and late as
described above. We picked the seed from a search of eight because its pictures catch both checks
of the MIP landing arming (see below).

Middle of a wide picture (case ``linebuf_edge``, picture 2). The first picture uses only the first
two and the last two CTU columns of a 6,144-wide picture, so it reads line-buffer banks 0, 3, 4
and 7. The second sends columns 48 and 97 of two CTU rows, whose top edges read banks 1 and 5
(luma and chroma words 64 and 65) and banks 2 and 6 (words 129 and 130).

Wide CCLM (case ``cclm_wide``). A dual tree with CTU 64 sends three of four CTUs, each with four
32x32 luma TUs and one 32x32 chroma TU. The lower CTU's chroma is LM_T with 32 samples above right,
which come from the line buffer, so the model uses 64 top samples. The right CTU's chroma is LM_L
with nothing below. Smaller LM_T blocks cap the right count at their height, so they would not show
a right count cut short after 16 samples or more.

ISP beside reference lines (case ``isp_lines``). Two single-CTU pictures of a dual tree with CTU
64, where half of the luma CUs are ISP and nine in ten of the others use reference line 1 or 3, in
BT and TT splits down to 4 samples. Each picture restarts the generator from its own seed. We
picked the two seeds from a search because their pictures catch a wrong lane of a 1-wide
write-back beat in the left array and a lost enable of top entry 48, which the other cases miss.
A third picture has two luma TUs only: a 16x16 TU at (48,16) in mode 32, then a 32x4 TU at (16,32)
in mode 31 with horizontal ISP. Its last 32x1 subpartition has a right capture and finishes eight
NH units and one NV unit in four beats, five of them in one queue of the neighbour store, while the
queue waits for the capture. Without the store's ready to the reconstruction, that queue overflows
and the recon beats go wrong.

Restarted builds (case ``flight_restart``, in the ``all4x4_dual`` run). Two single-CTU pictures
of a dual tree with CTU 32 and small CUs, four in ten of them block copy and most intra CUs on
reference line 1 or 3 or split by ISP, with coded residuals. The run plays the case twice, first
with every input offered as soon as the files allow, then with the predictions of each block-copy
TU held until every recon beat before the TU has left, released on the edge of the last one as
the MIP answers are. We picked the two seeds from a search because a restarted build meets a
flight entry that was freed or taken again in the cycle of the restart, in the first picture in
the first play and in the second picture in the second. A play in which nothing transfers for
20,000 cycles fails, and the bench resets the core before the next play.

Corner reads across a restart (case ``corner_restart``, in the ``all4x4_dual`` run, after
``flight_restart``). Two dual-tree pictures with LMCS and chroma scaling and the CU mix of
``flight_restart``, played once with every input offered as soon as the files allow. The first is
32 by 64 samples with CTU 32, the second 64 by 64 with CTU 64 and chroma split mostly down to
4x4. We picked the seeds from a search because in each picture a build is aborted while one of
its corner reads is in flight, and the word that read returns would give the restarted build
wrong corner samples. These are the luma 4x4 TU at (24,20) of CTU (0,1) in the first picture
(mode 57 on reference line 1, aborted twice, with a notch corner whose two words lie in one store
macro) and the Cr 4x4 TU at chroma (16,20) in the second (mode 24, its read granted in the cycle
of the abort).

Corner after a core reset (case ``reset_corner``, in the ``reset`` run). The bench holds each
PICTURE back until every beat before it has left, then resets the core for 1 to 20 cycles. Every
sample of the case is 512 (CTU 128, luma in mode 34, chroma in DC, nothing coded). The pictures
come in three pairs. TU 4 of the first picture of a pair is a luma CU at (8,0), which writes the NH
word of columns 8 to 15 without a corner capture. TU 4 of the second is the upper 8x4 TU of a
SCIPU at (8,0), which captures the corner of TU 5 below it into that word, and TU 5 reads the word
before that write lands. A word written before the reset under the same TU number must not pass
for the capture.

Above-right only (case ``above_right``, in the ``linebuf_edge`` run). CTUs whose only available
neighbour is the CTU above and to the right, as a picture segment may send them. A TU at such a
CTU's left edge whose line reaches past the CTU fills its whole line from the first sample of the
bottom row of that CTU. With CTU 32 these are luma TUs 32 wide, chroma TUs 16 wide and the first
subpartition of 32-wide ISP CUs in both directions, and with CTU 64 a 64x8 CU with vertical ISP
and its 32x4 chroma. The generator checks that the first Cb TU comes out as eight copies of that
sample, and that the bottom row of the CTU above starts with another value. CTU 128 has no such
TU, because no TU is wider than half of it.

Mutants without a test
----------------------

Nine mutants of the current and earlier draws change no output for any input we found. Five of
them change only power or timing, two change a value only while nothing reads it, one changes a
value that no lane uses, and the last needs a timing that no case we made produces. The timing
figures and counts below come from the mutant runs of the bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
   * - ``beat_load`` of ``ipred_refbuild_region`` stuck at 1
     - The region beat register then loads in every cycle. The CCLM unit takes ``region_luma``
       only in the cycle of ``region_luma_valid``, which follows a real load, so only power changes.
   * - ``region_ready`` of ``ipred_cclm_region`` inverted
     - The register then toggles, so a CCLM job sees the region ready every other cycle. The
       reference builder starts a region walk only when it is quiet (no TU in flight, no
       candidate, engine and array free), and a region's chroma follows its first luma TU, so no
       job waits while a walk runs. Jobs start up to a cycle later (14,037 instead of 14,013
       cycles for ``workload``) with the same samples.
   * - ``flight_started`` stuck at 1 in ``second_valid`` of ``ipred_refbuild``
     - The early start of a dependent 4x4 is lost. The chain of the ``dependent`` case goes from
       7.00 to 8.00 cycles a block, which is still within the bound of 8, and every beat is the
       same.
   * - bit 0 of ``log2_width`` of flight slot 1 in ``ipred_refbuild`` inverted
     - The width is read only for the early start, which needs a producer of two beats (width
       and height logs adding up to 4). The inverted bit moves that sum by one, so a two-beat
       producer in slot 1 loses its early start, and a four-beat one (8x4, 2x16 or 32x1) is
       offered early in the cycle of its first beat. That offer falls in the next cycle, because
       the start of a write-back shows only on its first beat, and the angular unit takes a job
       no sooner than the cycle after the offer, so it never takes it. The chain of the
       ``dependent`` case goes from 7.00 to 7.13 cycles a block (about one producer in eight sits
       in slot 1) and ``workload`` from 14,013 to 14,016 cycles, with every beat the same.
   * - bit 5 of the zero that ``u_top_window`` of ``ipred_angular`` reads past the end of its
       204 entries
     - One window position past entry 203 then reads 32 instead of 0. On the main side,
       positions past the reference end take its last sample instead, and that end is at most
       entry 203. On the side reference, only PDPC lanes whose weight is zero reach past the end,
       and their sample is dropped. The side index of a lane with a weight is bounded by VVC's
       PDPC scale, so it stays within the 2W or 2H side reference. All runs give the same cycles
       and beats.
   * - bit 0 of the bottom in ``flight_left_end`` of ``ipred_refbuild`` stuck at 0
     - The watched end of a pending producer on the left line then moves up by one entry when the
       bottom is odd. The bottom is odd only for a one-row ISP subpartition at an even row, or at
       the end of the left line of a one-row subpartition at an even row, whose refH is the CU
       height plus one. The left chain reads the watch only to fill the entries after a
       producer's last one. Below such a subpartition lies the next one of its CU, which is
       decoded before any block that reads the line, and nothing follows the line's own end, so
       the moved watch is never read. In the runs, two builds (in ``angular``) latch a moved end,
       their left chains never fill from the watch, and every beat is the same.
   * - ``hold_row`` stuck at 1 as the load of ``hold_address`` in ``ipred_cclm_downsample``
     - The hold address then follows stage 4 in every cycle. The hold entry leaves in the cycle
       after its close unless a result entry leaves in that cycle, and only a wait lets the
       address change. A straddling row comes only from an 8-wide luma TU at x = 4 mod 8, the
       middle part of a vertical TT split of a 16-wide CU. Within that part the beat after a close
       is an even luma row, which gives no result. The next luma TU is in the right 4-wide part.
       Its first 4x2 or 1x8 beat gives no result either. A 2x8 subpartition at y = 4 mod 8 does
       give one, but it reads the straddling TU's last row, so it is written back several cycles
       later. The runs send 45 hold entries, none of them after a wait.
   * - ``setup_corner`` stuck at 1 as the load of ``running_luma`` in ``ipred_refbuild_build``
     - The flag then copies the job's component in every cycle. The job register loads only when
       a build starts, and the setup cycle always follows. A restart never falls in the start
       cycle, because it clears the build's finish a cycle ahead. The copy taken in the start
       cycle is still the old job's, and from the setup cycle on both flags agree. Only power
       changes, and the runs show no cycle with a different flag.
   * - bit 5 of the first entry stuck at 1 in the setup-cycle hit of ``left_watch_known``
       (earlier draw)
     - It shows only when a left bypass write lands in the very cycle a build is set up, 32
       entries above the end of a pending producer at least 33 rows tall. No case we generated
       (random dual trees with ISP and reference lines, and directed 4x64 and 8x64 pairs) gives
       that timing.

Known weaknesses
----------------

The CCLM downsampler's hold path gets little stimulus: 45 hold entries over all runs, none of
which waits behind a result entry, a case that may not be reachable at all. Odd ends of the left
line of a one-row ISP producer occur twice, both in ``angular``.

The bench simulates the RTL as Verilator reads it. The synthesized design comes from Yosys's
read_slang, and only the mutant run plays the bench on the RTL as Yosys reads it, before its first
mutant. That check once found the whole design failing every run while the bench passed: a 2-bit
size cast of the sum of two loop indices, used as an index, was elaborated differently by the two
readers. The index is now written with ``% 4``. A construct that the two readers take differently
shows only in ``make test``, not in ``tb/run_bench.sh``.

Parts 5 and 6 of the four-state simulation have no delays. An acknowledge of the configuration
crossing that rises while the shadow keeps its old contents needs the latch of the shadow's clock
gate to see the reset before the edge while the acknowledge flop misses it, and only different
path delays give that. A design that takes the raw ``fabric_rst_n`` into both still passes, and the
sign-off crossing check does not judge reset-domain crossings, so no check in the project catches
that split.

The ``backpressure`` run uses one seed in the bench. A sweep of seeds 1 to 45 on that run found a
fault in the reference builder that seed 1 did not show (a producer whose flight entry is taken
again before the replay left a build waiting for good, or let an angular job leave with stale
samples). It is fixed, and the same sweep now passes, but the sweep is not part of the bench.

The ``flight_restart``, ``corner_restart`` and ``reset_corner`` cases meet their faults only through
the cycle timing of the RTL they were found on (seeds picked by search, and a stale read that wins
by a cycle or two). A change of timing could hide those faults again. The third hang pattern seen
with restarted builds (an intra TU followed by a MIP TU, residuals after their descriptors, the MIP
unit answering after one cycle) has no case, and no case reaches the 12-bit wrap of the neighbour
stores' TU tag, which takes about 52,000 cycles.

The builder drops the corner reads still in flight both at an abort and at a new setup. In the
seed search for ``corner_restart`` every stale corner word came from a read in flight at an abort,
and no read was seen in flight at a setup that followed no abort, so no case shows the second half
of that drop at work.

Angular lanes whose PDPC weight is zero may point past the end of the 11-sample side window. Such a
lane picks no sample and reads zero, which is never used, so no test can see a fault in that pick.

The ``dependent`` case holds its blocks only to the bound of 8 cycles, so a design that loses the
early start of some or all of them (7.13 or 8.00 cycles a block) still passes it.

The loop bound does not reach a luma block with chroma TUs just before it, which is the first
block of every 8x8 area in a single tree, nor the first block of a CTU. Such a block could be slow
without failing a run.

The late-commit checks of the ``registers`` run watch the ports for 400 cycles, so a block that
started a picture without a commit only after a longer wait would pass. A core reset after the
configuration was taken, with no commit pending, is not tested.

The write-back register of ``ipred_recon`` holds a beat while the stores have no room. The bench
reaches that state for only a few cycles in any run (at most 4 in ``registers``), so the held beat
is tested only lightly. This includes the first-beat valid of a held beat, which the stores' event
queue and the builder's early offer use.

The stores' first-beat valid and the NH and NV words that a beat finishes are decided in
``ipred_recon`` and only used in ``ipred_nbstore``. An assertion in the store checks the first-beat
valid against the TU's beats, and a wrong word shows in the recon beats only when a later TU reads
it. The assertion that a TU starting its write-back has lost no beat stands for a term that the
builder's job check no longer has. Both checks run in simulation only.

The four copies of the builder's write-back valid differ only in which part of the beat they
select against a replayed beat. Swapping two of them is an equivalent change that no test can see.

A chroma TU scaled by LMCS waits a cycle for its registered scale factor. In a stream in decoding
order the TU before a chroma TU lies in the same region (64x64, or the CTU of 32) and has the same
luma average, so the wait matters only when the residual tracker reaches a chroma TU before it is queued and finds a
factor left from an older TU in the queue slot. Picture 6 of ``lmcs_single`` does this on 13 of its
16 CTUs, and with the wait removed by hand ``cclm_lmcs`` fails on 13 recon beats. Before that
picture, only ``linebuf_edge`` (12 beats) and ``ctu_corner`` (1 beat) failed without the wait, from
a few such TUs that their random trees happen to contain. The picture depends on the builder
holding the Cr TU back while it works on the Cb block, so a faster builder could hide it again.

The angular unit advances its issue registers before a job is taken and reloads them when it is
not, and it takes a job only once the job bus has held still for two cycles. The bench passes with
both, but no run was checked to contain an offer that the builder withdraws.

A MIP job whose lines are fully available skips the corner reads and leaves the corner entries of
the reference array with older samples. The boundary never reads them, and no other reader exists
today.

A MIP build that ends in the cycle of its producer's first beat arms the second beat's landing
itself, only when the build left no deferred fill run and the second beat's mapping is valid. The
``mip`` case never reaches that cycle with a run or without the mapping. In ``mip_gaps`` a copy
of the design with counters saw it 10 times with a run left and 5 times without the mapping, and
21 armings followed by a second beat that came late. With either check removed by hand, the
``mip`` run fails on ``mip_gaps`` (2 bound beats without the run check, 5 without the mapping
check) and still passes ``mip``. These cycles are reached only by chance of the answer timing, a
few times a case, so a change in the MIP loop's timing can hide them again. Six of the eight seeds
we tried caught both checks.

The angular unit holds copies that only split fanout: three of the beat pattern, four of each
lane's negate flag, the window base and swap copies, and the inverted copies of the limit, the
along position and the step that the main window base is summed from, and the DC sum's copies of
the main and side windows. The DC sum's main copy is taken ahead of the main window picks, which
leave the samples of a DC block unchanged. A fault in one copy changes only the logic behind it. No
mutant has been run on a single copy, so we do not know that the bench catches each of them. A
stale projection reach (the registered window base and room of a projection pass) fails the
``angular``, ``workload`` and ``dependent`` runs.

The bench does not see the clamp of the angular unit's main window base at the reference end. With
bit 0 of the limit that the clamp compares against and loads inverted, all 12 runs still pass with
the same figures, so a window that starts past the end of the main reference is either never issued
or reads the same samples one entry off.

During DC passes the lanes of the angular unit see the sum of the pass, not the running total.
Those passes are never predicted from, so no run can tell the two apart.

Yosys crashed with a segmentation fault in FSM extraction after it had taken the angular unit's
pattern copies, two-bit registers loaded with a choice of constants, for state registers. Those
registers and the first decode register carry ``fsm_encoding = "none"``. Another register of this
kind without the attribute may crash synthesis in the same way.

``TU_COUNT`` reaches at most 1,536 in any run, so the carries into the third and fourth bytes of
the status crossing's TU counter are not tested by the bench.

Copies of a register that exist only to split its fanout must differ in their inputs or all carry
``keep``, because synthesis merges identical flops and folds a plain copy into a kept one. The
eleven second stages of the reset synchronizer carry ``keep`` and stay apart, and the four-state
case breaks all of them. No run can tell the copies apart, so a unit or port wired to another's
copy would pass the bench. The same holds for the per-lane copies of the Booth digits, the shift
and the head pointer in ``ipred_cclm_job``, the window kinds and taps in
``ipred_cclm_downsample``, the flags in ``ipred_cclm_region`` and the sort selects in
``ipred_cclm_param``. Bits of one vector merge even when the block that assigns them carries
``keep``, so each copy must be a variable of its own, as the angular lanes' negate copies are.

The build array registers the fire of a deferred run a cycle ahead. Whether the next bypass write
holds the run's source is worked out from the beat's place (``holds_source`` in
``ipred_refbuild_build``) beside the mapping that writes the beat, so a change to that mapping must
be made in both. An assertion compares the registered fire with the fire of the cycle's own
registers in every run, but it sees a difference only on beats that carry a run's source.

Some registers of the reference builder only restate others. An assertion checks three of them:
the head entry of each chain, the fire of each line's run, and ``lines_from_job``, a copy of
``array_build`` that picks the lines the array maps the write-back with. The copies of ``setup``,
``running`` and ``own`` in ``ipred_refbuild_build``, which split their fanout, have none. No
mutant run was made on any of them.
