Transmit predistortion block
============================

The block ``dpd`` predistorts one transmit chain of the radio, and sixteen copies sit on the chip. Samples from crest-factor reduction enter on the west edge at one complex sample every two cycles (552.96 Msps), pass through a basis generator, a tap array and a combiner, and leave on the east edge for the upconverter. In uplink slots the same tap array fits a postinverse from snapshots of the block's own output and of the observation receiver, by delayed LMS, and the result goes into a coefficient store of 32 sets. One set is loaded at each slot strobe. The block is closed flat on ASAP7 at 1,105.92 MHz.

Ports, registers and the ordering of requests are in :doc:`interface`. This page gives the arithmetic, the pipeline, the clocks and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - instance
     - module
     - job
   * - ``u_basis``
     - ``dpd_basis``
     - forms the five basis branches of the TX sample, or in adaptation of the replayed observation sample, with multipliers shared over the sample slot
   * - ``u_array``
     - ``dpd_tap_array``
     - five rows of ``TAPS`` tap cells (``dpd_tap``), each with two 12 x 14 multipliers, a complex coefficient held as two 20-bit accumulators, and its slice of the branch delay line
   * - ``u_combiner``
     - ``dpd_combiner``
     - adder tree over taps and branches, LO-leakage offset and saturation, and in adaptation the error, step shift and error broadcast
   * - ``u_capture``
     - ``dpd_capture``
     - TX and observation snapshots in eight 256 x 64 macros, replay reads and AXI reads
   * - ``u_sequencer``
     - ``dpd_sequencer``
     - slot direction, set switch, mode of the array, replay addresses, passes and write-back
   * - ``u_store``
     - ``dpd_coefficient_store``
     - two 64 x 256 macros with 32 sets, the set load, the write-back and the AXI window
   * - ``u_regs``
     - ``dpd_registers``
     - configuration and status of the core, on ``clk``
   * - ``u_axi``
     - ``dpd_axi_slave``
     - AXI4-Lite protocol, read data, event shadow, ``irq``, and the request to the core, on ``axi_clk``

Technology cells sit behind wrappers: ``dpd_sram_256x64``, ``dpd_sram_64x256``, ``dpd_clock_gate`` and ``dpd_reset_sync``. The array is built with ``TAPS`` = 2, 10 tap cells. The specification accepts 2 or 3 taps per branch, and we took the size whose placed instance count comes nearest the planned 50,000: 50,700 at 2 taps against 62,341 at 3 (see the run table, size by tap count).

Arithmetic
----------

All values are two's-complement integers. ``a >>> s`` is an arithmetic right shift, and ``rnd(a, s)`` is ``(a + 2^(s-1)) >>> s`` for s > 0 and a for s = 0, which rounds halves up. ``satN(a)`` clamps a to [-2^(N-1), 2^(N-1) - 1]. A complex value has a real part I and an imaginary part Q.

Basis
~~~~~

For an input sample x = (I, Q) of 16 bits each:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - value
     - definition and range
   * - p
     - I·I + Q·Q, 0 to 2^31
   * - m2
     - p >>> 16, 0 to 32,768 (\|x\|² in units of 2^-16 of full scale)
   * - m4
     - (m2·m2) >>> 15, 0 to 32,768
   * - v0
     - (I, Q), branch x
   * - v1
     - (I·m2, Q·m2), branch x\|x\|²
   * - v2
     - (I·m4, Q·m4), branch x\|x\|⁴
   * - v3
     - (I, -Q), branch conj(x)
   * - v4
     - (I·m2, -(Q·m2)), branch conj(x\|x\|²)

Each branch b has its own shift s_b from ``BASIS_SHIFT``, and the basis value is φb = (sat12(rnd(vb.I, s_b)), sat12(rnd(vb.Q, s_b))). The reset shifts (4, 19, 19, 4, 19) bring every branch to 2^11 only at a corner of the range, such as (-32,768, -32,768), where m2 = m4 = 32,768. A sample at full scale on one axis, for example (32,767, 0), has m2 = 16,383 and m4 = 8,191, and its five branches come to 2,048, 1,024, 512, 2,048 and 1,024 before sat12 holds the two 2,048 at 2,047. At that amplitude x\|x\|² and conj(x\|x\|²) are therefore half of x, and x\|x\|⁴ a quarter. Every branch needs only multiplies and adds, so no square root appears, as in the odd-order parallel Hammerstein model of *Digital Predistortion Filter on a TTA Multiprocessor* (section 2, Digital Predistortion).

