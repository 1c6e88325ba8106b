Interface of ipred
==================

``ipred`` predicts and reconstructs the intra blocks of a VVC Main 10 picture and reconstructs
inter, block-copy and MIP blocks from predictions made outside. It takes TU descriptors from the
entropy decoder, residuals from the inverse transform and external predictions, and sends
reconstructed 10-bit samples to the deblocking filter. Configuration and status are on an
AHB-Lite slave in the ``fabric_clk`` domain. Every other port is in the ``core_clk`` domain.

The arithmetic of every tool follows ITU-T H.266 (08/2020), "Versatile video coding", clause 8.4
(intra prediction, including reference sample availability, substitution and filtering, planar,
DC, angular, PDPC, CCLM and the ISP prediction block size) and clause 8.7.5 (LMCS mapping and
chroma residual scaling). The Python reference model in ``model/`` is the
executable form of that arithmetic for this block, and the testbench compares against it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released inside through ``reset_sync``
   * - ``fabric_clk``
     - in
     - 1
     -
     - AHB clock, 2.5 ns, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric
     - AHB reset (HRESETn), active low, released synchronously to ``fabric_clk``
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in, out, in
     - 1, 1, 64
     - core
     - descriptors
   * - ``resid_valid``, ``resid_ready``, ``resid_data``
     - in, out, in
     - 1, 1, 256
     - core
     - residuals, 16 samples of 16 bits
   * - ``xpred_valid``, ``xpred_ready``, ``xpred_data``
     - in, out, in
     - 1, 1, 80
     - core
     - external predictions, 8 samples of 10 bits
   * - ``recon_valid``, ``recon_ready``, ``recon_data``
     - out, in, out
     - 1, 1, 96
     - core
     - reconstructed samples, 8 samples of 10 bits and a 16-bit position tag
   * - ``bound_valid``, ``bound_ready``, ``bound_data``
     - out, in, out
     - 1, 1, 80
     - core
     - unfiltered boundary of a MIP block, 8 samples of 10 bits
   * - ``ahb_hsel`` ... ``ahb_hresp``
     - 
     - 
     - fabric
     - AHB-Lite slave, 12-bit address, 32-bit data
   * - ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, in, in, out
     - 1, 1, 9, 9
     -
     - scan shift enable, test mode, nine chains (``scan_out`` is low before stitching)

A stream transfer happens on a rising ``core_clk`` edge where valid and ready are both high. A
sender keeps valid and data stable until the transfer. Every stream input and output has its
own register, so ``ready`` never depends on ``valid`` in the same cycle, and the block accepts one
beat per cycle on each stream when it has room.

