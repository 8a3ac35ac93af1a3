Verification
============

The RTL of ``dpd`` is checked at its ports by one testbench, ``tb/dpd_tb.sv``, which drives traffic, slots, captures, runs, resets and AXI accesses and compares every output sample, register read and event with the reference model ``tb/dpd_model.sv``. The model computes the arithmetic of the specification bit for bit. The sign-off command then draws mutants of the RTL to see what the testbench misses, and measures its coverage. The netlists are proved equal to the RTL, and the layouts go through the kit's DRC deck on drawn windows. Every weakness of the testbench found below is written down here, with the test that would catch it. Since release 1.3 the testbench has taken one test, for a ``BASIS_SHIFT`` write in mid-stream, and none of the others yet.

The RTL under test
------------------

The RTL was frozen at commit 41d7789. From there on it changes only for a reason from a report, a review or a failing test, named in the commit. Since the freeze it has changed twice. In commit 583b23c, for review case R12, after a short AXI reset the AXI slave waits for the core to finish the access that the reset withdrew. In commit a3101a4, for a failing test, the imaginary half of branch conj(x|x|²) is shifted with a copy of its shift taken beside the real half, one edge earlier, so that a ``BASIS_SHIFT`` write between the two edges cannot give one sample two shifts. No other live configuration register is read twice for one sample: the step size, the capture settings and the run's set are latched, and every other branch shifts both halves at one edge. The derivative added one file, the wrapper ``rtl/dpd_taps3.sv`` (commit a137f1b), and changed none. Interface version 2 leaves ``rtl/``, the model and the testbench at version 1 and lives as patches in ``eco/v2/``, which ``make v2`` applies to a copy in ``build/v2/``.

Testbench runs
--------------

Every level runs the same twelve runs of the testbench, listed with their plusargs in its design file (``design.json``, ``design_taps3.json``, ``design_meco.json``, ``design_taps3_meco.json`` and ``design_fast.json``). The derivative runs them on its three-tap top ``dpd_taps3``. Version 2 runs the patched testbench, whose extra file ``dpd_tb_v2.svh`` adds the clip count checks named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - run
     - what it covers
     - version 2 adds
   * - ``test=workload +seed=1``
     - sustained traffic through three sets, the latency of a lone sample, a full-length capture and two timed runs, then idle. It prints the rate, latency and power window figures
     -
   * - ``test=registers +seed=2 +shift_write``
     - registers, responses and handshakes, then ``shift_write``: for each branch alone at gain 1, a constant sample at full rate and a ``BASIS_SHIFT`` write that changes that branch's shift, at eight phases against the samples. Every output must be the old or the new shift's whole value
     - ``clip_count``
   * - ``test=capture +seed=3``
     - capture, snapshot windows and adaptation requests
     -
   * - ``test=resets +seed=4``
     - each reset alone, in mid-traffic
     - ``clip_resets``
   * - ``test=idle_reset +seed=5``
     - a reset with every clock gate closed
     - ``clip_short_reset``
   * - ``test=adapt_delay +seed=6``
     - delayed LMS, where sample n + 3 sees none of the update of sample n and n + 4 all of it
     -
   * - ``test=writeback +seed=7``
     - slot strobes and AXI writes at each cycle around a write-back
     -
   * - ``test=saturation +seed=8``
     - saturation of coefficients, outputs, errors and accumulators
     - ``clip_adapt``
   * - ``test=events +seed=9``
     - events raised on both ``clk`` phases, each seen once
     -
   * - ``test=abandon +seed=10``
     - a downlink strobe at each of the 16 loop phases of a running pass
     -
   * - ``test=random +seed=11``
     - random traffic
     - ``clip_random``
   * - ``test=random +seed=12``
     - random traffic
     -