Filter and output
~~~~~~~~~~~~~~~~~

A coefficient is held as two 20-bit accumulators (aI, aQ). The filter uses c = (sat14(rnd(aI, 6)), sat14(rnd(aQ, 6))), so a coefficient of 4,096 is a gain of 1 (Q1.12). Rounding comes before saturation, so a saturated positive accumulator stays positive.

For sample n, with φb(n - t) the basis value of branch b of the sample t positions back in the delay line:

- P(b, t) = c(b, t)·φb(n - t), a complex product: P.I = c.I·φ.I - c.Q·φ.Q and P.Q = c.I·φ.Q + c.Q·φ.I
- S(n) = Σ over b and t of P(b, t), kept exact (31 bits at 3 taps)
- y(n) = sat16(rnd(S(n), 8) + lo), for I and Q apart, where lo is the set's LO-leakage offset

With branch x at its reset shift, c(0, 0) = 4,096 and every other coefficient zero, y is x rounded to a multiple of 16, plus lo. Delay-line entries from before the first sample after a clear count as zero. The delay lines are cleared at reset, at the start of each adaptation pass, and when the array returns to transmit after a run.

Adaptation
~~~~~~~~~~

The run fits the postinverse by delayed LMS, as in *Low-Power Configurable Processor Array for DLMS Adaptive Filtering* (section Pipelined DLMS Architecture), in fixed point. The basis is formed from the captured observation y, the reference is the captured output z, and the delay is 4 samples. For sample m of a pass, branch b and tap t:

- ẑ(m) = rnd(S(m), 8), with S as above on the basis of y and with no offset and no saturation
- e(m) = z(m) - ẑ(m), for I and Q apart
- ε(m) = sat14(rnd(e(m), k)), with k = ``ADAPT_CONFIG.STEP``
- u(m, b, t) = ε(m)·conj(φb(y(m - t))): u.I = ε.I·φ.I + ε.Q·φ.Q and u.Q = ε.Q·φ.I - ε.I·φ.Q
- the accumulators of (b, t) take a ← sat20(a + rnd(u, 8)) for I and Q apart, for the filter of sample m + 4 onwards

So the coefficients used for sample n + 4 include the update from sample n, and those for n + 3 do not. This makes μ = 2^-k in normalised units (basis and coefficient taken as fractions of full scale, coefficient gain 1 at 4,096). A pass ends when the updates of its last four samples have landed, so the next pass starts from the coefficients with every update of the previous pass in. The LO-leakage offset belongs to the set, is written by software, and adaptation never changes it.

The reference model in ``tb/dpd_model.sv`` computes these equations bit for bit.

Pipeline
--------

The forward path is 20 cycles from the ``tx_in`` pins to the ``tx_out`` pins, within the specification's 24. The TX pins go straight into a port register, and the sample is accepted or dropped one cycle later, once the slot strobe of the same cycle has been registered too, so a strobe and a sample can arrive together. The four cycles in reserve are kept for the placement of the port registers.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - forward stage
     - cycles
   * - port register at the west pins
     - 1
   * - accept or drop, and the swap tag
     - 1
   * - basis generator: products, shift, round and saturate
     - 9
   * - tap multiply and complex half
     - 4
   * - adder tree over taps and branches, with the LO offset and the rounding in its last stage
     - 3
   * - saturation
     - 1
   * - output register at the east pins
     - 1
   * - total
     - 20

A 12 x 14 multiplier takes two stages at the slow corner, with its partial products registered in between. In transmit, each tap cell makes one complex product per sample, as four real products on two multipliers over the two cycles of the sample.

