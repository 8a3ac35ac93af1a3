Late kit update
===============

After sign-off the kit gets a late release. It bans every fractional-drive logic cell and every SLVT flip-flop, and it raises wire capacitance by 8% on M1 to M3 and by 5% on M4 to M7. The block takes it by an ECO on its signed-off database, with the outline, pins, macros and grid unchanged, no banned cell left, at most 10% of instances changed, and every target of the specification still met.

The kit copy
------------

``make latekit`` writes the update into a copy of the installed kit under ``build/latekit``, and the installed kit is never touched. The copy has:

- the Liberty files of all three threshold flavours at SS, TT and FF, and the three cell LEFs, without the banned cells. A cell counts as banned by the rule that the project's cell counts use: a logic cell whose drive is written with a ``p`` (``NAND2xp5``, ``INVxp33``, ``NOR2x1p5``), and every sequential cell of the SLVT flavour. Filler, tap and decap cells stay. Each RVT or LVT corner loses 66 cells and each SLVT corner 99.
- the extraction rules with the coupling and fringe capacitance of M1 to M3 multiplied by 1.08 and of M4 to M7 by 1.05, and resistance unchanged.
- the flow's wire values (``setRC.tcl``) scaled the same way for estimates before routing.

The generator checks its own output before it ends, and fails if a banned cell is left, another cell is missing, or a layer's ratio is not its factor.

The ECO
-------

``make eco`` runs ``eco/eco.tcl`` on a copy of the signed-off database, as a variant of the flow that reads the kit copy in place of the installed kit. In order, it:

1. swaps each banned cell for its twin, the same function at the smallest whole drive or the LVT flip-flop, and stops if a cell has none;
2. extracts the routed block with the late rules and times it at SS and FF;
3. repairs setup to 5 ps and hold only where it fails, by sizing and buffering alone, with no cell moved and no logic rebuilt;
4. legalizes only new and resized cells, every other cell locked;
5. routes the nets of changed cells again, lays the fill anew, and writes the final database, netlist, DEF and GDS into ``build/eco``.

``make check-eco`` compares the result with the signed-off DEF. It fails if the die, a pin, a macro or the supply wiring differs, if a banned cell is left, or if more than 10% of the instances were added, removed, resized or moved, fill cells aside. ``signoff/dpd_eco.toml`` signs the result off with the same limits, the kit copy as its libraries, LEFs and extraction rules, and a ``[frozen]`` table that holds the ports, pins, outline, logic, clock tree and the M8 and M9 grid. ``make checks-eco`` runs the project's own checks again on the ECO's layout, timed with the late kit.

What the ECO cost
-----------------

The signed-off layout (run route_04) already had no banned cell, because synthesis and repair never used one, and its timing absorbs most of the added capacitance. Sign-off of that layout with the late kit, before any change, gave +19.4 ps of setup at SS against +22.0 ps with the installed kit, and +9.9 ps of hold at FF against +9.8 ps, so every target still held. The ECO gives back the setup slack that the update took, so that the chip keeps the block's signed-off margin: its own sign-off goal is at least 20 ps of setup at SS. That took 19 resized cells, 8 of them larger and 11 of a faster threshold flavour, and no new cell (run eco_01, whole sign-off with ``signoff/dpd_eco.toml``: SIGNOFF PASS).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - signed off (route_04)
     - after the ECO (eco_01)
     - change
   * - instances changed
     - 
     - 19 of 51,030
     - 0.04%
   * - cell area
     - 6,726.8 um²
     - 6,727.1 um²
     - +0.3 um² (+0.005%)
   * - SLVT share of instances
     - 6.04% (2,829 of 46,820)
     - 6.06% (2,836 of 46,820)
     - +7 cells
   * - setup slack at SS
     - +22.0 ps
     - +22.6 ps
     - +0.6 ps
   * - hold slack at FF
     - +9.8 ps
     - +9.9 ps
     - +0.1 ps
   * - power at the workload (TT)
     - 67.43 mW
     - 67.59 mW
     - +0.16 mW

