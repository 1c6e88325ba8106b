ipred: design specification
===========================

``ipred`` is the intra prediction and reconstruction loop of the TV SoC's VVC Main 10 decoder.
It predicts intra blocks from their reconstructed neighbours, takes inter, block-copy and MIP
predictions from outside, adds the residual from the inverse transform, clips, and sends 10-bit
samples to the deblocking filter. Every reconstructed sample is also written back to the
neighbour stores, so that later blocks can use it as a reference. The structure follows the H.264
intra predictor of "Projeto de Sistemas Digitais Complexos: uma Aplicação ao Decodificador H.264"
(sections 5.1.3 to 5.1.5 and Appendix B): a neighbour buffer, a predictor built from lanes of one
processing element, and a residual adder in the loop. We keep that structure and give it the
tools of VVC.

The block is one flat level, ``ipred``, implemented in ASAP7 with 13 SRAM macros of the new
memory release. Ports, registers and stream formats are in the interface specification,
the integration rules in the integration notes, and the test plan in the verification notes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - ``core_clk``
     - 943 ps (1.06 GHz) at SS, 0.63 V, 100 C
     - 28 ps, 8 ps
     - every stream, the predictors, the stores
   * - ``fabric_clk``
     - 2.5 ns (400 MHz)
     - 75 ps, 8 ps
     - the AHB-Lite registers
   * - both, scan shift
     - 10 ns
     - as above
     - mode ``shift``

The two functional clocks are asynchronous. Only ``ipred_cdc`` crosses between them: the
configuration that the driver has committed goes to the core by a four-phase handshake at each
picture start (a start waits for the commit), and the status
comes back by a repeating one. Each request and acknowledge passes a two-flop synchronizer
(``sync_2ff``), and the multi-bit data is held stable in a shadow register while the handshake is
open, so it is sampled only after the synchronized request or acknowledge says it is stable.
The reference builder keeps its own registered copy of the picture and CTU size, a cycle behind
the core's. The core takes a new configuration only while no picture is open, so the copy is
stale only while the builder's command queue is empty, which an assertion in ``ipred_refbuild``
checks.

``core_rst_n`` is asserted asynchronously and released through ``reset_sync``, whose flops have an
asynchronous clear. Its first stage feeds eleven second stages: one for each group of units (the
sequencer with the descriptor input and the status crossing, the reference builder, the angular
unit, the CCLM unit, the residual inputs, the reconstruction with the output buffers) and one for
each gated port (``desc_ready``, ``resid_ready``, ``xpred_ready``, ``recon_valid`` and
``bound_valid``). The placer can then put each copy by its loads, because a single reset tree
reaches the ports and the far units only at its end. All copies sample the same first stage, so
they release on the same edge. The flops carry ``keep``, since synthesis would otherwise merge the
identical copies. So no transfer happens from the moment ``core_rst_n`` falls. Every other core register has a synchronous reset, because the ASAP7 scan
flops have no reset pin. ``fabric_rst_n`` is the AHB
HRESETn and is released synchronously by the system. It passes a second ``reset_sync``, used with
its reset inverted: the flops are cleared while the pin is high and count two ``fabric_clk`` edges
once it falls. So the fabric reset asserts on a clock edge and releases with the pin. The
configuration answer, its acknowledge and the shadow's clock gate then never see the reset on
different sides of one edge, and the access on the first edge after the release is still taken.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``ipred_seq``
     - descriptor intake, TU and ISP subpartition issue, availability from a map of reconstructed
       samples and the CTU descriptor's flags, dependency scoreboard against the write-back
   * - ``ipred_refbuild``
     - neighbour fetch from the line buffer, the neighbour stores and the write-back bypass;
       availability substitution; reference line 0, 1 or 3; [1 2 1] smoothing; the MIP boundary
       stream; the raw luma around each 64x64 region for CCLM; the VPDU luma average for LMCS
   * - ``ipred_angular``
     - angular, planar and DC prediction in ``LANES`` lanes: wide-angle mapping, window select,
       4-tap interpolation (fC and fG for luma, 2-tap for chroma), DC sum, PDPC
   * - ``ipred_cclm``
     - 4:2:0 downsampling of luma as it is reconstructed, neighbour selection, two smallest and
       two largest, slope and offset with the 16-entry division table, ``LANES`` lanes of
       ``((pDsY * a) >> k) + b``
   * - ``ipred_recon``
     - LMCS forward mapping of inter luma, residual add and clip, chroma residual scaling, the
       write-back of every sample; luma leaves in the mapped domain, for the block-copy unit
   * - ``ipred_linebuf``, ``ipred_nbstore``, ``ipred_residbuf``
     - the memories below, each behind ``sram_64x256``
   * - ``ipred_regs``, ``ipred_cdc``
     - AHB-Lite registers in the ``fabric_clk`` domain and the crossing to the core
   * - ``sram_64x256``, ``clock_gate``, ``sync_2ff``, ``reset_sync``, ``skid_buffer``
     - wrappers and common parts