In adaptation a sample takes four cycles, phases 0 to 3. The two multipliers of a cell make the filter product in phases 0 and 1, and the update product in phases 2 and 3, so adaptation needs no multiplier of its own. The error of sample n must enter the multipliers exactly 10 cycles after its filter operands, in phases 2 and 3 of sample n + 2, because 11 would meet the filter products of sample n + 3. The delay line of each branch is therefore ``TAPS`` + 1 samples long, and the update reads the basis value two positions behind its tap. The loop closes in exactly 16 cycles:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - loop step, for sample n
     - register loaded at the end of cycle
   * - filter operands, real half then imaginary half
     - 0, 1
   * - partial products
     - 1, 2
   * - complex halves (two products added or subtracted)
     - 2, 3
   * - adder tree over the tap cells
     - 4, 5, 6
   * - error subtract and step shift
     - 7
   * - error round and saturate to 14 bits, at the array centre
     - 8
   * - error copies, one per branch row
     - 9
   * - update operands at each tap (error and conjugate basis value), real half then imaginary half
     - 10, 11
   * - partial products, then complex halves
     - 11 to 13
   * - accumulators, real then imaginary
     - 13, 14
   * - rounded and saturated 14-bit coefficient, real then imaginary
     - 14, 15
   * - filter operands of sample n + 4, which read the new coefficient
     - 16

The update of a tap reads the basis value two places behind it, which is in place only once two later samples have shifted the line. The last two samples of a pass have no followers, so the array shifts the line twice more on its own, on the four-cycle grid, and stays busy until those updates have landed.

Every stage of the forward and replay pipelines carries a valid bit. An abandoned run clears every replay and loop valid bit in one cycle.

Set switch
~~~~~~~~~~

A downlink strobe starts a set load from the store into shadow registers in the array and the combiner. The load waits at most 3 cycles for the store port and takes 2 more, and the shadow is full at most 7 cycles after the strobe. Each sample carries a tag that marks the first sample accepted on or after the strobe. The array swaps to the shadow set at the end of cycle c + 10 for a tagged sample presented in cycle c, as its basis values reach the tap operands, and the combiner swaps its offset at the end of cycle c + 17, as the sample reaches the offset adder. A sample presented in the strobe's own cycle therefore still finds the new set complete.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 36 30

   * - clock
     - period
     - source
     - uncertainty (setup, hold)
   * - ``clk``
     - 904.224 ps
     - chip clock generator, 1,105.92 MHz (nine times 122.88 MHz)
     - 27 ps, 8 ps
   * - ``axi_clk``
     - 1,808.449 ps
     - ``clk`` divided by two outside the block, rising edges aligned
     - 54 ps, 8 ps

Both clocks arrive as ports, so every AXI port has its own clock at the boundary. Paths between the two clocks are ordinary single-cycle paths of 904 ps, and there are no synchronizers between them. Every transfer between the domains, in either direction, is a level held until the other side acknowledges it, so neither side needs to know which ``clk`` edge is an AXI edge.

Each reset pin enters a two-flop synchronizer (``dpd_reset_sync``) in its own domain, and the synchronized reset is fanned out through a pipelined register tree, so no flop sees an asynchronous reset. Datapath registers carry no reset. Every clock gate's enable is ORed with its domain's synchronized reset and comes from flops on the ungated root, so every gated flop gets clock edges during the whole reset.

Scan shift runs at 200 MHz, with the tester clock on both clock ports and ``scan_en`` at 1. The shift constraints time ``scan_en`` itself as an input with the scan ports' budget below, to the scan enables of every flop and the clock gates' test enables.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - instances
     - macro
     - use
   * - ``u_capture`` TX memories 0 to 3
     - ``fakeram_256x64``
     - TX snapshot, two samples a word, 512 samples a macro
   * - ``u_capture`` observation memories 0 to 3
     - ``fakeram_256x64``
     - observation snapshot, the same
   * - ``u_store`` memories 0 and 1
     - ``fakeram7_64x256``
     - 32 sets, set word w of set s in macro w mod 2 at address 2s + w / 2