The run times, mutant counts and coverage of each level are in the table of targets and results. Two gaps are known besides the mutant survivors below. The check of a write whose address meets a core reset and whose data comes after it writes only ``ADAPT_CONFIG``. Late data to the other core registers and to the store window is not tried, although the same slave path serves them. The testbench also drops a pending adaptation request when a run is abandoned, where the RTL keeps it pending, as the interface says. No run writes ``ADAPT_START`` during a run that is then abandoned, so no run meets the difference, and the test that would cover it needs that correction of the testbench first.

Continuous integration
----------------------

CI runs ``.ci/run``, which starts with the test command::

    signoff run signoff/dpd.toml --only lock,design,bench,mutants,coverage -j 8

It then checks that the ECO's, the derivative's and both metal-only levels' configurations read, runs the derivative's sources and testbench at three taps (``--only design,bench``), builds the patched copy of version 2 (``make v2``) and runs its sources and testbench (``signoff/dpd_meco.toml --only design,bench``), checks that the faster grade's configuration reads and runs its sources and testbench at 1,228.80 MHz (``signoff/dpd_fast.toml --only design,bench``), and shows the metal-only ECO refusing a patch with no spare in reach (``make check-meco-refusal``). It ends with the layout through placement:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - target
     - what it does
   * - ``make place``
     - synthesizes the RTL and takes it through floorplan, grid, scan, global placement and the spare cells into ``build/place/``
   * - ``make equiv``
     - proves the placed netlist equal to the RTL
   * - ``make early``
     - runs the sign-off command's constraint checks on the placed layout
   * - ``make check``
     - holds the placement to the floorplan and scan targets, and must refuse a layout with a store macro turned by 90 degrees

The rest of the flow runs outside CI. ``make route`` goes on through clock trees, routing, fill and GDS into ``build/route/``. ``make latekit`` writes the late kit update into a copy of the kit, ``make eco`` takes it by ECO on the routed database into ``build/eco/``, and ``make meco`` takes interface version 2 on that database as a metal-only change into ``build/dpd_meco/route/``, from the patch ``eco/v2/patch.tcl``. ``make meco-synth`` synthesizes the patched RTL for its sign-off. Every target runs for the derivative as ``make taps3-TARGET`` (``taps3-place``, ``taps3-route``, ``taps3-checks``, ``taps3-meco``, ``taps3-views`` and so on), with its own design file, flow settings, sign-off configuration and build folder ``build/dpd_taps3/``, on the late kit copy, and its metal-only level goes into ``build/dpd_taps3_meco/``. The faster grade runs every target as ``make fast-TARGET`` into ``build/dpd_fast/``. ``make signoff`` runs all of it for the six databases, the block's three beside the derivative's two and then the faster grade, each with its sign-off, own checks (``make checks``, ``checks-eco``, ``checks-meco``), path reports, proofs, views and pictures. Sign-off flags such as ``--release`` go in ``SIGNOFF_FLAGS``. ``make latekit-cost`` synthesizes once more with the late kit's banned cells allowed. ``build/`` is a link to a cache folder and is never committed.

Mutant draws
------------

The sign-off's ``mutants`` check changes one bit of one operator, condition, constant or register of the RTL at a time and runs every testbench run on it. It must catch 26 of 30 mutants drawn over all modules and 14 of 20 drawn in control logic. A mutant that a proof shows to change no output is replaced, and the sign-off sets some macro and scan cases aside without proof. The rest that no run catches are the survivors. The draw depends on the seed (``--seed N``) and on the instance paths, so the derivative, whose paths all begin with ``u_dpd``, draws other mutants than the block.

