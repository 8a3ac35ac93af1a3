Design review
=============

The plan was reviewed before any design work by readers who had only the requirements and the plan. Each finding below came with a concrete failing case, was checked against the plan, and the specification carries its fix. The last column names the testbench run or the layout run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The error loop met the filter products. Sample n's update came 11 cycles after its filter product, in phase 3 and phase 0, and phase 0 of cycle 12 is sample n + 3's filter product on the same multipliers. The next free pair made the loop 20 cycles.
     - high
     - The error subtract, step shift, round and saturate fit in two stages, so the update enters exactly 10 cycles after the filter, in phases 2 and 3. The delay line is ``TAPS`` + 1 long and the update equation has explicit indices.
     - bench run ``test=adapt_delay``: accumulators bit-exact against the model, on a capture where a delay of 3 or 5 samples gives other values. RTL assertion: no multiplier issued twice in a cycle. Both pass (commit 7622ed8).
   * - R2
     - Store words torn or lost. The macros have no write mask, so a write-back rewrote the LO offset from a stale copy, an AXI read-modify-write lost a write-back between its read and its write, and a slot load between the two write-back cycles read half a set.
     - medium
     - Coefficients in words 0 to 2 and the offset in word 3, which write-back never writes. Load, write-back and AXI read-modify-write are indivisible, and an AXI write to the set under adaptation ends with SLVERR.
     - bench run ``test=writeback``: a slot strobe and an AXI write at each cycle of a write-back, store read back against the model. Passes.
   * - R3
     - A saturated coefficient changed sign. An accumulator at 2^19 - 1 rounded to 8,192, which is -8,192 in 14 bits, and the fit locked there.
     - medium
     - Round, then saturate to 14 bits.
     - bench run ``test=saturation``: sets at full-scale positive and negative accumulators, and adaptations that the model shows clamping the accumulator and the error, read back bit-exact. Passes.
   * - R4
     - Core-to-AXI events were lost. A one-cycle pulse launched on the ``clk`` edge between two AXI edges was gone before the next AXI edge.
     - medium
     - Every transfer between the domains is a level held until acknowledged.
     - bench run ``test=events``: events raised on both ``clk`` phases, each seen exactly once in ``EVENTS`` and on ``irq``. Passes.
   * - R5
     - Synchronous reset missed gated flops. With the array's gate closed during reset, its valid pipeline stayed unknown and gave a spurious ``tx_out_valid`` when the gate opened.
     - high
     - Every gate enable is ORed with its domain's synchronized reset and comes from flops on the ungated root.
     - bench run ``test=idle_reset``: reset with every gate closed and a finished snapshot and a waiting run behind them, no spurious output, status cleared. Passes. Four-state reset simulation of the netlist: own script, see the run records.
   * - R6
     - A downlink strobe during adaptation let pending updates land on the newly loaded set, or delayed the first TX sample to 34 cycles. An uplink strobe cut samples still in the forward pipeline.
     - high
     - Valid bits in every stage. A downlink strobe abandons the run in one cycle with no write-back and reports it. The new set is in the array before the first sample reaches it. Adaptation starts only once the forward pipeline is empty.
     - bench run ``test=abandon``: a downlink strobe at each of the 16 loop phases, nothing written back, first sample after the strobe 20 cycles late, like any other. Passes.
   * - R7
     - An AXI reset cleared the core's configuration, because the only register file was on ``axi_clk``, and the live basis shifts changed mid-slot.
     - medium
     - Configuration lives in ``u_regs`` on ``clk`` and only ``rst_n`` clears it.
     - bench run ``test=resets``: AXI reset alone during transmission with the output bit-exact throughout, and an access in the first cycle after each reset. Passes.
   * - R8
     - Idle power over budget. ``u_store`` with about 1,150 flops stayed clocked, and SLVT leakage at SS 100 C at the allowed 32% made idle about 17 to 19% of full load.
     - medium
     - ``u_store`` is gated, no SLVT flip-flops, SLVT logic aimed at 15% of instances, idle measured at SS 100 C.
     - power check on the routed block over the idle and full-load windows of the workload run at SS: idle 7.7% of full load. SLVT 6.0% of instances, no SLVT flip-flop (run route_04, runs/checks.rst).
   * - R9
     - The centre band was too dense and the store pins faced away from ``u_store``. The band between the macro rows held 80% of the logic at about 57% before scan and repair, and each store macro needed about 1,300 hold buffers.
     - medium
     - Store macros mirrored around a channel of at least 20 um that holds ``u_store``, capture pairs around channels of at least 6 um, region area budgets with the band at or below 55%, macro clock pins early by up to 50 ps.
     - layout check of the placement (centre band at 0.55) and the layout pictures. Hold buffers with 2 taps: 582 after the clock tree, 109 of them on macro inputs, and 1,095 after global routing, 246 on macro inputs (run route_04).