Samples are packed from bit 0 upwards: sample ``i`` of an 80-bit beat is ``data[10*i+9:10*i]``,
and residual ``i`` of a 256-bit beat is ``resid_data[16*i+15:16*i]`` (two's complement).

Descriptors
-----------

``desc_data[63:60]`` gives the kind. Unused bits are zero, and a descriptor of any other kind is
taken and ignored.

.. list-table::
   :header-rows: 1

   * - Kind
     - Code
     - Meaning
   * - PICTURE
     - 1
     - A picture starts. The core copies the committed configuration before it takes the next descriptor.
   * - CTU
     - 2
     - A CTU starts. The previous CTU, if any, is complete.
   * - TU
     - 3
     - One transform unit of one colour component, to be predicted and reconstructed.
   * - END
     - 4
     - The picture ends. ``STATUS.pictures_done`` counts up once the picture's last beat has transferred on ``recon``. A picture may be empty (PICTURE then END).

CTU descriptor fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``ctu_column``
     - CTU column in the picture
   * - 15:8
     - ``ctu_row``
     - CTU row in the picture
   * - 16
     - ``left_available``
     - the CTU to the left is in the same slice and tile
   * - 17
     - ``above_available``
     - the CTU above is in the same slice and tile
   * - 18
     - ``above_right_available``
     - the CTU above and to the right is in the same slice and tile
   * - 19
     - ``above_left_available``
     - the CTU above and to the left is in the same slice and tile

The block itself marks every sample outside the picture as unavailable, so the flags need not
repeat the picture edges. CTUs of a picture come in raster order. A stream may leave CTUs out
(a picture segment, as in testing), and a CTU's flag for a neighbour that the stream left out is
zero. Below and to the right of a left-out CTU, a CTU must not have both its left and its above
flag set, because CCLM would then read the corner luma of the left-out CTU.

TU descriptor fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 59:58
     - ``cidx``
     - colour component: 0 luma, 1 Cb, 2 Cr
   * - 57:53
     - ``x``
     - left edge in the CTU, in units of 4 samples of the component
   * - 52:48
     - ``y``
     - top edge in the CTU, in units of 4 samples of the component
   * - 47:45
     - ``log2_width``
     - 2 to 6 for luma, 2 to 5 for chroma
   * - 44:42
     - ``log2_height``
     - as ``log2_width``
   * - 41:40
     - ``source``
     - 0 intra, 1 MIP, 2 inter, 3 intra block copy
   * - 39:33
     - ``mode``
     - intra mode of an intra TU: 0 planar, 1 DC, 2 to 66 angular, 81 LM, 82 LM_L, 83 LM_T (chroma only)
   * - 32:31
     - ``reference_line``
     - 0, 1 or 2 for reference line 0, 1 or 3 (luma intra only, 0 at a CTU's top edge)
   * - 30:29
     - ``isp``
     - 0 no split, 1 horizontal, 2 vertical (luma intra only)
   * - 28:25
     - ``coded``
     - one flag a subpartition (bit 25 for the first): its residual follows on ``resid``; without ISP only bit 25 counts

A TU with ISP is split into 2 subpartitions when it is 4x8 or 8x4 and into 4 otherwise, along the
split direction, and the subpartitions are reconstructed one after another. Subpartitions of width
1 or 2 are predicted together in 4-wide groups as H.266 clause 8.4 states, so the group shares
its neighbours, while each subpartition is still reconstructed on its own.

The descriptor order is the decoding order of H.266. In a single tree a CU's luma TU comes
before its Cb and Cr TUs. In a dual tree every 64x64 luma area (the whole CTU when the CTU is 32)
is followed by the chroma TUs of that area. The block keeps that order on ``recon``.

Residuals and external predictions
----------------------------------

A coded TU or subpartition of W x H samples brings W*H/16 residual beats in raster order:
residual ``i`` of beat ``k`` is the sample at index ``n = 16*k + i``, at column ``n mod W`` and row
``n / W``. An uncoded one brings none and its residual is zero. Residuals may arrive at any time
before they are needed. They may also follow their TU's descriptor, and the block then waits for
them. The residual buffer holds 128 beats.

A TU whose source is MIP, inter or block copy brings W*H/8 prediction beats on ``xpred``, in raster
order, sample ``i`` of beat ``k`` at index ``n = 8*k + i``. Inter predictions of luma are in the original
domain and the block maps them forward when LMCS is on. Block-copy and MIP predictions are used as
they come. The block takes the beats of a TU only once every earlier TU has been predicted, so a
sender never needs to reorder. For a MIP TU the predictions are the MIP unit's answer to the
boundary that the block sent on ``bound``. The integration notes require the first of them within
2 cycles of the last boundary beat.

MIP boundary
------------

For each MIP TU of W x H the block sends (W+H+7)/8 beats on ``bound``: the W samples above the TU,
left to right, then the H samples to its left, top to bottom, and zeros in the unused places of the
last beat (4x8, 8x4, 4x16 and 16x4 TUs). They are reference line 0 after
availability substitution and without smoothing, in the mapped domain when LMCS is on.

Reconstruction
--------------

Each TU or subpartition leaves as W*H/8 beats in raster order, in descriptor order. Sample ``i``
of beat ``k`` is the sample at index ``n = 8*k + i`` of the TU or subpartition.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 79:0
     - samples
     - 8 reconstructed samples, clipped to 0..1023; luma is in the mapped domain when LMCS is on
   * - 86:80
     - ``x``
     - column of the beat's first sample in the CTU, in samples of the component
   * - 93:87
     - ``y``
     - row of the beat's first sample in the CTU
   * - 95:94
     - ``cidx``
     - colour component

With LMCS on, luma leaves in the mapped domain, exactly as it is kept for intra prediction. The
block-copy unit takes its reference samples from ``recon`` and predicts in the mapped domain, and
an inverse mapping loses information whenever a bin has more mapped than original codes (two
mapped values then give one original value). The inverse mapping of H.266 clause 8.7.5.3 therefore
belongs to the deblocking filter's input, which holds its own copy of the inverse table. Chroma is
never mapped.

Registers
---------

All registers are 32 bits wide and word aligned. Transfers are 32 bits wide. ``ahb_hsize`` is
ignored, so a byte or halfword write writes the whole register from ``ahb_hwdata``. Unused bits
and unused addresses read zero, and writes to them, or to a read-only register, are ignored. A
transfer is taken when ``ahb_hsel``, ``ahb_hready`` and a NONSEQ or SEQ ``ahb_htrans`` meet in its
address phase. Every access completes without wait states and with an OKAY response. ``STATUS``,
``TU_COUNT`` and ``ACTIVE_SIZE`` come from the core and read zero after a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x49500100
     - block identity and version
   * - 0x004
     - ``COMMIT``
     - RW
     - 0
     - [0] commit pending. Writing 1 commits the configuration registers for the next picture start; writing 0 has no effect. The bit clears when the fabric side loads the shadow for a picture start, and on a fabric reset.
   * - 0x008
     - ``PICTURE_SIZE``
     - RW
     - 0
     - [12:0] width, [28:16] height, in luma samples, multiples of 8; width at most 6144
   * - 0x00C
     - ``CODING``
     - RW
     - 0
     - [1:0] log2 CTU size minus 5 (0: 32, 1: 64, 2: 128); [4] dual tree; [5] chroma vertically collocated (CCLM downsampling); [8] LMCS on; [9] LMCS chroma residual scaling on; [19:16] LMCS first bin; [23:20] LMCS last bin
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - [0] picture in progress, set when the core copies the picture's configuration and cleared when ``pictures_done`` counts the picture; [31:16] ``pictures_done``, pictures completed since core reset
   * - 0x014
     - ``TU_COUNT``
     - RO
     - 0
     - TUs reconstructed since core reset; each ISP subpartition is a TU of its own
   * - 0x018
     - ``ACTIVE_SIZE``
     - RO
     - 0
     - the picture size that the core copied at the last picture start, as ``PICTURE_SIZE``
   * - 0x100 + 4*i
     - ``LMCS_PIVOT[i]``
     - RW
     - 0
     - i = 0 to 16: [10:0] LmcsPivot[i]
   * - 0x180 + 4*i
     - ``LMCS_SCALE[i]``
     - RW
     - 0
     - i = 0 to 15: [13:0] ScaleCoeff[i]
   * - 0x200 + 4*i
     - ``LMCS_CHROMA_SCALE[i]``
     - RW
     - 0
     - i = 0 to 15: [15:0] ChromaScaleCoeff[i]

The LMCS tables are those that H.266 clause 7.4.3 (LMCS data semantics) derives, computed by
software from the APS. The
block derives InputPivot[i] = 64*i itself.

A write takes effect on the register in the cycle after its data phase, so a read of the same
address in the next transfer returns the new value.

Configuration at a picture start
--------------------------------

The driver writes the configuration registers of a picture and then writes 1 to ``COMMIT``. A
picture starts when the core takes a PICTURE descriptor. After it the descriptor port takes nothing
until the core holds the new configuration. The core asks for it through a four-phase handshake once
the last beat of the previous picture has been reconstructed, because the forward mapping and the
chroma residual scaling of that picture read the old tables until then. Up to two of its beats may
still wait in the output buffer on ``recon``. They are final, and no table is read for them again.
The fabric side answers on the first ``fabric_clk`` edge that sees the request while ``COMMIT``
reads 1. On that edge it copies every RW register into a shadow and clears ``COMMIT``, holds the
shadow until the core has acknowledged, and the core copies the shadow. So a picture never starts
with a configuration that was not committed, and a PICTURE descriptor that arrives before the commit
waits for it.

``COMMIT`` reading 0 again tells the driver that its configuration has been taken, and from then on
it may write the next picture's registers while the current picture is decoded. Registers should
not be written while ``COMMIT`` reads 1. A write that is made then is in the copy only if its data
phase ended before the shadow load edge, so the core always sees either the old or the new value of
each register, never a mix of bits. A write during a picture changes only later pictures.
``ACTIVE_SIZE`` shows the copy that the core uses, returned through the status path.

Status (``STATUS``, ``TU_COUNT``, ``ACTIVE_SIZE``) is copied from the core to the fabric side by a
second handshake that repeats while both sides are out of reset. A read then returns a value that
is at most 16 ``fabric_clk`` cycles old and never torn.

Resets
------

``core_rst_n`` low resets every core register: the sequencer, the predictors, the stores' control,
the residual buffer's pointers and the stream registers. From the edge on which ``core_rst_n``
falls until two ``core_clk`` edges after it rises, ``desc_ready``, ``resid_ready``,
``xpred_ready``, ``recon_valid`` and ``bound_valid`` are low, so no transfer happens. Beats that were
inside the block are lost, and the senders start again with a PICTURE descriptor. The contents of
the SRAMs are not cleared and are not read before they are written again. The fabric side keeps its
registers and ``COMMIT``. A handshake that was open is abandoned and starts afresh at the next
picture, so a picture restarted after a core reset whose configuration had already been taken
needs another write of 1 to ``COMMIT``.

``fabric_rst_n`` low resets the registers to their reset values, clears ``COMMIT`` and resets the
fabric side of the status handshake. The reset acts on the third ``fabric_clk`` edge after
``fabric_rst_n`` falls, or on the fourth if it falls within the setup time of an edge, so it must be
held low for at least four edges. Until it acts the fabric side runs on, and a request answered
then completes with the committed configuration. A configuration copy that the fabric side had
already answered completes with the shadow it loaded, because the answer is held until the core
withdraws its request. During the reset ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. The core keeps its
configuration copy and goes on with the current picture, and reset values are never copied unless
the driver commits them. After a fabric reset the driver writes the registers and commits again.
That commit serves the next picture start that has not taken a copy, which is the picture after
the waiting one if the fabric side had answered it before the reset. An access in the first
``fabric_clk`` cycle after the release is taken.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB write and the shadow load in the same fabric cycle
     - the shadow has the old value of that register; the next picture gets the new one
   * - PICTURE descriptor taken before ``COMMIT`` is written
     - the core waits with the descriptor port closed; the picture starts with the configuration committed later
   * - ``COMMIT`` written while it already reads 1
     - no effect; one copy is taken
   * - Fabric reset while ``COMMIT`` reads 1
     - the commit is lost and the next picture start waits for a new one, unless the core's request takes the commit before the reset acts
   * - ``COMMIT`` written soon after a core reset that abandoned an open request
     - the abandoned request stays visible to the fabric side for up to three ``fabric_clk`` edges after the first ``core_clk`` edge of the reset, however short the reset is, and a commit it takes is lost (``COMMIT`` reads 0 and the restarted picture waits for another commit). Write ``COMMIT`` only after the core reset has ended and at least four ``fabric_clk`` cycles after the first ``core_clk`` edge that follows the fall of ``core_rst_n`` (with ``core_clk`` stopped through the reset, that edge comes after the release).
   * - AHB write then read of the same register in consecutive transfers
     - the read returns the new value
   * - Residual beats arriving ahead of their TU
     - buffered in order; ``resid_ready`` falls once at least 128 beats wait
   * - External prediction beats arriving ahead of their TU
     - held in the input register until the TU is reached; the order between ``xpred`` and the other streams is free
   * - ``recon`` or ``bound`` held not ready
     - the block stalls without loss; descriptors and residuals back up behind it
   * - Reconstructed samples and a following TU's reference fetch
     - the following TU always sees the reconstructed value of every sample that an earlier TU wrote