Every draw below meets both bars. We argued each survivor by reading the RTL. None of the arguments is a proof, and the sign-off's own proof left each survivor undecided. Where we found that a survivor can be seen at a port under legal stimulus, it is listed as a known weakness of the testbench, with the test that would catch it, to be added after this release. Some of these were shown with a probe bench on the sign-off's mutated RTL, outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 12 18 20

   * - database
     - draw
     - made by
     - caught, all and control
     - survivors
     - outcome
   * - ``dpd`` and ``dpd_eco``
     - default
     - sign-offs of run respin_01
     - 29 of 30, 18 of 20
     - 10, 93, 94
     - argued invisible
   * - ``dpd``
     - ``--seed 11``
     - ``--only mutants``, release 1.1
     - 28 of 30, 18 of 20
     - 13, 30, 98, 111
     - 30 visible only in a free outcome, the others argued invisible
   * - ``dpd_taps3``
     - default
     - sign-off of run respin_01
     - 29 of 30, 16 of 20
     - 23, 92, 94, 107, 110
     - 107 and 110 visible only in a free outcome, the others argued invisible
   * - ``dpd_taps3``
     - ``--seed 23``
     - ``--only mutants``, release 1.1
     - 27 of 30, 18 of 20
     - 16, 18, 28, 97, 99
     - 97 visible only under stimulus that the interface forbids, the others argued invisible
   * - ``dpd``
     - ``--seed 23``
     - run mutants_dpd_s23
     - 27 of 30, 18 of 20
     - 8, 22, 27, 101, 110
     - 8 visible only in a free outcome, 101 and 110 known weaknesses, 22 and 27 argued invisible
   * - ``dpd_meco``
     - default
     - sign-off of run meco_03
     - 29 of 30, 18 of 20
     - 10, 93, 94
     - as ``dpd``
   * - ``dpd_taps3_meco``
     - default
     - sign-off of run meco_03
     - 29 of 30, 16 of 20
     - 23, 92, 94, 107, 110
     - as ``dpd_taps3``
   * - ``dpd_meco``
     - ``--seed 31``
     - run mutants_meco_s31
     - 26 of 30, 18 of 20
     - 11, 12, 18, 21, 91, 100
     - 11, 12 and 21 known weaknesses, 18, 91 and 100 argued invisible

Runs mutants_dpd_s23 and mutants_meco_s31 were made for this page, each with its own output folder and four threads, the second on the patched copy from ``make v2``:

.. code-block:: text

   signoff run signoff/dpd.toml --only mutants --seed 23 --out build/mutants_dpd_s23 -j 4
   PASS  mutants      2 of 2 items passed, 253 s
     all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
     control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

   signoff run signoff/dpd_meco.toml --only mutants --seed 31 --out build/mutants_meco_s31 -j 4
   PASS  mutants      2 of 2 items passed, 230 s
     all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 1 set aside)
     control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
     note: all: set aside by rule, without proof, and redrawn: 1. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

Both left the survivors that the same draws had left before, the version 2 draw in a clean checkout. The mutant set aside in run mutants_meco_s31 holds the capture unit's clock enable at 1, which the sign-off takes as a change of a RAM's idle pins only.

Default draw of dpd
~~~~~~~~~~~~~~~~~~~

Survivors 10 and 93 hold the sequencer's clock gate open, one through its test enable stuck at 1 and one through the reset term of its enable stuck at 1. The real gate is closed in a cycle only when, in the cycle before, there was no reset, no run was ready and the state was IDLE, and in that cycle every gated register already holds what an extra edge would load. The state stays IDLE, because a start needs the enable, which is on the ungated clock in both versions. ``adapt_mode`` and ``writeback_request`` are 0 in IDLE, the one-cycle pulses are already cleared because the enable stays on for the cycle after any other state or a start, and the run settings, pass, word and replay address load only outside IDLE. With ``scan_en`` high the real gate is open too.

Survivor 94 holds the hold enable of tap (4, 1) at 1, so ``held_real`` loads at every edge instead of only after the real half. The combiner reads the product only while its valid flag is high, one cycle after the real-half flag of the same sample has loaded ``held_real``, and every row gets the same flags, so in that cycle both versions hold the real half of the same sample.

Version 2 draws the same mutants on ``dpd_meco`` and on ``dpd_fast`` (run respin_01), and leaves the same survivors. The mutants drawn in its new logic were caught.

