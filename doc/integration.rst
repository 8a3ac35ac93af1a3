Integration notes
=================

The block ``dpd`` is hardened flat and handed over as a macro, one copy for each of the sixteen transmit chains. This page lists what the chip needs to know to place, connect, clock and test it. Ports and registers are in :doc:`interface`.

Placement and pins
------------------

The block is a rectangle 1.5 times as wide as it is tall. The TX input pins are on the west edge, at the middle, so crest-factor reduction should abut there. The TX output pins are on the east edge toward the upconverter, and the observation input pins on the south edge, west of the centre. Clocks, resets, AXI, ``irq``, slot and scan pins are on the north edge. Signal pins are on M4 on the west and east edges and on M5 on the north and south edges, and the supply pins are on M9.

The die is 208.502 x 140.341 um and does not change with the netlist, and neither do the pins, which the floorplan takes from a file of their positions (``flow/dpd_pins.tcl``). The pin groups are below, with positions in um from the die's lower left corner. The LEF abstract (``dpd.lef``) is the reference for every pin's exact shape.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 36

   * - pins
     - count
     - edge
     - layer
     - span along the edge
   * - ``tx_in_data[31:0]``, ``tx_in_valid``
     - 33
     - west
     - M4
     - y 52.81 to 55.88
   * - ``tx_out_data[31:0]``, ``tx_out_valid``
     - 33
     - east
     - M4
     - y 52.81 to 55.88
   * - ``obs_in_data[31:0]``, ``obs_in_valid``
     - 33
     - south
     - M5
     - x 89.00 to 92.08
   * - ``s_axi_*``, ``irq``, ``axi_clk``, ``axi_rst_n``
     - 117
     - north
     - M5
     - x 38.32 to 49.45
   * - ``slot_strobe``, ``slot_set[4:0]``, ``slot_tx``, ``clk``, ``rst_n``
     - 9
     - north
     - M5
     - x 87.85 to 88.62
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - north
     - M5
     - x 159.08 to 162.16
   * - ``VDD``, ``VSS``
     - 2
     - top
     - M9
     - ten pin shapes each, over the whole block

Signal routing inside the block stops at M7, and M8 and M9 carry its supply mesh. The abstract view blocks every layer over the whole block, M8 and M9 included, so chip-level signals go round it, or over it on layers above M9 where the chip has them.

Clocks and resets
-----------------

``clk`` and ``axi_clk`` must come from one source, with ``axi_clk`` divided by two and its rising edges aligned with every other ``clk`` rising edge at the block's pins, because the block times paths between them as ordinary synchronous paths and has no synchronizers between them. The chip's tree balances the block's clock pins against its neighbours with the insertion delays below, from the clock pin to the registers and to the SRAM clock pins, on the extracted layout of run respin_01, the block of release 1.4 (``make checks``, skew check). Each figure is taken midway between the early and the late arrival, so the block's own derate cancels out. The SRAM clock pins hang on the register tree, some earlier than the registers to save hold buffers and some later.

.. list-table::
   :header-rows: 1
   :widths: 16 10 37 37

   * - clock
     - corner
     - registers: least, mean, largest (ps)
     - SRAM clock pins: least, mean, largest (ps)
   * - ``clk``
     - SS
     - 190.6, 201.9, 228.7
     - 179.8, 224.6, 244.9
   * - ``clk``
     - TT
     - 142.7, 152.7, 172.7
     - 135.1, 170.1, 186.8
   * - ``clk``
     - FF
     - 116.1, 126.7, 144.1
     - 111.4, 141.8, 156.8
   * - ``axi_clk``
     - SS
     - 205.4, 207.0, 208.1
     - none
   * - ``axi_clk``
     - TT
     - 145.9, 149.5, 150.6
     - none
   * - ``axi_clk``
     - FF
     - 111.4, 117.2, 118.5
     - none

The mean arrivals of the two clocks at their registers differ by 5.1 ps at SS, 3.2 ps at TT and 9.5 ps at FF, so the chip may drive both pins from one balanced point.

``rst_n`` and ``axi_rst_n`` are asynchronous and active low. The block synchronizes each in its own domain with plain flip-flops, so a reset is only seen while its clock runs. The logic behind a reset leaves it on the fourth rising edge of its own clock at which the pin is high. Hold ``rst_n`` and ``axi_rst_n`` low for at least the shortest pulses that :doc:`interface` gives in section Resets, each with its clock running. Either reset can be applied alone, as the interface page describes.

