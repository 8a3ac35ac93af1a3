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
   * - ``dpd_func_SS.lib``, ``dpd_func_TT.lib``, ``dpd_func_FF.lib``
     - timing models of functional mode, from the functional constraints without boundary drive and load
   * - ``dpd_shift_SS.lib``, ``dpd_shift_TT.lib``, ``dpd_shift_FF.lib``
     - timing models of scan shift, from the shift constraints without boundary drive and load, with both clocks at 5000 ps
   * - ``dpd_derate.tcl``
     - the chip's timing derates for the models
   * - ``dpd_SS.spef``, ``dpd_TT.spef``, ``dpd_FF.spef``
     - the extracted parasitics. The kit has one set of extraction rules, so the three differ only in numbering

Each timing model is written in a session of its own, with only its corner's libraries loaded. Its library is named after its file (``dpd_func_SS`` for ``dpd_func_SS.lib``) and holds one cell, ``dpd``. The library comment records the constraints file, the corner and the clock periods it was written with, because Liberty has no other place for a clock period.

The chip times mission mode and scan capture with the ``dpd_func`` models, since capture runs on the functional clocks. It times scan shift with the ``dpd_shift`` models, with the tester clock on both ``clk`` and ``axi_clk``. Note that the two modes' models have the same port arcs. Holding ``scan_en`` by case analysis disables none of the scan flops' checks, so the shift models keep the functional input and output arcs, and the func models keep those of ``scan_in`` and ``scan_out``. The models of one corner agree in these arcs up to rounding, and differ in the clock pins' minimum period, pulse width and insertion figures.

The models carry the block's own on-chip variation (5% on cells and wires, 10% on the SRAM macros) in their setup and hold arcs, with the late derate on the data path and the early one on the clock path, as the block was signed off. Their clock-to-output arcs and clock insertion figures are written without it. No setup, hold or clock-to-output arc passes through an SRAM macro (the views step reports the count of such paths for every model), so the macros' 10% and their typical-only views enter none of them. The chip must therefore derate the models' checks no further, and give their clock-to-output arcs the block's 5%. Both are set on the models' library cells, which the timer ranks above a design-wide derate, so the chip's own derate does not reach the block. ``dpd_derate.tcl`` holds these commands, stops with an error when no model is read, and is sourced once the models are read:

.. code-block:: tcl

   set dpd_models [get_lib_cells -quiet dpd_*/dpd]
   set_timing_derate -cell_delay -early 0.95 $dpd_models
   set_timing_derate -cell_delay -late 1.05 $dpd_models
   set_timing_derate -cell_check -early 1.0 $dpd_models
   set_timing_derate -cell_check -late 1.0 $dpd_models

A derate set on an instance ranks above one on its library cell, so a chip that derates its instances one by one must leave the ``dpd`` instances out. We keep the derates in the models rather than write them without, because a setup or hold value is the difference of a data path and a clock path, and no derate of that value at the chip can stand in for derating the two paths apart.

The read-back (``make views-check``, which ``make views`` runs last) fails on a missing or empty view, or on a model whose library name, recorded constraints, clock periods or nominal voltage and temperature do not match its file name, its mode's constraints and its corner's libraries. It also times one ``dpd_func_SS`` instance on a small chip that has its own 5% derate on cells, checks and wires. With ``dpd_derate.tcl`` the clock-to-output arc of ``tx_out_valid`` must come out at exactly 1.05 and 0.95 times its value in the model, and the setup and hold of ``tx_in_valid`` at exactly their values in the model. Without the file the chip's derate must move them, or the test proves nothing.