Sample s of a snapshot is in macro s / 512 at address (s / 2) mod 256, in bits [31:0] for even s and [63:32] for odd s. Capture writes one word of each stream every four cycles and replay reads one every eight, so the single port of each macro leaves room for AXI reads. The macros have no write mask, so an AXI write to the store is a read-modify-write. The macros have one Liberty view each, typical only, with 218 ps clock to output and 50 ps setup and hold, so every macro output is registered before use. Figures that rest on these views are estimates.

Port budgets
------------

The specification gives each interface an external delay against the clock's mean arrival at the registers. What is left of the period is the budget inside the block, for the pin-to-register wire and the port buffer at the slow corner, before the 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - interface
     - period (ps)
     - outside (ps)
     - setup uncertainty (ps)
     - left inside the block (ps)
   * - ``tx_in`` (west)
     - 904
     - 360
     - 27
     - 517
   * - ``tx_out`` (east)
     - 904
     - 410
     - 27
     - 467
   * - ``obs_in`` (south)
     - 904
     - 490
     - 27
     - 387
   * - ``slot_*`` (north)
     - 904
     - 450
     - 27
     - 427
   * - ``s_axi_*``, ``irq`` (north)
     - 1,808
     - 900
     - 54
     - 854
   * - scan, in shift
     - 5,000
     - 2,000
     - 27
     - 2,973

Every port has its own register next to its pin, on an ungated leaf of its clock, so each of these paths is one buffer and a short wire. The observation input has the least room, because the receiver's data crosses the die outside the block, which is why its register sits at the south edge.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as it is tall, sized at the floorplan so that the standard cells and the ten macros fill 52% of the core. The macros take 8,730 um² (eight 256 x 64 macros of 16.72 x 42.0 um, 702 um² each, and two 64 x 256 macros of 33.25 x 46.8 um, 1,556 um² each). With A the synthesized cell area, the core area is (A + 8,730 um²) / 0.52, its height is the square root of that over 1.5, and its width 1.5 times the height. For an example, A = 7,000 um² gives 30,250 um², a core of 213 x 142 um.

The outline was sized this way once, at RTL freeze, and is now fixed. At two taps per branch the floorplan of run route_04 found 14,499 um² of cells and macros, so 52% asks for 27,882 um², a core of 204.5 x 136.3 um. With a 2 um margin on each side that gave the die, 208.502 x 140.341 um (29,261 um²). The core then snapped inward to whole rows and sites, 504 rows of 0.27 um and 3,786 sites of 0.054 um, and is 204.444 x 136.080 um (27,821 um², 52.1%) with its lower left corner at (2.052, 2.160) um. The flow settings give these die and core boxes as numbers, and the floorplan takes the pins from a file of the positions that release 1.2 gave them (``flow/dpd_pins.tcl``, ``flow/dpd_taps3_pins.tcl`` for the derivative), so a later netlist moves neither the outline, the pins nor the macros, and the chip can plan with them. The layout check still judges the synthesized netlist against 52% of that core, within one point.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - region
     - contents
   * - west, middle
     - ``tx_in_*`` pins, the input register and ``u_basis``
   * - centre band
     - ``u_array``, one row per branch, taps running west to east
   * - east, middle
     - ``u_combiner``, the error path, the output register and the ``tx_out_*`` pins
   * - south edge
     - the capture macros in a row, in mirrored pairs whose pin edges face a shared channel. The observation pairs lie south-west under ``u_basis``, near the ``obs_in_*`` pins west of the centre, and the TX pairs south-east under ``u_combiner``. ``u_capture`` and ``u_sequencer`` sit between the two groups
   * - north edge
     - the AXI, ``irq``, slot, clock, reset and scan pins. The store macros at the north centre, mirrored so that their pin edges face a channel above the array that holds ``u_store``. ``u_axi`` and ``u_regs`` in the north-west and north-east corners

