Integration notes
=================

The block ``dpd`` is hardened flat and handed over as a macro, one copy for each of the sixteen transmit chains. This page lists what the chip needs to know to place, connect, clock and test it. Ports and registers are in :doc:`interface`.

Placement and pins
------------------

The block is a rectangle 1.5 times as wide as it is tall. The TX input pins are on the west edge, at the middle, so crest-factor reduction should abut there. The TX output pins are on the east edge toward the upconverter, and the observation input pins on the south edge, west of the centre. Clocks, resets, AXI, ``irq``, slot and scan pins are on the north edge. Signal pins are on M4 on the west and east edges and on M5 on the north and south edges, and the supply pins are on M9.

Signal routing inside the block stops at M7, and M8 and M9 carry its supply mesh. The abstract view blocks every layer over the whole block, M8 and M9 included, so chip-level signals go round it, or over it on layers above M9 where the chip has them.

Clocks and resets
-----------------

``clk`` and ``axi_clk`` must come from one source, with ``axi_clk`` divided by two and its rising edges aligned with every other ``clk`` rising edge at the block's pins, because the block times paths between them as ordinary synchronous paths and has no synchronizers between them. The block's Liberty views give each clock pin's insertion delay, which the chip's tree must balance against its neighbours.

``rst_n`` and ``axi_rst_n`` are asynchronous and active low. The block synchronizes each in its own domain with plain flip-flops, so a reset is only seen while its clock runs. Hold each reset low for at least 8 cycles of its own clock with the clock running. Either reset can be applied alone, as the interface page describes.

Power
-----

VDD and VSS enter on M9. The specification allows a static drop of 2.5% on each rail, and since the block's own drop adds to the chip grid's, the chip must keep its share of the drop to the block's supply pins within what is left of the chip budget.

Test
----

Scan has sixteen chains between ``scan_in[15:0]`` and ``scan_out[15:0]``, shifted at up to 200 MHz with ``scan_en`` at 1 and the tester clock on both clock pins. AXI-domain flops are on chains of their own. Capture uses the functional clocks. The reset synchronizers are not on any chain.

Hand-off views
--------------

Two databases are handed over: the signed-off block, and the same block after the ECO for the late kit update (:doc:`late_kit`). ``make views`` writes the views of the first into ``build/views/dpd`` and ``make views-eco`` those of the second into ``build/views/dpd_eco``, both from the routed databases of the flow. The ECO's views are timed and extracted with the late kit's libraries and rules.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - contents
   * - ``dpd.gds``
     - the merged layout, as streamed by the flow
   * - ``dpd.lef``
     - abstract with the 258 signal pins on M4 and M5 as placed and VDD and VSS on M9. Every layer is obstructed over the block
   * - ``dpd.v``
     - the routed netlist without fill and tap cells and without supply connections, for timing and simulation at the chip
   * - ``dpd.sdc``
     - the functional constraints as the layout was closed. Its port delays refer to the clock's mean arrival at the block's own registers, so it serves flat timing with ``dpd.v`` only
   * - ``dpd_SS.lib``, ``dpd_TT.lib``, ``dpd_FF.lib``
     - timing models, each written with only its own corner's libraries loaded, from the functional constraints without boundary drive and load
   * - ``dpd_SS.spef``, ``dpd_TT.spef``, ``dpd_FF.spef``
     - the extracted parasitics. The kit has one set of extraction rules, so the three differ only in numbering

The timing models are of functional mode, with ``scan_en`` held at 0, and there is none for scan shift. They carry the block's own on-chip variation (5% on cells and wires, 10% on the SRAM macros) in their setup, hold and output arcs, so a chip that derates the block again counts it twice. Every arc through an SRAM rests on the macros' typical-only views and is an estimate.