Second review
-------------

A second reading of the plan against the requirements gave four more cases. Each was worked through the plan alone, and the directed test named below was then run on the design as it stood. Three were already handled by the design, and one was a real fault of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R10
     - The plan gave the capture no loop delay. Each output sample returns on ``obs_in`` only after the upconverter, the amplifier and the receiver, say 100 samples later, so a capture that starts both streams together stores z(m) beside the response to z(m - 100). Two or three taps cannot span that, and the fit pulls the coefficients toward zero. A bench that loops ``tx_out`` back with almost no delay passes.
     - high
     - ``CAPTURE_CONFIG.OBS_DELAY`` starts the observation capture that many cycles after the TX capture, from 0 to 1,023. The interface now calls it the loop delay and gives its range and an example. The design already had it, so the RTL did not change.
     - bench run ``test=capture``: a 2,048-sample capture through a 200-cycle loop with ``OBS_DELAY`` = 200, every probed observation sample checked against the amplifier's response to its TX sample straight from both windows, a fit on it bit-exact, and a capture at ``OBS_DELAY`` = 1,023. Passes. With ``OBS_DELAY`` = 0 on the same loop the alignment check failed in all 16 probes.
   * - R11
     - A second uplink strobe during a run, naming another set, could be read as loading that set into the accumulators being fitted, with the result written back into the first set. The plan also left open which coefficients the first pass starts from.
     - medium
     - The run latches ``ADAPT_CONFIG`` and loads its set before the first pass, and an uplink strobe neither loads nor swaps a set. The interface now says so. The design already behaved this way.
     - bench run ``test=abandon``: 17 runs of two passes, each with five uplink strobes naming five other sets, swept over the set load, the replay and the end of each pass. Every write-back bit-exact, the named sets unchanged. Passes.
   * - R12
     - After a short AXI reset the core still finished a store access that the reset had withdrawn, since its read-modify-write cannot be cut. Its acknowledge then answered the next access. A read returned the old access's data, and a write was answered OKAY and never done.
     - high
     - The AXI slave raises a new request only when the core's handshake is idle again. The interface bounds the extra wait at 16 cycles.
     - bench run ``test=writeback``: a one-period ``axi_rst_n`` pulse swept over every cycle of a store access that waits behind a write-back and a set load, with the next access in the first cycle after the reset, reads and writes both ways. Failed before the fix (commit a0e79b9, 5 errors) and passes after it (commit 583b23c).
   * - R13
     - The plan cleared only valid bits, so the first TX samples after adaptation could be filtered with the last replayed observation samples, and a pass could start from the end of the previous one. The history after power-up was undefined.
     - medium
     - The delay lines are cleared at reset, at the start of each pass and when the array returns to transmit. The interface now states the history as zero after a reset and after every run. The design already did this.
     - bench run ``test=adapt_delay``: the first samples after a finished run, an abandoned run and a core reset in mid-traffic, with large coefficients on every later tap, bit-exact. Passes. Four-state reset simulation of the netlist: every output sample known after reset with set 0 written in full (own script).


Derivative at three taps
------------------------