Power
-----

VDD and VSS enter on M9. The specification allows a static drop of 2.5% on each rail, and since the block's own drop adds to the chip grid's, the chip must keep its share of the drop to the block's supply pins within what is left of the chip budget. The sign-off of run respin_01, the block of release 1.4, fed each rail at its ten M9 pin shapes with an ideal supply at 0.7 V and 67.7 mW, with 3 mW for each 256 x 64 macro and 4 mW for each 64 x 256 macro, and found the drops below, the same as in releases 1.1 to 1.3.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - rail
     - worst drop in the block
     - average drop
     - left for the chip grid
   * - VDD
     - 6.55 mV (0.94%)
     - 1.56 mV
     - 1.56%, 10.9 mV
   * - VSS
     - 5.55 mV (0.79%)
     - 1.22 mV
     - 1.71%, 12.0 mV

So the chip grid, from its supplies to the block's M9 pins, may drop at most 1.56% of the supply on VDD and 1.71% on VSS under the block's load. A slot that may also take the derivative ``dpd_taps3`` must keep to its smaller share, given at the end of this page. The late kit ECO and the metal-only change (run respin_01) give the same drops to within 0.01 points.

Test
----

Scan has sixteen chains between ``scan_in[15:0]`` and ``scan_out[15:0]``, shifted at up to 200 MHz (5 ns) with ``scan_en`` at 1 and the tester clock on both clock pins. Capture uses the functional clocks. The reset synchronizers are not on any chain. From release 1.2 the chains also hold the spare flops, each in a chain of its own clock. The chains of run respin_01 hold 7,277 flops, as the scan shift check counted them.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - chains
     - clock
     - flops in each
   * - 0 to 14
     - ``clk``
     - 472 to 486 (7,155 together, 96 of them spares)
   * - 15
     - ``axi_clk``
     - 122 (8 of them spares)

A full load or unload therefore takes 486 shift cycles, 2.43 us at 200 MHz. Chain 15 is timed on ``axi_clk`` in shift mode too, so the tester must drive both clock pins with the same shift clock.

``scan_en`` is timed in the shift mode as an input, with 2 ns of the 5 ns outside the block. In run respin_01 it reaches the last scan enable or clock gate test enable 1,403 ps after the pin at SS and 708 ps at FF, and the first 513 ps and 253 ps after it, so it meets setup by 1,475 ps at SS and hold by 236 ps at FF (``make paths``, shift mode). The ``dpd_shift`` models carry these as the setup and hold arcs of ``scan_en``.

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

The chip times mission mode and scan capture with the ``dpd_func`` models, since capture runs on the functional clocks. It times scan shift with the ``dpd_shift`` models, with the tester clock on both ``clk`` and ``axi_clk``. The shift models have setup and hold arcs on ``scan_en``, which the shift constraints time as an input, and the func models have none, because the functional constraints hold it at 0. Every other port arc is in both modes' models, because a case analysis on ``scan_en`` disables none of the scan flops' checks, so the shift models keep the functional input and output arcs and the func models keep those of ``scan_in`` and ``scan_out``. The models of one corner agree in these arcs up to rounding, and differ in the clock pins' minimum period, pulse width and insertion figures.

The models carry the block's own on-chip variation (5% on cells and wires, 10% on the SRAM macros) in their setup and hold arcs, with the late derate on the data path and the early one on the clock path, as the block was signed off. Their clock-to-output arcs and clock insertion figures are written without it. No setup, hold or clock-to-output arc passes through an SRAM macro (the views step reports the count of such paths for every model), so the macros' 10% and their typical-only views enter none of them. The chip must therefore derate the models' checks no further, and give their clock-to-output arcs the block's 5%. Both are set on the models' library cells, which the timer ranks above a design-wide derate, so the chip's own derate does not reach the block. ``dpd_derate.tcl`` holds these commands, stops with an error when no model is read, and is sourced once the models are read:

.. code-block:: tcl

   set dpd_models [get_lib_cells -quiet dpd_*/dpd]
   set_timing_derate -cell_delay -early 0.95 $dpd_models
   set_timing_derate -cell_delay -late 1.05 $dpd_models
   set_timing_derate -cell_check -early 1.0 $dpd_models
   set_timing_derate -cell_check -late 1.0 $dpd_models