Second draw of dpd (--seed 11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutants 4, 31 and 92 of this draw are now caught by new checks in the ``resets``, ``events`` and ``adapt_delay`` runs.

Survivor 13 inverts the test enable of the sequencer's gate, which with ``scan_en`` low keeps the gate open as survivor 10 does.

Survivor 98 holds the datapath wake at 1, so the array's and the combiner's gates stay open. Each real gate closes only after its hold count (27 cycles in the array, 18 in the combiner) has run out, longer than a sample or a set load needs, and in adaptation ``adapt_mode`` keeps both open. So when a real gate closes, every valid flag of its block is low and no load condition can rise before the next wake. Survivor 111 makes the array's empty hold counter reload 4 instead of staying at 0, which only adds gated edges while the real gate is closed, as 98 does.

Survivor 30 holds the store's clock enable at 1. The extra edges load nothing new, but an AXI access to an idle store is granted one cycle sooner, so a store read is answered one ``axi_clk`` cycle earlier. The interface gives access times only as bounds, so the testbench does not check this.

Default draw of dpd_taps3
~~~~~~~~~~~~~~~~~~~~~~~~~

Survivor 23 lets the second write-back cycle return its macro outputs as a low set word into the shadow registers, which a later set load always overwrites before any swap or run uses them. Survivor 92 inverts the strobe term of the datapath wake, which keeps the gates open as survivor 98 of the block's second draw does. Survivor 94 lets an error that reaches the array in the abandon cycle start an update, which multiplies by the delay lines that the abandon clears in the same cycle, so no accumulator changes. Survivor 107 loads a write's response into ``s_axi_rresp``, which differs only while ``s_axi_rvalid`` is low, where the interface gives ``s_axi_rresp`` no meaning. Survivor 110 is the store's change of survivor 30.

Version 2 leaves the same survivors on ``dpd_taps3_meco`` (run respin_01). The mutants drawn in its new logic were caught.

Third draw of dpd_taps3 (--seed 23)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 95 of this draw, which starts the observation delay counter at every ``CAPTURE_START``, is now caught by the ``capture`` run, which arms a capture and sends its first TX sample only after 1,100 cycles of observation samples.

Survivor 16 inverts the output of bit 9 of ``copy2_imag`` in ``u_basis``. Both the register's own hold path and ``copy4_imag`` read that output, so a held bit flips at every gated edge and the read inverts it again. A sample's Q part loads into ``copy2_imag`` two cycles before ``copy4_imag`` takes it, with exactly one gated edge in between, because the basis gate is open while the sample is in its stages, so ``copy4_imag`` always gets the true value.

Survivor 18 lets an update that is in its partial stage when a run is abandoned reach the real accumulators of one row a cycle later, and their coefficients the cycle after. The abandoning strobe is a downlink strobe, so the row takes its coefficients from the shadow set at the swap of the slot's first sample, before that sample's filter product. The next run loads its accumulators from its own set, and an abandoned run writes nothing back, so the changed accumulators are never read.

Survivors 28 and 99 hold the combiner's gate open and keep the array's hold count at 27 once a wake has loaded it. Both only add gated edges where the real gate is closed, as survivor 98 of the block's second draw does.

Survivor 97 inverts the load condition of ``obs_even``, which then loads at every edge except the one that takes an even sample. Because ``obs_in_valid`` is high at most every second cycle, ``obs_sample`` still holds the even sample at the next edge, so ``obs_even`` has it when its odd partner is written. Only back-to-back observation samples, which the interface does not allow, show it. A bench that sends them sees the change, and the unmutated RTL passes the same test.

Block at --seed 23 (run mutants_dpd_s23)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - survivor
     - change, as the report gives it
     - outcome
   * - 8
     - ``rtl/dpd_sequencer.sv:209``, bit 0 of a constant inverted in ``PASS_START: begin``, in the logic of ``u_sequencer.phase``
     - visible only in the length of a run, which the interface leaves free
   * - 22
     - ``rtl/dpd_tap_array.sv:158``, ``~adapt_abandon`` stuck at 1, in the logic of ``u_array.operand_update_real``
     - argued invisible
   * - 27
     - ``rtl/dpd_basis.sv:108``, bit 31 of the value after ``reference_data <= replay_reference;`` inverted
     - argued invisible
   * - 101
     - ``rtl/dpd_basis.sv:386``, ``|valid_at`` stuck at 0 in ``(|valid_at) | basis_valid[0]``, in the logic of ``u_basis.busy``
     - known weakness, a run can start before the last downlink sample has left
   * - 110
     - ``rtl/dpd_capture.sv:243``, the value after ``axi_pending <= 1'b0;`` stuck at 0
     - known weakness, a snapshot read can go unanswered

Survivor 8 turns the compare that selects PASS_START for ``phase`` into a compare with REPLAY, so PASS_START no longer clears ``phase``. The counter steps only in REPLAY, and a pass leaves REPLAY at phase 0 with its step to 1. So every later pass, and the first pass of every run after the first since a core reset, enters REPLAY at phase 1 and issues its first replay read 7 cycles late (after an abandon, it enters at whatever phase REPLAY was left in). The pairs still follow each other every 4 cycles, each pass starts with cleared delay lines, and the array's timing keys on the arrival of each pair, so the fit and the write-back are those of the RTL. Only a run's length changes, by 7 cycles a pass. The interface gives one pair every 4 cycles but no fixed length for a run, and whether a downlink strobe near the end of a run abandons it or waits for its write-back turns on that same free length. The workload run shows the change. With the mutant on it prints ``adapt_cycles_per_sample`` as 3.995 instead of 4.000, because the first of its two timed runs follows the reset and the second does not, and the testbench holds this figure to no value. A check that two runs of the same length take the same time would catch it.

Survivor 22 drops the abandon term from ``operand_update_real`` of one row, so an error that reaches that row's copies in the abandon cycle starts the update's real half instead of being dropped. The abandon clears the delay lines at the same edge at which the real half takes its operands, from the lines as they were, so each real accumulator of the row can move by one step, and its coefficient follows a cycle later. The imaginary half comes a cycle later, reads the cleared lines and adds zero. The abandoning strobe is a downlink strobe, and the first sample accepted on or after it is tagged, so every tap of the row takes its coefficients from the shadow set at that sample's swap, at the end of cycle c + 10, after the refresh, which comes at most 6 cycles after the strobe. The accumulators are read only by a write-back, an abandoned run writes nothing back, and any later run first loads them from its own set (``adapt_load``). The array stays busy a few cycles longer, in a downlink slot where no run can start.

Survivor 27 inverts bit 31 of the next value of ``reference_data`` (the sign of the reference's I part). ``reference_data`` is on the ungated clock, so the bit loads inverted when a replay pair is accepted and then flips at every edge. The combiner's queue takes ``reference_data`` when ``reference_valid`` is high, which is ``stage_valid[1]`` of the same pair, exactly two edges after the load. With one edge in between, the bit has flipped back to its true value. Pairs come at least 4 cycles apart, so no second load falls in between, and nothing else reads ``reference_data``. This is the same pattern as survivor 16 of the derivative's third draw.

Survivor 101 leaves only ``basis_valid[0]`` in the basis generator's busy, so the sequencer's ``datapath_busy`` misses a sample for the nine cycles it spends in the basis generator. The strobe age check in ``ready`` covers only the first three cycles after an uplink strobe. Take a last downlink sample presented in the cycle before an uplink strobe at cycle u, more than 16 cycles after the sample before it, with a run pending and a capture complete. The mutant can then start the run at the end of cycle u + 5, while that sample is still in the basis generator, where the RTL waits until it has left at u + 19. The sample itself still comes out right by our reading. The run's set reaches the coefficient registers (``adapt_load``) at the end of cycle u + 11 at the earliest, the same edge at which the sample's imaginary filter half takes its operands, and the run's clear of the delay lines comes at that edge too. A probe bench showed it. With set 0 at gain 1 for the slot and set 1 at gain one half for the run, a STATUS read whose address was accepted at u + 3 and answered at u + 10 returned ``ADAPT_BUSY`` 1 with the mutant and 0 without, and the sample left at u + 19 as ``12305680`` in both. The interface says that a run starts only once the transmit pipeline is empty, so this is a known weakness. The test that would catch it sends a lone last downlink sample in the cycle before an uplink strobe, with a run pending and a capture complete, and reads STATUS until that sample has left, with ``ADAPT_BUSY`` required to stay 0.

Survivor 110 turns the hold path of ``axi_pending`` into a clear, so a snapshot read waits for the memory port for one cycle only, the cycle after ``read_start``. If a capture write of the read's stream or a replay read takes that cycle, the request is dropped, the registers wait for ``capture_read_done`` for ever, and neither that read nor any later core access is answered. The interface allows snapshot reads during a capture and during a run, and says that such a read waits at most 8 cycles. The testbench reads the windows only after a capture has completed, outside runs, so it never meets the hazard. A probe bench read the TX window once during a full-rate capture, over four alignments of the TX stream against ``axi_clk`` and eight read offsets for each. With the mutant 8 of the 32 reads got no answer, and every read was answered without it, or with no capture running. Known weakness. The test that would catch it reads both windows during a full-rate capture and during an adaptation run, at every offset of the 4-cycle write grid and the 8-cycle replay grid, and requires each read to be answered within the interface's bound.

Version 2 at --seed 31 (run mutants_meco_s31)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - survivor
     - change, as the report gives it
     - outcome
   * - 11
     - ``dpd_clock_gate.sv:9``, ``u_array.u_clock_gate.clk`` (the core clock) inverted at pin CLK of ``u_capture.u_clock_gate.u_cell``
     - known weakness, a snapshot read can go unanswered
   * - 12
     - ``dpd_sram_64x256.sv:11``, ``u_store.address[4]`` stuck at 1 at pin ``addr_in`` of ``u_store.u_memory[0].u_sram.u_macro``
     - known weakness, sets s and s + 8 share words 0 and 2
   * - 18
     - ``dpd_tap_array.sv:156``, ``adapt_abandon`` stuck at 0 in ``basis_replay & adapt_abandon``, in the logic of ``u_array.operand_filter_real``
     - argued invisible
   * - 21
     - ``dpd_axi_slave.sv:270``, bit 0 of a constant inverted in ``if (reset) begin``, in the logic of ``u_axi.event_taken``
     - known weakness, a CAPTURE_DONE raised as an AXI reset begins is lost
   * - 91
     - ``dpd_combiner.sv:326``, ``partial_valid`` stuck at 0 in ``row_valid | partial_valid``, in the logic of ``u_combiner.busy``
     - argued invisible
   * - 100
     - ``dpd_sequencer.sv:293``, ``u_array.g_row[0].g_cell[0].u_tap.reset`` (the merged copy of the core reset) inverted in ``reset | ready``, in the logic of ``u_sequencer.clock_enable``
     - argued invisible

Survivor 11 feeds the capture unit's clock gate an inverted ``clk``, so every register of the unit on its gated clock, the snapshot macros among them, is clocked at the falling edge of ``clk``. Each input from the rest of the core is then sampled half a cycle after it changes, so the gated registers go through the same states as in the RTL, each half a cycle earlier, and the rest of the core sees capture busy, valid and done, replay data and snapshot read data one cycle earlier. Those are times that the interface leaves free. The exception is ``axi_issue``, which mixes the ungated ``axi_pending`` with the gated capture write flags. The gated side samples it at the falling edge and the ungated side at the next rising edge, so when a capture write of the read's stream ends at that falling edge, the ungated side clears the request that the gated side did not issue, and the read is lost as with survivor 110 of the block's seed 23 draw. The probe bench of survivor 110 gave the same 8 unanswered reads of 32 with this mutant. Known weakness, caught by the same test.

Survivor 12 holds ``u_store.address[4]`` at 1 at the pins of store macro 0, which holds words 0 and 2 of every set at address 2s + w / 2. That bit is bit 3 of the set number, so for words 0 and 2 set s and set s + 8 share a row (sets 0 to 7 with 8 to 15, and 16 to 23 with 24 to 31). Macro 1, with words 1 and 3, is unchanged. The sign-off sets aside an address bit inverted at every access, but not a bit stuck at one macro's pins. A probe bench wrote ``aaaa0000`` to word 0 of set 0 and then ``55550008`` to word 0 of set 8, and read back ``55550008`` from set 0 with the mutant. The testbench never tells apart two coefficient sets whose store rows differ only in that address bit. Known weakness. The test that would catch it fills all 32 sets with distinct words, loads each with a slot strobe and reads each back.

Survivor 18 drops the abandon term from ``operand_filter_real`` of one row. It is not row 0, whose flags stand for every row at the combiner, since in the mutated netlist this row's imaginary-half flag feeds only the array's busy. A replay pair whose filter half reaches the array in the abandon cycle then goes on through that row's filter stages. The row's operand, partial product, complex half and ``held_real`` registers load, and its busy flags stay up three cycles longer. The combiner reads ``product_data`` only while ``product_valid`` is high, which is row 0's flag and is cleared by the abandon, and the next sample's filter halves load every one of these registers again before its own ``product_valid``. The update flags are separate, so no accumulator or coefficient moves. The abandon came with a downlink strobe, so the longer busy cannot hold back a run.

Survivor 21 sets ``event_taken[0]``, the AXI side's acknowledge of CAPTURE_DONE, at an AXI reset instead of clearing it, so while the AXI domain is in reset the core sees that event as taken. A CAPTURE_DONE raised later in the reset waits in the core and reaches ``EVENTS`` one ``axi_clk`` cycle later than in the RTL after the reset ends, which is free. But a CAPTURE_DONE that the core has already raised as a request in about the first two ``axi_clk`` cycles of the reset is dropped as acknowledged, where the RTL keeps it and sets ``EVENTS`` after the reset. The interface says that events raised while the AXI domain is in reset reach ``EVENTS`` after it. A probe bench stepped the fall of ``axi_rst_n`` over 24 ``clk`` offsets after a capture's last sample. Without the mutant, CAPTURE_DONE was set after the reset for the first eight offsets, and with it only for the first four. Known weakness. The test that would catch it completes a capture at each ``clk`` offset across the first cycles of an AXI reset and checks ``EVENTS`` after the reset against the model.

Survivor 91 leaves ``partial_valid`` out of the combiner's busy. A transmit sample whose predecessor came 4 or more cycles earlier then leaves a one-cycle gap in busy while it is in the partial-sum stage. In adaptation there is no gap, because the pair's reference is popped from the queue only at the end of that cycle, so the queue count keeps busy high, and DRAIN's ``pass_drained`` is unchanged. In transmit, the sequencer sees the gap one cycle later as ``datapath_busy`` low for one cycle. In IDLE the sequencer's clock enable is ``ready`` registered, and a run starts only on ``ready & clock_enable``, so it needs ``ready`` in two cycles in a row and a one-cycle gap cannot start one. The probe bench of survivor 101 gave the same STATUS reads and output with this mutant as without it.

Survivor 100 inverts the reset term of the sequencer's clock enable, so the enable is 1 in every cycle but the first after a reset. The gate is then open as with survivor 93 of the block's default draw, whose argument holds. The edge that the mutant takes away comes right after a reset, when every gated register holds its reset value and no run can start, because the same reset cleared ``adapt_pending``, so that edge would load nothing new.

Equivalence proofs
------------------

Each routed base netlist is proved equal to the RTL directly by ``make equiv-route`` (and ``equiv-eco``, ``taps3-equiv-route``), which ``make signoff`` runs. It is a full proof by the equivalence tool, with ``scan_en`` held at 0, the scan outputs taken off both sides and the macros compared at their pins. The spare cells are in these netlists and do not disturb the proof. ``make equiv`` gives the same proof for the placed netlist in CI. The sign-off's ``equiv`` check proves each routed netlist equal to its synthesized one, register by register, also a full proof.

The metal-only levels are proved in two full steps. ``make equiv-meco`` (and ``taps3-equiv-meco``) proves the patched RTL equal to its synthesized netlist with the equivalence tool, and the sign-off's ``equiv`` check proves that netlist equal to the routed ECO netlist, register by register (7,241 of 7,241 registers and 75 of 75 outputs for ``dpd_meco``, run respin_01). Beside it, ``make equiv-meco-direct`` (and ``taps3-equiv-meco-direct``) proves the routed ECO netlist equal to the patched RTL in one step, with the job of ``make equiv``. Its register ladder, the hint that pairs each RTL register with a flop, is the patched RTL's synthesis ladder put onto the routed netlist by ``eco/meco_ladder.py``, with each register of version 2 on the spare flop that the ECO bound to it. Both levels are EQUIVALENT in under half a minute (run respin_01), and the proof is NOT-EQUIVALENT on a copy with one XOR of the patch made an XNOR (``make check-meco-direct-mutant``, run meco_proof_01). Without the binding the same proof stayed INCONCLUSIVE in modes replace, reset (with a 23-minute search) and settled, because it found no relation between the registers. ``make signoff`` runs both proofs.

The faster grade ``dpd_fast`` is proved like a base: ``make fast-equiv-route`` proves its routed netlist equal to the patched RTL of version 2, EQUIVALENT in run respin_01.

The sign-off's ``rtl`` check compares the routed netlist with the RTL by proof where its proof closes and over 20,000 random cycles elsewhere, so that check alone is not a full proof. In run respin_01, 947 of 7,231 register next states rest on the random cycles for ``dpd`` and 1,353 of 8,815 for ``dpd_taps3``, and 945 of 7,241 for ``dpd_meco``.

DRC draws
---------

The sign-off's DRC runs the kit's deck on a fifth of the die's 10 um windows in each draw, 63 of 315 for ``dpd`` and its ECO levels and 66 of 330 for ``dpd_taps3`` and its ECO. No draw covers the whole die, so DRC is not proved everywhere.

.. list-table::
   :header-rows: 1
   :widths: 20 26 30 24

   * - draw
     - layouts
     - made by
     - result
   * - default
     - all five of release 1.2
     - sign-offs of runs spares_01, meco_01 and meco_02
     - passed
   * - default
     - ``dpd_fast``
     - sign-off of run fast_route_03
     - passed
   * - default
     - all six of release 1.3
     - sign-offs of the release run rebuild_05
     - passed, 63 or 66 windows each
   * - default
     - all six of release 1.4
     - sign-offs of run respin_01
     - passed
   * - ``--seed 11``
     - ``dpd_meco``, ``dpd_taps3_meco``
     - ``signoff run ... --only drc --seed 11``
     - passed, 63 and 66 windows
   * - ``--seed 31``
     - ``dpd_meco``
     - ``--seed 31`` in a clean checkout, with the mutant draw of the same seed, and again as ``signoff run signoff/dpd_meco.toml --only drc --seed 31`` on the working copy (run drc_meco_s31)
     - passed, 63 windows
   * - ``--seed 11``
     - the three layouts of release 1.1
     - ``--only drc --seed 11`` on the working copy, whose DEFs equal the released ones
     - passed
   * - ``--seed 23``
     - ``dpd_taps3`` of release 1.1
     - ``--only drc --seed 23``
     - passed

The metal-only layouts differ from their bases only in their lower metals, which is why the second draw was run on them. The seed 11 runs on them reported:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1572 s
           note: the deck ran on 63 of the die's 315 windows; --seed draws others
   PASS  drc          3 of 3 items passed, 1643 s
           note: the deck ran on 66 of the die's 330 windows; --seed draws others