The plan for ``dpd_taps3`` was reviewed in the same way before its build. The specification's section on the derivative carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - No three-tap top that sign-off could see. The RTL's default is two taps and neither sign-off nor the testbench overrides parameters, so a top renamed at synthesis left the bench, coverage and mutants on two taps (the ID register read 2) and failed the netlist against the RTL. A wrapper instead put its instance name before every cell, and the floorplan's unit queries found no cells.
     - high
     - A one-module wrapper ``dpd_taps3`` with the ports of ``dpd`` and ``TAPS`` = 3, named as top in the derivative's design file. The bench picks its module under test by the define ``DPD_TAPS3`` and requires the ID register to read exactly the tap count it expects. The unit queries, the layout check and the unit picture take the wrapper's prefix from the flow settings, and the floorplan stops on a unit with no cells.
     - sign-off of the derivative's sources and bench, every run reading ``ID 44500103``; equivalence of its placed and routed netlists with the wrapper (``make taps3-equiv taps3-equiv-route``, EQUIVALENT); the block rebuilt at two taps after the change, its routed DEF equal by checksum to run rebuild_02's (runs rebuild_03 and taps3_route_03).
   * - D2
     - The chip grid's share of the IR drop was given for one block only. The integration notes allowed the chip grid 1.56% on VDD for ``dpd`` at 67.4 mW. At three taps the block drew 73.0 mW with 1.09% inside it, so a slot built to the ``dpd`` note would see about 2.7%, over the 2.5% limit.
     - medium
     - The derivative's integration notes give its own share, 2.5% less its signed-off drop on each rail at its own power, and a chip slot that may take either block is planned to the smaller share.
     - the derivative's sign-off IR figures per rail and the share table in :doc:`integration` (run rebuild_03).
   * - D3
     - The 20 ps setup target had no ground for the derivative. It was the ECO's own goal, to keep the margin that the update took. At three taps, +18.2 ps on the installed kit, less the late kit's 2.6 ps and the cost of clearing the overflow, left about +8 ps.
     - medium
     - The derivative's target is the specification's, slack at or above zero with the specified uncertainties and OCV. The 20 ps is a repair aim, not a goal, and the run record gives the margin reached.
     - the derivative's sign-off slack at SS, TT and FF in both modes and its worst paths in the run records (runs taps3_route_01 to taps3_route_03, rebuild_03).

Spare cells and the metal-only change
-------------------------------------