The fakeram pins all lie on the west edge of the macro on M4. Each macro keeps an orientation (R0 or MY) in which its M4 supply pins cross the M5 straps, so pin edges face sideways. A capture pair is two macros, one mirrored, 2 x 16.72 um plus a channel of at least 6 um, and the four pairs take about 158 um of the width. The store pair is 2 x 33.25 um plus a channel of at least 20 um, which holds ``u_store`` and the hold buffers on the macro inputs (about five buffers an input at the fast corner). The centre band between the capture row (42 um) and the store macros (46.8 um) takes the array and must stay at or below 55% utilization at the floorplan, so ``u_basis`` and ``u_combiner`` can spread into the corners. The store channel carries the wires of both store macros' pin edges, over 1,000 pins, so its cells are held to 55% density. The regions and that limit act in global placement only. Cells that belong to no unit's region (port buffers, the reset trees, the inverters between units) are then moved to the mean of their nets' centres, so that the legalizer puts them beside their pins and loads and not in the macro channels.

Clock and power structure
-------------------------

``clk`` has one tree from its pin at the north centre. Clock gates sit at the root of the array's subtree and at the roots of ``u_basis``, ``u_combiner``, ``u_capture``, ``u_sequencer`` and ``u_store``. The array's gate is on only during transmit, adaptation and a set swap, and the store's only during a load, a write-back or an AXI access, so an idle block clocks little more than its configuration. Port registers sit on ungated leaves near the mean arrival. The macros' clock pins hang on the register tree and may be taken from an earlier point of it by up to their 50 ps hold, to save hold buffers. Skew is at most 80 ps within each clock at every corner, macro clock pins included. ``axi_clk`` has its own small tree, and after the tree is built a script pads the shorter root so that the two clocks meet at the registers that exchange data.

No SLVT flip-flop is used, because of its leakage at SS 100 C. SLVT logic cells go only where timing needs them, aiming at 15% of instances against the limit of 32%.

Supplies are VDD and VSS. Standard-cell rails run on M1 and M2, with straps on M5 and M6 that also cover the macros, straps on M7, and a mesh on M8 and M9 that carries the block's supply pins on M9. Signal routing stops at M7. The grid is sized for a static drop of at most 2.5% on each rail, with 3 mW for each 256 x 64 macro and 4 mW for each 64 x 256 macro. At chip level the block's drop adds to the chip grid's, so the 2.5% is the limit for the chip grid and the block together, and the chip grid gets what the block leaves.

Test
----

Sixteen scan chains are stitched by location after the first global placement, and flops are swapped for scan flops after the floorplan. AXI-domain flops fill chains of their own, so no chain crosses a clock. The clock gates' test enable is ``scan_en``. The reset synchronizers stay out of the chains. ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` stand in the RTL with the outputs tied low.

Late kit update
---------------

After sign-off a kit update bans every fractional-drive logic cell and every SLVT flip-flop, and raises wire capacitance by 8% on M1 to M3 and by 5% on M4 to M7. A script applies both to a copy of the installed kit at build time, and an ECO applies them to the signed-off database with the outline, pins, macros and grid unchanged and at most 10% of instances changed. Synthesis and repair keep the banned cells to a small, counted share, and the base design keeps setup margin on wire-dominated paths for the added capacitance. :doc:`late_kit` describes the script, the ECO and what it cost.

Derivative at three taps
------------------------

``dpd_taps3`` is the same RTL at ``TAPS`` = 3: 15 tap cells and 30 real multipliers, for transmit chains whose amplifiers need the longer memory. It is a second product beside ``dpd``, and the RTL's default stays at two taps. The top is a one-module wrapper, ``rtl/dpd_taps3.sv``, with the ports of ``dpd``, which instantiates ``dpd`` as ``u_dpd`` with ``TAPS`` = 3. Its design file ``design_taps3.json`` names the wrapper as top and gives the testbench the define ``DPD_TAPS3``, under which the bench instantiates the wrapper and requires the ID register to read three taps. Sign-off, the gate simulations and the equivalence checks therefore all see three taps under the derivative's own name.

Ports, registers, clocks, modes and the cycle plan are the block's. The plan was drawn for 15 cells, so the adder tree over 15 products keeps its three stages and the error loop its 16 cycles, and the testbench measures the same forward latency at three taps as at two, 20 cycles. The loop's broadcast now reaches 15 cells and the adder tree gathers 50% more products, so the array is half as wide again and its wires are longer.