Prediction pipeline
-------------------

A TU is predicted in beats of 8 samples: one row segment of 8 for blocks 8 wide or more, two rows
of 4 for 4-wide blocks. ISP subpartitions of width 1 or 2 are predicted in 4-wide groups, as
H.266 does, and reconstructed one subpartition after another.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - P0
     - issue: positions, fractions and weights from the job
   * - P1
     - window select from the reference array (group multiplexer, then fine shift); DC sum for
       small blocks
   * - P2, P3
     - 4-tap products and sum, or planar and DC terms
   * - P4
     - PDPC and clip; CCLM lanes join here
   * - P5
     - residual add (scaled for chroma when LMCS is on) and clip; the result is written back in
       the same edge, towards the next TU's reference array and the stores
   * - P6
     - store write queues and the output skid buffer, outside the loop; the write-back register
       of P5 is also the output register of ``ipred_recon``

A 4x4 luma block that needs its predecessor's samples can issue 6 cycles after it: the
predecessor's two beats are in P0 at cycles 0 and 1, the second is in P5 at cycle 6 and lands in
the next array at the end of that cycle. The requirement's bound is 8 cycles, but the rate below
needs 6, so no stage may be added between P1 and P5. The reference builder keeps two arrays: the
predictor reads one while the next TU's is built in the other. The measured loop is 7 cycles. It
relies on the angular unit taking a job no sooner than the cycle after it is offered (its decode
cycle), which an assertion in ``ipred_refbuild`` checks; without that rule the loop would be 9.

The builder has one build engine, and the next job's build starts when the build before it is
done. In a Z-ordered area of 4x4 blocks nearly every build also reads the neighbour stores for its
corner or for the samples above, so the loop holds only while such a build is done about 7 cycles
after its start. Three rules keep it there. A build asks for a corner in the stores already in its
setup cycle, from a flag, registered as the build starts, that tells whether a producer in flight
holds the corner. The stores serve a read of the builder ahead of a capture read, and ahead of a
queued write while the queue holds at most one entry, because the build takes every producer still
in flight from the bypass. An angular build is done in the cycle its last unit is written, since
that write is in the array's next state by the cycle the predictor can first take the job. An
abort or a new setup drops every corner read that an earlier attempt of the build issued, so
such a word never lands in the new attempt's wait.

The angular unit decodes a job in two steps from its own copies of the job bus, so the job bus
drives only a register and a compare. It takes a job in the cycle after the offer when the bus has
shown the same job for the two cycles before the offer. A job that reaches the bus in the cycle it
is offered is taken up to two cycles later. In the bench this costs nothing: the loop stays at 7
cycles and the workload figure does not move.

For negative angles the unit first projects side samples in front of the main reference, in
passes of their own. The projected entries are written from the lanes' P2 registers, so one issue
slot stays empty between the last projection pass and the first beat (the workload figure drops
from 3.599 to 3.591).

