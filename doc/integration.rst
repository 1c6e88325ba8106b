Integration notes
=================

These notes are for the chip team that places ``ipred`` in the decoder. The ports and registers are
in the interface specification.

Neighbouring units
------------------

The MIP unit takes the boundary of a MIP block from ``bound`` and must return the first prediction
beat on ``xpred`` within 2 ``core_clk`` cycles of the last boundary beat. Counted in clock edges at
the ports, if the last boundary beat transfers on edge t, the first prediction beat must transfer on
edge t + 2 at the latest, provided ``xpred_ready`` is high on that edge (boundary beat on edge 100,
prediction beat on edge 102 or earlier). With the MIP unit at that limit, no dependent MIP 4x4
block of the bench takes more than 8 cycles (plan, Throughput). A slower MIP unit lowers the rate of MIP-heavy pictures further, it does
not break them.

The entropy decoder sends descriptors in decoding order and the inverse transform sends residuals
in the same order. Residuals may run up to 128 beats ahead. The deblocking filter must accept
``recon`` beats at the rate they come, or the decoder slows down with it.

The block sends every TU on ``recon`` without waiting for a later TU's predictions, so the
block-copy unit may wait for any earlier ``recon`` beat before it sends a TU's predictions.

With LMCS on, ``recon`` carries luma in the mapped domain. The block-copy unit keeps it as it
comes, since block copy predicts in the mapped domain, and the deblocking filter's input applies
the inverse mapping of H.266 clause 8.7.5.3 with its own table. The block has no inverse table.

The driver writes a picture's registers and then writes 1 to ``COMMIT``. When ``COMMIT`` reads 0
again the block has taken that configuration, and the next picture's registers may be written. A
picture whose configuration is not committed waits at its PICTURE descriptor, also after a fabric
reset, which clears the registers and the commit.

Picture width
-------------

The line buffer holds pictures up to 6,144 luma columns, not the 8,192 of the requirement, because
the specified word has room for only half of a 4:2:0 line's chroma (design specification, Memories). A
picture wider than 6,144 must not be sent until that conflict is settled.

Clocks and resets
-----------------

``core_clk`` and ``fabric_clk`` are asynchronous, and the block crosses between them only inside
``ipred_cdc``. ``core_rst_n`` may be asserted at any time, also without a running clock. After it
the senders must start again with a PICTURE descriptor. The driver must write ``COMMIT`` only after
the core reset has ended and at least four ``fabric_clk`` cycles after the first ``core_clk`` edge
that follows the fall of ``core_rst_n`` (with ``core_clk`` stopped through the reset, that edge
comes after the release), because until then the abandoned configuration request can take the
commit. ``fabric_rst_n`` must be released synchronously to ``fabric_clk`` and held low for at
least four ``fabric_clk`` edges. In scan shift both clocks run at 100 MHz, ``scan_en`` and
``test_mode`` are high, ``core_rst_n`` is held high, and ``test_mode`` bypasses the reset
synchronizers.

Top-level routing
-----------------

Every third M7 track over the block (index from the M7 grid origin a multiple of 3) is left free
for the frame-buffer buses that cross it. The block's abstract leaves those tracks open. The
supplies are on the M8 and M9 mesh. The block's share of the static drop budget is stated with
the sign-off results in the README.

The block's timing views assume a minimum-width wire on every reserved track. The SS Liberty model
and SPEF count its coupling to the block's M7 wires twice (a bus switching against them) and the FF
ones leave it out (a bus switching with them). Buses on those tracks must be minimum width, because
a wider wire comes closer to the block's wires than the views allow for.