The plan for release 1.2, spare cells in every base and interface version 2 taken as a metal-only change, was reviewed in the same way before its build. The specification's sections on spare cells and on interface version 2 carry the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Spares rebuild the released bases, so the metal-only change would save no mask against release 1.1. The spare stage changes detailed placement, scan stitching and the clock tree, so the block's routed DEF no longer matches release 1.0's, the late kit ECO would land on a database that was never signed off, and a chip built from release 1.1 has no spares to use.
     - high
     - Release 1.2 is a new full base set. Each new base (``dpd``, its late kit ECO ``dpd_eco`` and ``dpd_taps3``) is signed off before the metal-only change starts from it, the late kit ECO's bounds and cost note are redone on the new base, and releases 1.0 and 1.1 stay buildable from their own commits. The metal-only saving is counted against the 1.2 base.
     - whole sign-off with ``--record`` of the three new bases (run spares_01), the late kit ECO's bounds check on the new base (``make checks-eco``), and the ``frozen`` check of each metal-only change against its 1.2 base (runs meco_01 and meco_02).
   * - M2
     - Remapping whole fan-in cones onto spares overruns the pool. The read data register's cone is the whole read multiplexer, about 150 to 200 gates for ten changed bits before the counter's 60, drawn from ``u_capture``, ``u_store`` and ``u_regs`` at once, far beyond 40 um.
     - medium
     - The patch is the smallest difference at existing nets: the clip detection and the counter, three access decodes, and one XOR per changed bit at the input of each response flop, after the existing multiplexer. Equivalence with the patched RTL decides.
     - the spares used by type in runs meco_01 and meco_02, and the proof chain of each ECO netlist with the patched RTL (``make equiv-meco`` and the sign-off's ``equiv``).
   * - M3
     - No spare flop on ``axi_clk``. Every spare flop hung on the core clock tree, and the frozen tree allows no new sink, so a register-map change on the AXI side could not be made, and a core spare used there would cross clocks in its chain.
     - medium
     - Eight spare scan flops on the ``axi_clk`` tree in the ``u_axi`` corner. Every spare flop sits in a scan chain of its own clock.
     - the spare picture and the pool by clock in the specification, the layout check of each chain's clock (``make check``), and the scan shift check through every chain with the spares in (``make checks``).
   * - M4
     - Forward latency stated as 20 cycles where the plan's stage table sums to 19. A bench built to one figure is off by one against the other.
     - low
     - The specification's exact figure stands (20 cycles, measured by the bench). The stage table is the plan's estimate with reserve.
     - the bench's ``tx_latency_cycles`` figure in every sign-off: 20 for both versions of the interface.

Faster speed grade
------------------

The plan for ``dpd_fast`` was reviewed in the same way before its build, and S2 was also found when the testbench was tried against the plan. The specification's section on the faster speed grade and the integration notes carry the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A ``dpd`` chip slot cannot take ``dpd_fast`` unchanged. The chip grid's share in a ``dpd`` slot is 1.56% on VDD and 1.71% on VSS at the block's 67.6 mW. At about 80 mW the faster grade drops about 1.11% on VDD with the same grid, and the chip grid's own drop grows with the current to about 1.85%, so the sum is about 2.95% against 2.5%.
     - high
     - "Unchanged" covers the outline, pins and grid only. The integration notes give the faster grade its own share, 2.5% less its signed-off drop on each rail at its own current, and a slot that may take either grade keeps to the smaller share at the larger current.
     - the sign-off's ``ir`` figures of ``dpd_fast`` with the scaled SRAM powers (run fast_route_02), and the share table of the integration notes computed from them.
   * - S2
     - The testbench cannot instantiate a top named ``dpd_fast``. It instantiates ``dpd_taps3`` under ``DPD_TAPS3`` and ``dpd`` otherwise, so the gate-level runs would fail to elaborate and the RTL runs would test ``dpd`` rather than a wrapper.
     - high
     - The top of ``dpd_fast`` is module ``dpd`` of the patched version 2 RTL at two taps, and the hand-off views keep the cell name ``dpd`` in their own folder. A timing change to the RTL, if one is needed, is selected at build time.
     - ``signoff run signoff/dpd_fast.toml --only design,bench`` in CI, and the gate-level runs of the testbench on the routed netlist in the whole sign-off (run fast_route_02).
   * - S3
     - The starting utilization could rise above 52% with no bound. The core is fixed and the project's check allows 52.5%, about 107 um² above the block's synthesized cells and macros, so a synthesis that upsizes for the faster clock by more than about 1.6% fails it.
     - medium
     - The starting utilization is judged on the synthesized netlist in the block's core, as for the block. The speed comes from threshold voltage, which costs no area, and from repair after placement.
     - the utilization check on the synthesized netlist (run fast_place_01): synthesis at the faster clock gave 52.5% and failed, synthesis with the block's constraints gives 52.2%.
   * - S4
     - The RTL fallback applied only to a placed miss above 5% of the period. A miss of 0 to 41 ps left after threshold voltage and sizing had no remedy, and placed and routed slack stay within a few picoseconds of each other here, so it would reach sign-off.
     - medium
     - The RTL step applies to any placed miss at SS that remains after threshold voltage and sizing, under the same rules: nothing changes at the ports, the named registers or any cycle count, and the locked testbench decides.
     - the placed trial's worst paths (run fast_place_01) and the record of each closure attempt (runs fast_route_01 and fast_route_02). No placed miss remained, so the RTL is unchanged.
   * - S5
     - The plan named the tap stages as the only paths short of 90 ps. The register read path of ``u_regs`` has about +90 ps in the base, so at 813.8 ps it is near zero before any margin, and a closure plan that looks only at the array would miss it.
     - low
     - Every stage with less than 90 ps of slack today is read, the register read path among them.
     - the placed trial's list of every endpoint group under 90 ps at SS and the read multiplexer's path (run fast_place_01, +133.1 ps).