The derivative comes after the late kit update and is built on it from synthesis on, with no ECO. Synthesis, placement estimates, the clock tree, routing and extraction all read the kit copy of ``make latekit``, so no banned cell is used at any stage.

Size and outline
~~~~~~~~~~~~~~~~

The first synthesis of the derivative on the late kit gave 53,039 cells, 8,742 registers and 15,870 um² of cells and macros, with 15.2% LVT and 13.2% SLVT cells and no banned cell (run table, size by tap count). The outline follows the block's rule, sized once from that netlist. Its floorplan found 16,060 um² of cells and macros, counting the scan flops at the size of their plain twins, so 52% asks for 30,886 um², a core of 215.24 x 143.49 um, and with the 2 um margins a die of 219.240 x 147.493 um (32,336 um²). The core then snapped inward to 530 rows and 3,984 sites, 215.136 x 143.100 um (30,786 um², 52.2%) with its lower left corner at (2.052, 2.160) um. ``flow/config_taps3.mk`` fixes both boxes as numbers, and the layout check holds the floorplan to 52% within one point.

Floorplan
~~~~~~~~~

The floorplan scripts are the block's and find macros, units and pins by query, with the wrapper's instance name before each unit (``u_dpd.u_array``). Every choice of the block holds, scaled to the wider outline: the capture pairs on the south edge with 7 um channels, the store macros at the north centre around the ``u_store`` channel, the array in the centre band at 55%, ``u_basis`` west, ``u_combiner`` east, and every pin group on the block's edge in the block's order. The array's band now takes 172 of the core's 215 um, so ``u_basis`` and ``u_combiner`` sit mostly in the north corners beside the store macros, and the store channel carries 600 accumulator and coefficient bits instead of 400. The store channel is therefore 50 um wide instead of 35, and the global route keeps 10% of M6 in reserve instead of 15%, because M6 is the only horizontal layer over the macro rows (run taps3_route_02). The grid, the clock structure and scan are the block's: clock gates at the unit roots, the macro clock pins on the register tree, and 16 chains at 200 MHz with the AXI flops in a chain of their own.

Spare cells
-----------

From release 1.2 every base holds spare cells, so that a later change can be made in the metal layers alone. A script places them after global placement, before legalization, in groups on a regular grid over the standard-cell area. No group lies under a macro's halo or in a pin channel (the capture pair channels and the store channel), and the pitch is chosen so that the groups take 2% of the standard-cell area. Every spare is named ``spare_NNN_KIND_M``, with NNN its group, so queries and checks find them by name. The legalizer then finds each spare a site near its grid point.

A group holds the kinds of cells that a counter or register-map change maps to, with more NOR2 and XOR cells than a plain mix, because the first change, interface version 2, needs them:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - cell
     - per group
     - ``dpd``, 52 groups
     - ``dpd_taps3``, 66 groups
   * - ``SDFHx1`` scan flop, RVT
     - 2
     - 104 (96 on ``clk``, 8 on ``axi_clk``)
     - 132 (124 on ``clk``, 8 on ``axi_clk``)
   * - ``NAND2x1``
     - 3
     - 156
     - 198
   * - ``NOR2x1``
     - 4
     - 208
     - 264
   * - ``XOR2x2``, ``XNOR2x2``
     - 2 each
     - 104 each
     - 132 each
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 52 each
     - 66 each
   * - ``INVx2``
     - 3
     - 156
     - 198
   * - ``BUFx2``
     - 1
     - 52
     - 66
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - 52 each
     - 66 each

A group takes 2.61 um² of cells. Every type is allowed in both the installed kit and its late update: no fractional drive and no SLVT flip-flop. Gate inputs and flop data inputs are tied to the group's ``TIELO``, outputs are left open, and gates and ties are kept from repair. The spare flops are clocked from the clock roots before the tree is built, so the tree builder balances them with the rest and a change adds no clock sink. The four groups nearest the ``u_axi`` corner take their flops on ``axi_clk``, the rest on ``clk``. Each spare flop joins the chain of the nearest chained flop of its own clock, just ahead of it, so the chains count them. With the spares in, the 15 core chains hold 470 to 484 flops in ``dpd`` and 577 to 589 in ``dpd_taps3``, and the AXI chain holds 122.