A derate set on an instance ranks above one on its library cell, so a chip that derates its instances one by one must leave the ``dpd`` instances out. We keep the derates in the models rather than write them without, because a setup or hold value is the difference of a data path and a clock path, and no derate of that value at the chip can stand in for derating the two paths apart.

The read-back (``make views-check``, which ``make views`` runs last) fails on a missing or empty view, or on a model whose library name, recorded constraints, clock periods or nominal voltage and temperature do not match its file name, its mode's constraints and its corner's libraries. It also times one ``dpd_func_SS`` instance on a small chip that has its own 5% derate on cells, checks and wires. With ``dpd_derate.tcl`` the clock-to-output arc of ``tx_out_valid`` must come out at exactly 1.05 and 0.95 times its value in the model, and the setup and hold of ``tx_in_valid`` at exactly their values in the model. Without the file the chip's derate must move them, or the test proves nothing.

Derivative dpd_taps3
--------------------

``dpd_taps3`` is the block at three taps per branch, built on the late kit, and can take the place of ``dpd`` in a chain whose amplifier needs the longer memory. Its ports, pin order, clocks, resets, modes and registers are those of ``dpd``, and the ID register reads three taps. Everything above holds for it but the figures in this section. ``make taps3-views`` writes its views into ``build/views/dpd_taps3``, with the same files as the block's, named ``dpd_taps3`` (``dpd_taps3.lef``, ``dpd_taps3_func_SS.lib`` and so on). Each model holds one cell, ``dpd_taps3``, and ``dpd_taps3_derate.tcl`` sets the same derates on ``dpd_taps3_*/dpd_taps3``.

The die is 219.240 x 147.493 um, 10.7 um wider and 7.2 um taller than the block's. The pin groups, as placed in run taps3_route_03, are:

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 36

   * - pins
     - count
     - edge
     - layer
     - span along the edge
   * - ``tx_in_data[31:0]``, ``tx_in_valid``
     - 33
     - west
     - M4
     - y 56.36 to 59.44
   * - ``tx_out_data[31:0]``, ``tx_out_valid``
     - 33
     - east
     - M4
     - y 56.36 to 59.44
   * - ``obs_in_data[31:0]``, ``obs_in_valid``
     - 33
     - south
     - M5
     - x 89.00 to 92.08
   * - ``s_axi_*``, ``irq``, ``axi_clk``, ``axi_rst_n``
     - 117
     - north
     - M5
     - x 36.20 to 47.34
   * - ``slot_strobe``, ``slot_set[4:0]``, ``slot_tx``, ``clk``, ``rst_n``
     - 9
     - north
     - M5
     - x 85.64 to 86.41
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - north
     - M5
     - x 172.72 to 175.79
   * - ``VDD``, ``VSS``
     - 2
     - top
     - M9
     - ten pin shapes each, over the whole block

Insertion delays on the extracted layout of run respin_01, the derivative of release 1.4 (``make taps3-checks``, skew check), taken as for the block:

.. list-table::
   :header-rows: 1
   :widths: 16 10 37 37

   * - clock
     - corner
     - registers: least, mean, largest (ps)
     - SRAM clock pins: least, mean, largest (ps)
   * - ``clk``
     - SS
     - 199.7, 213.0, 236.8
     - 194.1, 234.8, 252.8
   * - ``clk``
     - TT
     - 151.1, 161.0, 181.0
     - 145.2, 178.9, 194.0
   * - ``clk``
     - FF
     - 124.8, 133.2, 151.7
     - 118.8, 149.1, 162.8
   * - ``axi_clk``
     - SS
     - 215.3, 217.7, 218.8
     - none
   * - ``axi_clk``
     - TT
     - 153.5, 155.4, 156.2
     - none
   * - ``axi_clk``
     - FF
     - 118.4, 120.2, 121.0
     - none

The mean arrivals of the two clocks at their registers differ by 4.7 ps at SS, 5.6 ps at TT and 13.0 ps at FF. The resets are as for the block.

