Run meco_02: interface version 2 on ``dpd_taps3`` by a metal-only ECO
========================================================================

``make taps3-meco`` at commit ef55fd4, the same script and patch as run
meco_01, on the derivative's base of run spares_01, and the whole sign-off
``signoff run signoff/dpd_taps3_meco.toml --record`` on its result. The
patch finds the derivative's objects under ``u_dpd.``.

Result
------

.. code-block:: text

   Patch: 177 cells, 43 existing nets, 11 pins moved
   Spares used: buf 12, flop 14, inv 17, nand2 45, nor2 57, xnor2 18, xor2 15
   Spares left: aoi22 66, buf 54, flop 110, inv 181, nand2 153, nor2 207, oai22 66, xnor2 114, xor2 117
   Nets changed: 254, of them 90 unrouted
   PASS  frozen       14 of 14 items passed
   PASS  slack        36 of 36 items passed
   SIGNOFF PASS dpd_taps3_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 178 spares taken are the patch's 177 cells and one inverter that taps a
copy of the combiner's reset behind an inverter. They are 14% of the pool of
1,254 (the ties aside), and none of the eight spare flops on ``axi_clk`` was
needed. The sign-off's ``frozen`` check found no change to the base cells and
fill, ports, pins, pin order, outline or clock tree, and none on V5 to M9. It
counts 0 cells added, removed, resized or moved, and 254 nets rerouted.
``eco/mask_diff.py``:

.. code-block:: text

   Nets that differ: 254
   layer   removed    added
   M1          414      578
   V1          414      578
   M2         1465     2494
   V2          389      943
   M3          825     2402
   V3           85      566
   M4          178     1379
   V4           25      305
   M5           38      463
   Masks changed: M1, V1, M2, V2, M3, V3, M4, V4, M5

Spares left, by quarter of the die (flops include the 8 on ``axi_clk``):

=============  ====  =====  ====  ====  =====  =====  =====  ===  ===
region         flop  nand2  nor2  xor2  xnor2  aoi22  oai22  inv  buf
=============  ====  =====  ====  ====  =====  =====  =====  ===  ===
north-west       43     52    74    42     42     21     21   61   18
north-east       31     36    47    31     28     23     23   57   14
south-west       25     28    37    18     18      9      9   27    9
south-east       19     37    49    26     26     13     13   36   13
all             118    153   207   117    114     66     66  181   54
=============  ====  =====  ====  ====  =====  =====  =====  ===  ===

.. image:: meco_02_spares.png

Timing of the new logic
-----------------------

From the extracted layout at SS (setup) and FF (hold), with the late kit:

======================================  =========  ==========================================
path                                    slack      from
======================================  =========  ==========================================
clip flag (``late_clipped``)            +413.4 ps  ``u_dpd.u_combiner.total_real[21]``
count, worst bit (bit 7)                 +95.7 ps  count bit 1
saturation flag                         +295.9 ps  the registers' reset
decoded words, worst (``clip_word``)    +348.2 ps  ``u_dpd.u_axi.address[5]``
``CLIP_CLEAR`` flop                     +280.8 ps  ``u_dpd.u_sequencer.state[1]``
read data, worst bit (bit 5)              +2.2 ps  ``u_dpd.u_regs.state[1]``, through the XOR
hold into the new flops, FF              +51.4 ps  ``u_dpd.u_axi.write_data[2]``
hold into the response flops, FF         +78.4 ps  ``u_dpd.u_regs.response_data[1]``
======================================  =========  ==========================================

The read data path of bit 5 runs from the access state through the
registers' buffered decode of the executing cycle to the patch's XOR, and is
the new logic's closest path. Sign-off gives the derivative's worst setup,
+34.3 ps at SS, and hold +7.6 ps at FF.

The derivative needed one change over the block's patch: its die is 10.7 um
wider, and the three decoded flops in the AXI corner drove about 200 um of
wire to the registers at 0.5 ns of slew. A buffer at each flop drives that
wire now, and the gate that meets it sits at the registers, so the long wire
has one strong driver and no gate in its middle. Run meco_01 was made with the
same patch.

Not checked here
----------------

- As for ``dpd_meco``, the equivalence tool's direct proof of the routed
  netlist against the patched RTL was not obtained; the two-step proof
  (``make taps3-equiv-meco`` and the sign-off's ``equiv``) stands in for it.
- A first sign-off of this level failed its ``size``, ``equiv`` and
  ``gatesim`` checks because the patched RTL had not yet been synthesized for
  the derivative (``make taps3-meco-synth``); ``make signoff`` synthesizes it
  before the sign-off. The run above is the second.