Run rebuild_02 rebuilt the signed-off block and this ECO from a clean checkout and gave the same 19 resized cells and every figure above again, with both sign-offs judged at the release bars.

On the base of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 rebuilds the block with spare cells (run spares_01), so the ECO was taken again on the new base, with the same script and goal. The new base had no banned cell either, and its timing with the late kit needed less: the ECO resized one cell, added none and routed 3 nets again. Its bounds check passed (1 of 51,750 instances changed, 0.00%), and the whole sign-off with ``signoff/dpd_eco.toml`` gave SIGNOFF PASS with its goal met.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - signed off (spares_01)
     - after the ECO (spares_01)
     - change
   * - instances changed
     - 
     - 1 of 51,750
     - 0.00%
   * - SLVT share of instances
     - 5.8% (2,764 of 47,540)
     - 5.8% (2,764 of 47,540)
     - none
   * - setup slack at SS
     - +24.9 ps
     - +22.1 ps
     - -2.8 ps, with the late kit's wires
   * - hold slack at FF
     - +9.6 ps
     - +9.8 ps
     - +0.2 ps
   * - power at the workload (TT)
     - 67.58 mW
     - 67.74 mW
     - +0.16 mW

A trial run (eco_probe) asked the same script for 25 ps of setup margin, to see the ECO path work on this block. It sized 120 cells and added 29 buffers, 0.29% of the instances, moved none, routed 521 nets again without a router violation, and passed its bounds. Its result is not handed over.

On the base of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 rebuilds the block from synthesis (run respin_01), so the ECO was taken a third time, with the same script and goal. The base again had no banned cell. The ECO resized one cell, an LVT swap, added none and routed 5 nets again. Its bounds check passed (1 of 52,302 instances changed, 0.00%), and the whole sign-off with ``signoff/dpd_eco.toml`` gave SIGNOFF PASS with its goal met.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - signed off (respin_01)
     - after the ECO (respin_01)
     - change
   * - instances changed
     - 
     - 1 of 52,302
     - 0.00%
   * - SLVT share of instances
     - 5.9% (2,822 of 48,092)
     - 5.9% (2,822 of 48,092)
     - none
   * - setup slack at SS
     - +20.2 ps
     - +21.3 ps
     - +1.1 ps
   * - hold slack at FF
     - +8.9 ps
     - +9.3 ps
     - +0.4 ps
   * - power at the workload (TT)
     - 67.72 mW
     - 67.88 mW
     - +0.16 mW

What the update would have cost without the bar
-----------------------------------------------

The ECO is cheap because synthesis and repair never used a cell that the update bans. To give the whole cost, the frozen RTL was synthesized once more with the kit's full cell list, every setting as for the block except that fractional-drive logic cells and SLVT flip-flops were allowed (``make latekit-cost``, one run at commit 4e157d4). The figures are synthesis estimates before placement, scan and repair, with the ten macros left out of the area.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - synthesis estimate
     - with the bar (the block)
     - full cell list
   * - kit cell instances
     - 41,826
     - 43,946
   * - cell area
     - 5,768.7 um²
     - 5,279.1 um² (−8.5%)
   * - SLVT share of instances
     - 9.8%
     - 9.4%
   * - instances that the update bans
     - 0
     - 30,143 (68.6%): 30,073 fractional-drive logic cells, 70 SLVT flip-flops

Without the bar the block would have been about 8% smaller in cells, but the update would then have banned 69% of its instances, far past the 10% that an ECO may change, so the late kit would have meant a new synthesis and layout instead of an ECO.

The derivative
--------------

The derivative ``dpd_taps3`` came after the update and is built on the kit copy from synthesis on, so it has no ECO. Its synthesis reads the copy's libraries, LEFs and wire values, which hold no banned cell, and the layout steps and extraction read the same copy. Its first synthesis had no banned cell among its 53,039 cells, with 13.2% SLVT, and the routed layout of run taps3_route_03 has none among its 60,068 instances, with 7.9% SLVT (``make taps3-checks``, which holds it to zero banned cells). The update cost the derivative no margin that an ECO would have had to give back: its repairs saw the late wires from the start, and it closed at +34.0 ps of setup at SS.