Scan keeps sixteen chains. In run respin_01, with the spare flops in, chains 0 to 14 hold 579 to 588 flops each on ``clk`` (8,753 together, 124 of them spares) and chain 15 holds the 114 AXI flops and 8 spares on ``axi_clk``, 8,875 flops in all. A full load or unload takes 588 shift cycles, 2.94 us at 200 MHz. ``scan_en`` reaches the last scan enable or clock gate test enable 1,618 ps after the pin at SS and 797 ps at FF, and the first 619 ps and 315 ps after it, so it meets setup by 1,259 ps at SS and hold by 301 ps at FF (``make taps3-paths``, shift mode).

The derivative draws 73.7 mW at the workload, against the block's 67.7 mW (run respin_01, release 1.4). Its sign-off fed each rail at its ten M9 pin shapes as for the block and found the same worst drops as releases 1.1 to 1.3:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - rail
     - worst drop in the block
     - average drop
     - left for the chip grid
   * - VDD
     - 7.65 mV (1.09%)
     - 1.69 mV
     - 1.41%, 9.9 mV
   * - VSS
     - 7.54 mV (1.08%)
     - 1.37 mV
     - 1.42%, 10.0 mV

The chip grid feeding a ``dpd_taps3`` may therefore drop at most 1.41% of the supply on VDD and 1.42% on VSS. A chip slot that may take either block is planned to the smaller of the two shares on each rail, which is the derivative's: 1.41% on VDD and 1.42% on VSS. The derivative keeps the block's grid pitches, because its drop still leaves the chip grid more than half of the 2.5%.

Interface version 2
-------------------