The neighbour store's write queues hold four entries each. While a queue and the beat in the
write-back register leave room for fewer than two more, the store drops its ready, and
``ipred_recon`` keeps its next summed beat in the write-back register until the ready returns.
The beat then leaves in the same cycle as it would have if the sum had waited. The ready reaches
only that hold, not the prediction readies or the register enables across the block. Which NH and
NV words a beat finishes in each macro is decided in ``ipred_recon`` as it sums the beat and
registered with the stores' copy of the beat, so the ready and the queue slot selects start from
flops. A queue fills when its head waits for the capture reads of its own TU, which happens when
the first beat of a TU already finishes units (a 32x1 ISP subpartition pushes five entries into
one queue in four beats). The stall does not show in the workload or dependent figures.

A chroma TU scaled by LMCS takes its first residual one cycle after the residual tracker reaches
it, because its scale factor is picked from the luma bin in a register stage of its own. The
workload figure drops from 3.608 to 3.605.

Inter luma predictions are mapped forward in two stages ahead of the sum, first the table entries
of each sample's bin and then the product, so a TU that needs the mapping starts a cycle later
than one predicted in the block. The loop of intra blocks above does not contain such a TU, but
an intra TU that reads its samples can wait a cycle longer for them.

Throughput
----------

Peak rate is 8 samples per cycle. 8K at 60 frames per second is
7680 x 4320 x 1.5 x 60 = 2.99 G samples per second, 2.82 samples per cycle at 1.06 GHz, and that is
the goal. The worst intra picture, all 4x4 luma with 4x4 chroma, needs 24 cycles for four dependent
luma blocks and 6 for the Cb and Cr pair in each 8x8 luma area: 96 samples in 30 cycles, 3.2 per
cycle. At a 7-cycle loop it would be 96/35 = 2.74, so the loop is fixed at 6.

A TU sends a beat of 8 samples every cycle, but each 64x64 region starts a few hundred cycles after
the last beat of the one before. Two 256x128 intra pictures with CTU 64, each CTU coded as one
64x64 luma TU and two 32x32 chroma TUs, ran at 5.13 samples per cycle on commit 19b3406, played by
the bench's ``workload`` run in place of its own case (``+case_dir``). That case is not kept.

A MIP block leaves through ``bound`` and returns on ``xpred``, so its loop includes the MIP unit,
which must return its first beat within 2 cycles of the last boundary beat. For a dependent 4x4
MIP block whose last boundary beat is at the port in cycle 0 and whose first prediction beat
arrives at the port in cycle X, the loop runs as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - X
     - first prediction beat at the ``xpred`` port
   * - X + 1
     - input skid buffer; ``ipred_recon`` sums the beat with its residual (the LMCS forward mapping
       is only for inter luma, so MIP beats skip it)
   * - X + 2
     - first beat in the write-back register
   * - X + 3
     - second beat in the write-back register; the builder lands it in the next state of the
       reference array and loads the next block's first boundary beat from there
   * - X + 4
     - boundary register of ``ipred_refbuild``
   * - X + 5
     - output skid buffer, the next block's boundary beat at the ``bound`` port

The loop is X + 5 cycles, 7 at X = 2. The boundary beat takes the early offer that angular jobs
use: the next job must be built and hold the array, waiting only for the two beats of its
predecessor, when the first of them is written back. A MIP job whose build ends in the cycle of
that first beat takes it too, provided the build left no deferred fill run, because the builder
then arms the landing of the second beat itself. A job whose build ends later loads its boundary
from the array a cycle after the last beat, and its loop is 8 cycles. The build of a MIP job starts
when the job before it is done. When that job's boundary leaves at once, the next build has 6
cycles until the first beat, and it needs 4 or 5 without a store read and 6 with one. To fit, a MIP
job whose lines are available in full reads no corner, which its boundary does not contain, and its
top line starts at the first unit. The array is released in the cycle after the last boundary beat
is loaded.

The bench's ``dependent`` run times every block of its chains, each from the later of the block it
reads last and the block before it in the chain (commit 00253d3). The worst intra block takes 8
cycles (``dependent_area``, one 64x64 luma area of 4x4 blocks in decoding order), and the worst
MIP block 8 (``mip_single``) with the MIP unit at X = 2. In the ``mip`` case every block that reads
its predecessor takes 7 cycles, including the second block of each quad, whose top line comes from
the store, and blocks that do not read their predecessor take 4 to 7.