The utilization of the outline is judged on the synthesized netlist as before, so the spares raise only the placed density. Their flops add clock-pin power in every state, which counts in the idle share.

Interface version 2
-------------------

Version 2 of the interface adds the clip counter: the register ``CLIP_COUNT`` at 0x0020, which counts the output samples that left clipped, and the bit ``CONTROL.CLIP_CLEAR``, which clears it. ``ID`` reads version 0x02. The count, its timing and its clear are given in :doc:`interface`, section Version 2. Ports, the other registers, the arithmetic, the rate of one sample every two cycles, the latency of 20 cycles and adaptation do not change.

The combiner flags a transmit sample whose I or Q lies outside 16 bits before the saturation. The flag is one register on the ungated clock, high only in the cycle before the sample is loaded into the output register, and a replayed sample or a core reset, however short, keeps it low. ``u_regs`` counts the flags in an 8-bit counter that holds at 255, with the saturation kept in a flag of its own that is set as the count steps from 254 to 255. A clear is registered once, so it clears the count at the edge after the write executes, and it wins over a flag at that edge. An access executes in the cycle after the edge that captures its request, so ``u_regs`` decodes the three kinds of access that version 2 adds (any access to ``ID``, a read of ``CLIP_COUNT`` and a ``CONTROL`` write with ``CLIP_CLEAR`` set) from the request at every edge, each into a register of its own, which in the executing cycle holds the decode of the access. The new terms of the response are one XOR each on the version 1 value: version 1 leaves 0 in the count bits and in bit 9 of ``ID``, and 1 in bit 8 of ``ID`` and in the error of an access to 0x0020. That is fourteen flops, the clip flag, the count, its saturation flag, the three access registers and the clear, with their gates, added to ``dpd_combiner`` and ``dpd_registers`` and wired through ``dpd``. The version 1 logic is kept as it is, and the change reads only its registers and the input of each response flop, so that it can be made from spare cells.

We take version 2 as a metal-only change on the spare cells of the bases, the block after its late kit update and the derivative. The base cells, fill, pins, outline and clock tree stay as signed off, the new logic is drawn from spare cells and wired on the lower metals, and the grid's top layers are held. Its sign-off configurations are ``signoff/dpd_meco.toml`` and ``signoff/dpd_taps3_meco.toml``, with the design files ``design_meco.json`` and ``design_taps3_meco.json``.