Both products take interface version 2 as a metal-only change: ``dpd_meco`` on the block after its late kit ECO, and ``dpd_taps3_meco`` on the derivative. For the chip nothing changes but the metal above the base. The ports, pins, pin order, outline, clocks, resets, modes, power pins and scan chains are those of the bases, the base cells and fill are the same cells in the same places, and only the masks of M1 to M5 and V1 to V4 differ for ``dpd_meco``, and those and V5 and M6 for ``dpd_taps3_meco``, where one tapped net runs on M6 in the base (run meco_03, checked by the sign-off's ``frozen`` check against each base). A chip built on a release 1.4 base takes version 2 with those nine or eleven masks.

For software, version 2 adds ``CLIP_COUNT`` at 0x0020, the number of output samples that left clipped, held at 255, and ``CONTROL.CLIP_CLEAR`` (bit 2), which clears it. ``ID`` reads version 0x02 in bits 15:8. Every other register and every access time is as in version 1. :doc:`interface` gives the register, when a sample is counted and what a clear or a reset does to the count. A driver tells the versions apart by the ID's version field.

The views are written by ``make views-meco`` into ``build/views/dpd_meco`` and by ``make taps3-views-meco`` into ``build/views/dpd_taps3_meco``, with the files and cell names of their bases (``dpd`` and ``dpd_taps3``), timed and extracted with the late kit. The change adds no port path, so the timing models' arcs follow the bases' up to the extraction of the rerouted nets.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``dpd_meco`` (meco_03)
     - ``dpd_taps3_meco`` (meco_03)
   * - setup, func SS, TT, FF
     - +21.3, +178.2, +229.3 ps
     - +36.7, +178.5, +226.9 ps
   * - hold, SS, TT, FF
     - +25.0, +16.1, +9.4 ps
     - +29.9, +16.3, +8.9 ps
   * - static IR drop, VDD and VSS
     - 0.94% (6.55 mV) and 0.79% (5.55 mV) at 67.9 mW
     - 1.09% (7.64 mV) and 1.08% (7.53 mV) at 73.7 mW
   * - left for the chip grid, VDD and VSS
     - 1.56% and 1.71%
     - 1.41% and 1.42%
   * - ``clk`` insertion at the registers, SS, TT, FF: least, mean, largest
     - 193.7, 204.4, 231.4 ps; 144.5, 154.5, 174.6 ps; 117.5, 128.1, 145.7 ps
     - 199.7, 213.1, 236.9 ps; 151.2, 161.0, 181.1 ps; 124.9, 133.2, 151.7 ps
   * - ``clk`` insertion at the SRAM clock pins, SS, TT, FF: least, mean, largest
     - 181.9, 227.1, 247.6 ps; 136.6, 171.9, 188.8 ps; 112.6, 143.3, 158.5 ps
     - 194.1, 234.8, 252.9 ps; 145.2, 178.9, 194.0 ps; 118.8, 149.1, 162.8 ps
   * - ``axi_clk`` insertion at the registers, SS, TT, FF: least, mean, largest
     - 206.5, 208.1, 209.1 ps; 146.7, 150.3, 151.4 ps; 112.0, 117.8, 119.1 ps
     - 215.4, 217.9, 218.9 ps; 153.5, 155.5, 156.4 ps; 118.4, 120.3, 121.1 ps

The clock trees are the bases' and unchanged, so these insertion delays are those of ``dpd_eco`` and ``dpd_taps3`` up to the extraction. A slot that may take either product keeps to the smaller share of the drop, as for the bases.

Faster speed grade dpd_fast (release 1.3)
-----------------------------------------

``dpd_fast`` is the block at 1,228.80 MHz, with interface version 2, for chains that need 614.40 Msps. It goes into a chip slot planned for ``dpd`` with no change to the chip's floorplan: the die, every pin's position, layer and shape, the pin order, the power pins and the grid are those of the block's routed layout, and its sign-off holds the ports, pins, pin order and outline to that layout (run respin_01, ``frozen`` check). The modes, resets, scan chains and registers are the block's, and its ID reads version 0x02. What the chip must do differently is below.

``clk`` runs at 813.802 ps and ``axi_clk``, divided by two, at 1,627.604 ps, with rising edges aligned as for the block. Every port budget is the block's in picoseconds (TX in 360 ps, TX out 410 ps, observation in 490 ps, AXI 900 ps, slot control 450 ps outside the block), so the neighbours' own flops and the wires between them must meet the same external delays at the shorter period. Scan shift stays at 200 MHz, and ``scan_en`` reaches the last scan enable or clock gate test enable 1,007 ps after the pin at SS and 498 ps at FF, and the first 386 ps and 207 ps after it (``make fast-paths``, shift mode). The insertion delays, from the clock pin to the registers and to the SRAM clock pins on the extracted layout of run respin_01 (``make fast-checks``, skew check), are:

.. list-table::
   :header-rows: 1
   :widths: 16 10 37 37

   * - clock
     - corner
     - registers: least, mean, largest (ps)
     - SRAM clock pins: least, mean, largest (ps)
   * - ``clk``
     - SS
     - 190.5, 203.1, 227.8
     - 178.5, 217.9, 235.4
   * - ``clk``
     - TT
     - 145.0, 154.4, 172.3
     - 134.2, 165.5, 179.8
   * - ``clk``
     - FF
     - 119.7, 128.7, 143.3
     - 110.6, 138.0, 150.8
   * - ``axi_clk``
     - SS
     - 188.5, 190.6, 191.9
     - none
   * - ``axi_clk``
     - TT
     - 135.5, 138.6, 139.8
     - none
   * - ``axi_clk``
     - FF
     - 104.8, 109.9, 111.3
     - none

The mean arrivals of the two clocks at their registers differ by 12.5 ps at SS, 15.8 ps at TT and 18.8 ps at FF, so one balanced point still serves both pins.

The grade draws more current than the block, so its slot needs its own share of the drop. The sign-off fed each rail at its M9 pin shapes with an ideal supply at 75.8 mW, with 3.34 mW for each 256 x 64 macro and 4.45 mW for each 64 x 256 macro (the block's figures scaled with the access rate), and found the drops below. The chip grid's share is the specification's 2.5% less the grade's own drop on each rail, at the grade's current.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - rail
     - worst drop in the block
     - left for the chip grid, at 75.8 mW
     - a slot that may take ``dpd`` or ``dpd_fast``
   * - VDD
     - 7.27 mV (1.04%)
     - 1.46%
     - 1.46% at 75.8 mW
   * - VSS
     - 6.16 mV (0.88%)
     - 1.62%
     - 1.62% at 75.8 mW

A slot planned for ``dpd`` alone keeps 1.56% and 1.71% at 67.7 mW, which is not enough for the faster grade at its current, so a slot that may take either grade must be planned to the smaller share of the two at the larger current, as in the last column.

``make fast-views`` writes the hand-off views into ``build/views/dpd_fast``, with the files and the cell name of the block's (``dpd.lef``, ``dpd_func_SS.lib`` and so on), timed at 813.802 ps and extracted with the late kit. Both grades' views name the cell ``dpd``, so the folder that the chip's flow reads decides which grade a slot holds.