An all-MIP 4x4 area at 7 cycles a block runs below 2.82 samples per cycle. Reaching X + 4 would
need the array select to feed the output skid buffer directly, without the boundary register, and
so put the select and the wire to the port into one cycle.

Memories
--------

All 13 macros are ``fakeram7_64x256``: 64 words of 256 bits, single port, 218 ps from clock to
data, 33.25 x 46.8 um, with a typical view only (so every figure that rests on them is an
estimate). The 256x256 shape is withdrawn in the new release: ``scripts/memory_release.py`` makes
the release's memory set from the installed one without it, and the flow reads macros only from
that set.

.. list-table::
   :header-rows: 1

   * - Store
     - Macros
     - Organization
   * - above-CTU-row line buffer
     - 8 (LB0 to LB7)
     - 512 words of 240 bits; bank = word[8:6], row = word[5:0]; one cycle from the registered
       address to the data register, with the 8:1 bank select in between
   * - in-CTU neighbour stores
     - 2 (NH, NV)
     - four luma lines and one chroma line, horizontal and vertical
   * - residual elastic buffer
     - 2 (RB0, RB1)
     - 128 beats of 16 residuals, even and odd beats in separate macros
   * - co-located downsampled luma
     - 1 (CL)
     - 1,024 downsampled samples of one 64x64 luma region, for CCLM

The specified line-buffer word holds 16 luma and 8 chroma samples, but a 10-bit 4:2:0 line has as
many chroma samples as luma samples (8 Cb and 8 Cr for every 16 luma columns). A full line of
8,192 columns is 8,192 x 2 x 10 = 163,840 bits, and 512 words of 240 bits hold 122,880. We keep the
specified word, depth, banks and 13 macros, and support pictures up to 122,880 / 20 = 6,144 luma
columns. Holding 8,192 columns would take 683 words, 11 banks and 16 macros. This conflict with the
requirement stays open until it is settled.

Within the 240-bit word we store either 24 luma samples or 12 Cb and 12 Cr samples, so a 6,144-wide
line takes 256 luma words and 256 chroma words. A luma word then covers 24 columns and a chroma word
12 chroma columns (24 luma columns), and a reference row of any TU starts at any column phase of a
word. The macro has no write mask, so every store is written in whole words. The neighbour store NH
holds the last reconstructed rows of every column of the CTU, so when a CTU is complete it holds the
CTU's bottom row. A copy engine then moves that row from NH into the line buffer, instead of staging it in flops.
The first and last words of the row are shared with the neighbouring CTUs, so the copy merges the
CTU's samples into each word in 4-column slots and keeps the rest of the word. Before the copy overwrites the above row, the next CTU's above-left
corner samples (luma at (-1,-1) and (-2,-1), Cb and Cr at (-1,-1)) are latched, so the next CTU's
first TU still reads the right corner.

Line-buffer read budget: 218 ps access plus a 10% derate for the typical-only view (240 ps), about
100 ps of wire and the 8:1 bank select, 28 ps of uncertainty and the capture flop's setup, about
420 ps of the 943 ps cycle.

Macro hold: every macro input needs 50 ps of hold at every corner. The macros' clock is planned to
arrive at least 35 ps ahead of the registers that drive them at FF, registers that drive macro pins
are LVT, and about one hold buffer per macro input (about 3,400) is budgeted.

Floorplan
---------

The core is a rectangle 1.5 wide to 1 tall, sized so that the synthesized cells and the macros fill
52% of it. With the plan's estimate of 7,300 um2 of cells and 13 x 1,556 um2 of macros, the core is
(7,300 + 20,228) / 0.52 = 52,900 um2, which is 282 x 188 um. The floorplan stage computes the
outline from the synthesized netlist's own area in the same way.