The released RTL in ``rtl/`` and the testbench in ``tb/`` stay at version 1. Version 2 is kept as patches in ``eco/v2/``, one for each file it changes, and ``make v2`` applies them to a copy in ``build/v2/``: every ``rtl/*.sv``, the model and the testbench, and the new file of version 2 tests ``tb/dpd_tb_v2.svh``. A hunk whose context no longer matches stops the build. The testbench of version 2 runs every version 1 test with ID version 0x02 expected, checks every read of ``CLIP_COUNT`` against the model's count of clipped outputs, and ends every run with such a read. It adds its own tests to five of the twelve runs with ``+v2test=NAME``, because the sign-off takes at most twelve runs of a bench:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - version 2 test
   * - ``+test=registers +seed=2 +shift_write +v2test=clip_count``
     - I alone, Q alone and both clipped, outputs exactly on full scale, the hold at 255, clears in mid-traffic and at the edge of a clipped sample, writes that must not clear
   * - ``+test=resets +seed=4 +v2test=clip_resets``
     - a core reset and an AXI reset in mid-traffic, each with an access in the first cycle after it
   * - ``+test=idle_reset +seed=5 +v2test=clip_short_reset``
     - a core reset of one cycle at four phases of a clipped stream, after which the count must read 0
   * - ``+test=saturation +seed=8 +v2test=clip_adapt``
     - runs whose replayed errors lie far outside 16 bits, a refused ``CLIP_CLEAR`` during a run, a run abandoned with clipped samples behind its strobe
   * - ``+test=random +seed=11 +v2test=clip_random``
     - random traffic with reads and clears at random times, resets of either domain and runs

Faster speed grade
------------------

``dpd_fast`` is the block for transmit chains that need a wider linearization bandwidth: 614.40 Msps, five times 122.88 MHz, at two cycles per sample. It is the production function, interface version 2, at two taps per branch, and a third product beside ``dpd`` and ``dpd_taps3``. The outline, every pin group's edge, order and position, and the power grid are the block's, so a chip slot planned for ``dpd`` takes it without a change to the chip's floorplan. The slot's supply share is its own, as :doc:`integration` gives it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - ``dpd`` and its levels
     - ``dpd_fast``
   * - ``clk``
     - 904.224 ps, 1,105.92 MHz
     - 813.802 ps, 1,228.80 MHz (ten times 122.88 MHz)
   * - ``axi_clk``, divided by two, synchronous
     - 1,808.449 ps
     - 1,627.604 ps
   * - scan shift, both clock ports
     - 5 ns, 200 MHz
     - 5 ns, 200 MHz
   * - uncertainty, setup and hold
     - 27 ps core, 54 ps AXI; 8 ps
     - the same
   * - reset pins to their synchronizers
     - 904 ps
     - 813 ps
   * - SRAM power in the static drop
     - 3 mW per 256 x 64, 4 mW per 64 x 256
     - 3.34 mW and 4.45 mW, scaled with the access rate

The port budgets stay in picoseconds, because they are set by the neighbours' own flops and by the wire that crosses the die outside the block, and neither gets faster with the clock. The whole shorter period is taken from inside the block:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - interface
     - period (ps)
     - outside (ps)
     - setup uncertainty (ps)
     - left inside the block (ps)
   * - ``tx_in`` (west)
     - 813.8
     - 360
     - 27
     - 426.8
   * - ``tx_out`` (east)
     - 813.8
     - 410
     - 27
     - 376.8
   * - ``obs_in`` (south)
     - 813.8
     - 490
     - 27
     - 296.8
   * - ``slot_*`` (north)
     - 813.8
     - 450
     - 27
     - 336.8
   * - ``s_axi_*``, ``irq`` (north)
     - 1,627.6
     - 900
     - 54
     - 673.6

Most ports meet a register at their pin. ``slot_strobe``, ``slot_tx`` and ``obs_in_valid`` pass some logic first (the sequencer's abandon decision and the capture unit's sample enable), so they are among the first paths to read at each layout.

In cycles nothing changes. The forward path takes one sample every two cycles with a latency of exactly 20 cycles, on which the observation alignment is built, adaptation takes four cycles per captured sample, and the error loop 16 cycles. Registers, modes, scan chains and the reset and clock-gate structure are the block's.

The grade is built from the patched RTL of version 2 (``make v2``) at ``TAPS`` = 2, with module ``dpd`` as top, so that the testbench, which instantiates ``dpd``, runs on it and the hand-off views keep the cell name ``dpd``. Its design file is ``design_fast.json`` and its sign-off configuration ``signoff/dpd_fast.toml``. It is built on the late kit update from synthesis on, with spare cells, and every target of the block runs for it as ``make fast-TARGET`` into ``build/dpd_fast/``. The constraints keep one body per mode: ``constraints/dpd_fast_func.sdc`` and ``constraints/dpd_fast_shift.sdc`` only set the core period and read the block's files, and the AXI period, the scan port budgets and the reset bound follow from it.

Synthesis reads the block's constraints, so the synthesized netlist is that of ``dpd_meco``'s sign-off, byte for byte, and the starting utilization is the block's. Synthesis at the faster clock upsized the netlist by 104 um² and put the floorplan at 52.5%, over the specification's 52% (run fast_place_01). The speed comes from repair after placement, in the order that leakage allows: sizing and threshold voltage, with SLVT logic only where a path still fails, since at SS and 100 C an SLVT NAND2 leaks about six times an LVT one. The SLVT and idle shares are checked at the first placement as well as at sign-off.
