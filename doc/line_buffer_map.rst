Line buffer map
===============

The above-CTU-row line buffer is 512 words of 240 bits in eight ``fakeram7_64x256`` banks of 64
words (LB0 to LB7), behind ``ipred_linebuf`` in the reference builder. It holds the bottom row of
every CTU of the CTU row above, for pictures up to 6,144 luma columns (plan, Memories).

Addresses
---------

The 9-bit word address selects the bank with bits 8 to 6 and the macro row with bits 5 to 0. Luma
words come first and chroma words after them, so LB0 to LB3 hold luma and LB4 to LB7 chroma.

.. list-table::
   :header-rows: 1

   * - Bank
     - Words
     - Contents
     - Luma columns
   * - LB0
     - 0 to 63
     - luma
     - 0 to 1,535
   * - LB1
     - 64 to 127
     - luma
     - 1,536 to 3,071
   * - LB2
     - 128 to 191
     - luma
     - 3,072 to 4,607
   * - LB3
     - 192 to 255
     - luma
     - 4,608 to 6,143
   * - LB4
     - 256 to 319
     - Cb and Cr
     - 0 to 1,535
   * - LB5
     - 320 to 383
     - Cb and Cr
     - 1,536 to 3,071
   * - LB6
     - 384 to 447
     - Cb and Cr
     - 3,072 to 4,607
   * - LB7
     - 448 to 511
     - Cb and Cr
     - 4,608 to 6,143

A luma word ``n`` holds luma columns 24n to 24n + 23, and the chroma word 256 + n holds chroma
columns 12n to 12n + 11 of Cb and of Cr, which lie under the same 24 luma columns. For example, luma
column 1,000 is in word 41 (LB0, row 41) at sample 16, and chroma column 500 is in word 297 (LB4,
row 41) at sample 8.

Word layout
-----------

Samples are 10 bits, sample 0 in the lowest bits. The macro word has 256 bits, and its top 16 bits
are written as zero and never read.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 119 to 0
     - Bits 239 to 120
     - Bits 255 to 240
   * - luma
     - samples 0 to 11
     - samples 12 to 23
     - zero
   * - chroma
     - Cb samples 0 to 11
     - Cr samples 0 to 11
     - zero

The macro has no write mask, so every write is a whole word. When a CTU is complete, a copy engine
reads each word under the CTU's columns, merges the CTU's bottom row from the horizontal neighbour
store into it in slots of 4 columns, and writes it back, so the parts of the first and last words
that belong to the neighbouring CTUs keep their values. Before the copy overwrites the above row,
the next CTU's above-left corner samples are latched.

Timing
------

The word address, bank enables and write flag are registered at the macro pins on the edge that
ends the request cycle. The macro takes them on the next edge and gives its data 218 ps later, and
the selected bank's output passes an 8:1 AND-OR select, driven by a registered one-hot bank select,
into the read data register on the edge after that, when ``read_valid`` rises. This is the
specification's one cycle from registered address to registered data. Write data goes to the pins
without a register, so the requester holds it for the cycle after the request. The macros' clock
arrives early, by at least 35 ps at FF, so that their 50 ps input hold is met (plan, Memories).

Placement
---------

The eight macros form two rows along the south edge, 12 um apart, with LB0 to LB3 around the west
channel and LB4 to LB7 around the east one. The macros left of a channel are mirrored (MY), so that
the M4 pins of each facing pair point into the 16 um channel that holds its bank select. The
positions below are those that the floorplan stage gave the netlist of commit 00253d3, the RTL
freeze (lower left corner, die coordinates, um). The stage places the group from the core size, so the positions move
with the synthesized area.

.. list-table::
   :header-rows: 1

   * - Bank
     - Instance
     - Orientation
     - x
     - y
   * - LB0
     - ``u_refbuild.u_linebuf.g_bank[0].u_sram.u_macro``
     - MY
     - 103.476
     - 2.160
   * - LB1
     - ``u_refbuild.u_linebuf.g_bank[1].u_sram.u_macro``
     - R0
     - 152.726
     - 2.160
   * - LB2
     - ``u_refbuild.u_linebuf.g_bank[2].u_sram.u_macro``
     - MY
     - 103.476
     - 60.960
   * - LB3
     - ``u_refbuild.u_linebuf.g_bank[3].u_sram.u_macro``
     - R0
     - 152.726
     - 60.960
   * - LB4
     - ``u_refbuild.u_linebuf.g_bank[4].u_sram.u_macro``
     - MY
     - 185.976
     - 2.160
   * - LB5
     - ``u_refbuild.u_linebuf.g_bank[5].u_sram.u_macro``
     - R0
     - 235.226
     - 2.160
   * - LB6
     - ``u_refbuild.u_linebuf.g_bank[6].u_sram.u_macro``
     - MY
     - 185.976
     - 60.960
   * - LB7
     - ``u_refbuild.u_linebuf.g_bank[7].u_sram.u_macro``
     - R0
     - 235.226
     - 60.960