The outline is fixed at the RTL freeze, commit 00253d3. For its netlist the floorplan stage found
174,440 standard cells of 26,580.0 um2 (after it removes the synthesis buffers) and 13 macros of
1,556.1 um2 each, 20,229.3 um2. The core area is (26,580.0 + 20,229.3) / 0.52 = 90,018.0 um2. A
1.5:1 rectangle of that area is sqrt(90,018.0 x 1.5) = 367.5 um wide and 367.5 / 1.5 = 245.0 um
tall, which the stage rounds to whole steps of the placement grid (0.432 um across, one 0.54 um row
down) as 367.632 x 245.160 um, at 51.94% utilization. The die adds 2.16 um on each side, 371.952 x
249.480 um. The locked limits hold no outline. The floorplan stage computes it from the
netlist as above, and the project's floorplan check holds the utilization at the floorplan between
50% and 54%.

Data enters in the west and leaves in the east, so the macros sit along the south and the two side
edges and the logic takes the centre and the north.

::

   north: desc, ahb, clocks, resets
   +---------------------------------------------------------------+
   | regs, cdc        sequencer                                     |
   |                                                  recon, out  E |
   |W  input  reference builder   angular lanes   cclm            a |
   |e  regs                                                  [CL] s |
   |s [RB1]   [LB2|LB3]   [LB6|LB7]                          [NV] t |
   |t [RB0]   [LB0|LB1]   [LB4|LB5]                          [NH]   |
   |          (2 rows 12 um apart, facing pairs, 16 um channels)    |
   +---------------------------------------------------------------+
   south: scan

The line-buffer macros form facing pairs around 16 um channels that hold the bank select, so only
one 240-bit read bus and one write bus leave the group. Each channel serves four consecutive banks
in two rows (LB0 to LB3 in the west channel, LB4 to LB7 in the east one). The rows are 12 um apart,
and the gap between them carries wires only. A macro blocks M1 to M4, so over it only M6 runs west
to east, and the write bus and the halves of the bank select that join across the group need the M2,
M4 and M6 tracks of the gap. The group is 4 x 33.25 + 2 x 16 = 165 um wide and 2 x 46.8 + 12 =
106 um tall. Macros stay in R0 or MY so that their M4 pins face a channel or the logic. A strip of
about 15 um is kept along the west and east edges for the port registers. Gaps between macros under
14 um get a placement blockage, because such rows get no taps.

Layers, power and clock
-----------------------

Signals use M1 to M7. The top level owns every third M7 track (the tracks whose index from the M7
grid origin is a multiple of 3) for the frame-buffer buses that cross the block. A script reads the
M7 track grid from the database and places a routing blockage on each reserved track before global
routing, and a second script proves after routing that no block wire, via or pin lies on one.

The reserved tracks are empty in the block, but at the top level they carry switching buses, so
every M7 wire of the block has a busy neighbour there. Timing is therefore closed on a second
extraction as well: a copy of the routed block gets a minimum-width wire on every reserved M7 track,
it is extracted with coupling capacitance, and setup is checked at SS with that coupling counted
twice (a neighbour switching the opposite way) and hold at FF with it left out (a neighbour
switching the same way). The hand-off timing models are written from the same extraction, so the
top level never sees delays that assume empty tracks.

Power uses M1 rails, M2 followpins, M5 straps tied down to the rails and over the macros to their M4
pins, and an M8 and M9 mesh that carries the block's supply pins. Via stacks land on M6 and M7 only
off the reserved tracks. The static drop limit is 2% per rail, counting each SRAM at 3 mW on top of
its Liberty power.

``core_clk`` enters at the middle of the north edge. The tree has a non-default rule on its trunk
(the nets above the clock gates that still carry a tenth of their clock's registers), the macros on
an early branch, and clock gates (``clock_gate``, an ICG whose test enable is ``scan_en``) on the
CCLM lanes, the angular lanes and the store write paths. Before the tree is built, the flow splits
each gate into copies placed among its registers, at most 96 registers to a copy, so that every
gated subtree stays two levels deep.

Scan
----

The flow swaps every flop for the ASAP7 scan flop and stitches nine chains by location after
global placement. Chains 0 to 7 hold ``core_clk`` registers and chain 8 the ``fabric_clk`` registers,
so no chain crosses a clock domain. The reset synchronizers' flops have an asynchronous clear and
stay out of the chains. ``test_mode`` bypasses both reset synchronizers and ``scan_en`` forces the
clock gates open. No chain ends on a synchronizer's first stage.
