Interface
=========

The block ``dpd`` predistorts one transmit chain. This page gives what is seen at its ports and registers, and is the reference for the testbench. Arithmetic and internal timing are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 50

   * - port
     - dir
     - clock
     - edge
     - function
   * - ``clk``
     - in
     -
     - north
     - core clock, 1,105.92 MHz (904.224 ps)
   * - ``axi_clk``
     - in
     -
     - north
     - AXI clock, ``clk`` divided by two outside the block, rising edges on every other ``clk`` rising edge
   * - ``rst_n``
     - in
     - async
     - north
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - async
     - north
     - AXI domain reset, active low
   * - ``tx_in_data[31:0]``
     - in
     - ``clk``
     - west
     - TX sample from crest-factor reduction, I in bits 31:16, Q in bits 15:0, signed
   * - ``tx_in_valid``
     - in
     - ``clk``
     - west
     - sample valid, at most every second cycle
   * - ``tx_out_data[31:0]``
     - out
     - ``clk``
     - east
     - predistorted sample to the upconverter, same format
   * - ``tx_out_valid``
     - out
     - ``clk``
     - east
     - output sample valid
   * - ``obs_in_data[31:0]``
     - in
     - ``clk``
     - south
     - observation receiver sample, same format
   * - ``obs_in_valid``
     - in
     - ``clk``
     - south
     - observation sample valid, at most every second cycle
   * - ``slot_strobe``
     - in
     - ``clk``
     - north
     - one-cycle slot start
   * - ``slot_set[4:0]``
     - in
     - ``clk``
     - north
     - coefficient set of the slot, read with ``slot_strobe``
   * - ``slot_tx``
     - in
     - ``clk``
     - north
     - 1 for a downlink (transmit) slot, 0 for uplink, read with ``slot_strobe``
   * - ``s_axi_*``
     - both
     - ``axi_clk``
     - north
     - AXI4-Lite slave, 16-bit address, 32-bit data (below)
   * - ``irq``
     - out
     - ``axi_clk``
     - north
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - both
     - north
     - scan shift enable, 0 in functional operation
   * - ``scan_in[15:0]``
     - in
     - both
     - north
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - both
     - north
     - scan chain outputs, 0 in the RTL until scan is inserted

The AXI4-Lite port has ``s_axi_awaddr[15:0]``, ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr[15:0]``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid`` and ``s_axi_rready``. There are no protection signals, because the block treats every access alike. As in AXI4-Lite, ``s_axi_bresp`` and ``s_axi_rresp`` mean something only while ``s_axi_bvalid`` and ``s_axi_rvalid`` are high. A write is accepted at its address handshake, and its data may follow later. How many cycles an access takes is not fixed, and the waits given on this page are bounds. The core executes an access to a core register at one ``clk`` edge, at least 4 cycles after the address handshake. With no other access waiting, the response can be taken at an ``axi_clk`` edge at most 8 ``clk`` cycles after the address handshake (after the data handshake, for a write) for a register, 12 for a snapshot word and 18 for a store word, waits for capture, replay, set loads and write-backs included.

In the tables below a "cycle" is one ``clk`` period. Cycle c is the period that ends with the rising edge at which an input is sampled, and an output that is "high in cycle c" is stable from just after the edge that starts cycle c.

Transmit path
-------------

A sample is accepted when ``tx_in_valid`` is high at a rising edge of ``clk`` in a downlink slot. The predistorted sample leaves on ``tx_out_data`` with ``tx_out_valid`` high for one cycle, exactly 20 cycles later: a sample presented in cycle c appears in cycle c + 20. The latency is the same for every sample, including the first one after a set switch, a reset or an adaptation pass. Samples keep their order and spacing.

The filter history, the ``TAPS`` - 1 earlier samples that each output also depends on, is zero after a core reset and after every adaptation run, finished or abandoned. So the first sample of a downlink slot that follows a run sees zeros behind it, and never the observation samples that the run replayed.

``tx_in_valid`` must not be high in two consecutive cycles. A sample whose previous cycle also had ``tx_in_valid`` high is dropped and sets the event ``TX_OVERRUN``, so three in a row lose the second and the third. ``tx_out_data`` holds the last output sample while ``tx_out_valid`` is low. Its value before the first output sample after reset is undefined.

Slots and coefficient sets
--------------------------

A slot starts with ``slot_strobe`` high for one cycle, with ``slot_set`` and ``slot_tx`` valid in that cycle. Strobes must be at least 32 cycles apart. A strobe that comes sooner after the last accepted strobe is ignored and sets ``STROBE_OVERRUN``. A strobe must also come at least 16 cycles after the first TX sample of the previous downlink slot, because that sample's set is still on its way to the array until then.

Downlink strobe (``slot_tx`` = 1)
   Every TX sample accepted in the strobe's cycle or later is predistorted with set ``slot_set``, both coefficients and LO-leakage offset. Samples accepted before the strobe's cycle still use the previous set. The strobe must come no later than the first sample of its slot, and no gap between the strobe and that sample is needed.

Uplink strobe (``slot_tx`` = 0)
   TX samples accepted in the strobe's cycle or later are dropped. Every dropped sample sets ``TX_DROPPED``, so a sample dropped after a clear sets it again within the same slot. Samples accepted earlier leave the block normally. ``slot_set`` is not read.

After a core reset the block is in an uplink slot and has no set loaded, so TX samples are dropped until the first downlink strobe.

A set is read from the coefficient store when the strobe arrives, so an AXI write to the store takes effect in the array only at the next strobe that names that set.

Capture
-------

Writing 1 to ``CONTROL.CAPTURE_START`` arms a capture of N = ``CAPTURE_CONFIG.LENGTH_MINUS_ONE`` + 1 samples from each stream, with the configuration as it stands at that write. The TX capture takes the first N samples loaded into ``tx_out_data`` at or after the ``clk`` edge that follows the one where the core executes the write (the first one at cycle c0). The observation capture takes the first N samples with ``obs_in_valid`` high in cycle c0 + ``OBS_DELAY`` or later. Sample s of each stream is stored at window address 4s. With N odd, the capture also writes sample N of both windows, as a copy of sample N - 1.

``OBS_DELAY`` is the loop delay from the ``tx_out`` pins through the upconverter, the amplifier and the observation receiver back to the ``obs_in`` pins, in cycles, from 0 to 1,023. With it set to the loop delay, observation sample s is the amplifier's response to TX sample s, provided that ``obs_in_valid`` is high exactly for the responses to the TX output samples, that is ``tx_out_valid`` delayed through the loop. For example, a loop of 100 samples at 552.96 Msps is 200 cycles, and the observation capture then starts 200 cycles after the TX capture. The block does not check the value, and a wrong one leaves the two snapshots misaligned, so a fit from them pulls the coefficients toward zero. When both streams are complete, ``STATUS.CAPTURE_VALID`` is set, ``STATUS.CAPTURE_BUSY`` clears and the event ``CAPTURE_DONE`` is set. The two status bits change at most 3 cycles after the last sample of the capture, counting a TX sample from the edge at which it is loaded into ``tx_out_data`` and an observation sample from the edge that samples it, and ``CAPTURE_DONE`` is in ``EVENTS`` at most 6 cycles after that sample. Samples are taken whenever they come, so a capture may span several downlink slots. The two streams are counted apart, so a receiver that keeps sending through a gap in the TX output (an uplink slot, or a pause in crest-factor reduction) shifts the observation snapshot against the TX one from the gap on.

A new ``CAPTURE_START`` clears ``CAPTURE_VALID`` and restarts the capture, also while one is running. While an adaptation run is active (``ADAPT_BUSY``), ``CAPTURE_START`` is refused with SLVERR and nothing changes, because the replay is reading the snapshot.

Adaptation
----------

Writing 1 to ``CONTROL.ADAPT_START`` sets ``STATUS.ADAPT_PENDING``. A run starts when all of these hold: a request is pending, the block is in an uplink slot, ``CAPTURE_VALID`` is 1, no capture is running, and the transmit pipeline is empty. It then clears ``ADAPT_PENDING``, sets ``ADAPT_BUSY``, latches ``ADAPT_CONFIG``, and loads set ``ADAPT_CONFIG.SET`` into the array. This happens at most 5 cycles after the later of the edge that samples the last slot strobe and the edge at which the last of the other conditions came to hold: the core executing ``ADAPT_START``, ``CAPTURE_VALID`` being set, or the last TX sample being loaded into ``tx_out_data``.

A run is ``PASSES_MINUS_ONE`` + 1 passes over the N captured sample pairs, one pair every 4 cycles. The first pass starts from the accumulators of the latched set as the store holds them at the start of the run. Each pass starts with empty delay lines and ends when the last update has landed. An uplink strobe during a run changes nothing in it. It neither loads nor swaps a set, whatever its ``slot_set``, and the run goes on with the latched set and writes back into it. After the last pass the coefficients are written back into words 0 to 2 of the same set, word 3 (the LO-leakage offset) is left as it was, ``ADAPT_BUSY`` clears and ``ADAPT_DONE`` is set. The fitted coefficients are exactly those of the delayed-LMS equations of the specification.

A downlink strobe during a run, before its write-back has started, abandons the run. Nothing is written back, ``ADAPT_BUSY`` clears, ``ADAPT_ABANDONED`` is set and the run's request is not kept. An ``ADAPT_START`` written during the run stays pending and runs at the next chance. The strobe's set is then loaded as for any downlink strobe, and the first TX sample of the slot has the normal latency. A downlink strobe during the write-back waits for it, and the run counts as done.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - what it clears
     - what carries on
   * - ``rst_n`` alone
     - the core: configuration registers, slot state (back to uplink, no set loaded), every valid bit of the transmit, capture and replay pipelines, capture and adaptation state, events not yet passed to the AXI domain
     - the AXI domain, ``EVENTS``, ``IRQ_ENABLE``, ``irq``. The coefficient store and capture memories keep their contents, except a word that was being written, which holds its old or its new value
   * - ``axi_rst_n`` alone
     - AXI protocol state, ``EVENTS``, ``IRQ_ENABLE``, ``irq``, the read data path
     - the core with its configuration: the transmit path, a running capture or adaptation, and events raised while the AXI domain is in reset, which reach ``EVENTS`` after it

Each reset pin enters a two-flop synchronizer and a register tree, so the logic behind it leaves reset on the fourth rising edge of its own clock at which the pin is sampled high. With the pin first sampled low at edge L, also for a pulse of one edge, the logic behind it works normally at edges L to L + 3 and is reset from L + 4. TX output samples therefore still leave at L to L + 3, and ``s_axi_arready``, which the reset gates directly, falls just after L + 3. ``rst_n`` low at a single rising edge of ``clk`` is enough: it gives a core reset of one cycle, which clears the same state as a longer one, gated registers included. ``axi_rst_n`` must be low for at least five ``axi_clk`` edges, so that the AXI reset has taken hold when the pin rises, as the list below assumes. After a shorter pulse the AXI domain is still reset, but its ready outputs may be high at the first edges with the pin high, and a response may follow the pulse. The ports behind a reset accept no transfer until it ends:

- ``tx_in_valid``, ``obs_in_valid`` and ``slot_strobe`` are ignored while the core is in reset and at the first four ``clk`` edges at which ``rst_n`` is high. They are honoured from the fifth.
- ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low while the AXI domain is in reset and until the fourth ``axi_clk`` edge at which ``axi_rst_n`` is high, and ``s_axi_bvalid``, ``s_axi_rvalid`` and ``irq`` are low. An access presented in the first cycle after that completes normally. ``s_axi_rdata`` is 0 while ``s_axi_rvalid`` is low.
- While the core is in reset, an AXI access to a core register (every register but ``EVENTS`` and ``IRQ_ENABLE``) or to a memory window ends with SLVERR, and nothing is written. This holds for a write whose address is accepted before or during a core reset even when its data arrives after the core has left reset. An access accepted once the core has left reset is served normally.
- An access in progress in the core when ``rst_n`` asserts ends with SLVERR. A register write may have landed or not, and is reset anyway. A store write leaves the word old or new.
- An access in progress when ``axi_rst_n`` asserts gets no response. Its effect in the core is undefined, but a store word is never left half written.
- The core finishes such an access on its own, since a store read-modify-write cannot be cut. An access accepted after the AXI reset is passed to the core only once that earlier access is finished, so it always gets its own response. It waits at most 16 cycles for this, on top of its normal service time.

Register map
------------

Every register is 32 bits wide at a word-aligned address, and address bits 1:0 are ignored. Reserved bits read as 0 and ignore writes. An access to an address that no register or window decodes, a write with ``s_axi_wstrb`` other than 4'hF, and a write to a read-only register end with SLVERR, and nothing is written.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - offset
     - name
     - access
     - domain
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - core
     - [31:16] 0x4450, [15:8] version 0x01, [7:0] taps per branch (``TAPS``)
   * - 0x0004
     - ``CONTROL``
     - WO
     - core
     - [0] ``CAPTURE_START``, [1] ``ADAPT_START``. Writing 1 starts the action, writing 0 does nothing. Reads as 0
   * - 0x0008
     - ``STATUS``
     - RO
     - core
     - [0] ``CAPTURE_BUSY``, [1] ``CAPTURE_VALID``, [2] ``ADAPT_PENDING``, [3] ``ADAPT_BUSY``, [4] ``SLOT_TX`` (direction of the current slot), [12:8] ``ACTIVE_SET`` (set of the last downlink strobe, 0 after reset)
   * - 0x000C
     - ``EVENTS``
     - RW1C
     - AXI
     - [0] ``CAPTURE_DONE``, [1] ``ADAPT_DONE``, [2] ``ADAPT_ABANDONED``, [3] ``TX_DROPPED``, [4] ``STROBE_OVERRUN``, [5] ``TX_OVERRUN``
   * - 0x0010
     - ``IRQ_ENABLE``
     - RW
     - AXI
     - [5:0] one enable for each bit of ``EVENTS``, reset 0
   * - 0x0014
     - ``BASIS_SHIFT``
     - RW
     - core
     - right shift of each branch: [4:0] x (reset 4), [9:5] x\|x\|² (reset 19), [14:10] x\|x\|⁴ (reset 19), [19:15] conj(x) (reset 4), [24:20] conj(x\|x\|²) (reset 19)
   * - 0x0018
     - ``ADAPT_CONFIG``
     - RW
     - core
     - [3:0] ``STEP`` k, step size 2^-k (reset 10), [12:8] ``SET`` (reset 0), [19:16] ``PASSES_MINUS_ONE`` (reset 0)
   * - 0x001C
     - ``CAPTURE_CONFIG``
     - RW
     - core
     - [10:0] ``LENGTH_MINUS_ONE`` (reset 2047), [25:16] ``OBS_DELAY`` in cycles (reset 0)

``STATUS`` changes at the edge of its cause: ``SLOT_TX`` and ``ACTIVE_SET`` at the edge that samples an accepted strobe, ``CAPTURE_BUSY`` and ``CAPTURE_VALID`` at the edge where a capture ends, ``ADAPT_PENDING`` and ``ADAPT_BUSY`` at the edge where a run starts, and ``ADAPT_BUSY`` again at the edge where the run ends, which for an abandoned run is the strobe's. A read returns ``STATUS`` as it stands at the edge where the core executes the read, so a read whose address handshake comes at or after a change returns it.

An event is raised in the core as a level that is held until the AXI domain has taken it, so each event sets its ``EVENTS`` bit exactly once, whichever ``clk`` edge it came on. The bit is set 2 to 4 cycles after the event's cause, which is the edge that samples the TX sample or strobe behind it, or the edge at which ``STATUS`` changes for the end of the capture or run. An event that comes again while the previous one is still crossing waits for it, and its bit may then take up to 7 cycles. A read returns ``EVENTS`` as it stands just after its address handshake. Writing 1 to an ``EVENTS`` bit clears it. If the same event arrives in the cycle of that write, the bit stays set. ``irq`` follows ``EVENTS`` and ``IRQ_ENABLE`` one ``axi_clk`` cycle later: it is high in each ``axi_clk`` cycle after one in which any bit of ``EVENTS`` and its enable are both 1.

``BASIS_SHIFT`` may change while samples flow. Samples accepted 4 or more cycles before the write's address handshake use the old shifts, samples accepted at least 8 cycles after the write response use the new shifts, and a sample in between uses the old or the new shift of each branch. Replayed samples of an adaptation run use ``BASIS_SHIFT`` as it stands, sample by sample, as TX samples do, because it is not latched for a run. ``ADAPT_CONFIG`` is latched at the start of a run and ``CAPTURE_CONFIG`` at ``CAPTURE_START``, so writes to them during a run or capture take effect at the next one.

Memory windows
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - range
     - access
     - contents
   * - 0x4000 to 0x5FFF
     - RO
     - TX snapshot, sample s at 0x4000 + 4s
   * - 0x6000 to 0x7FFF
     - RO
     - observation snapshot, sample s at 0x6000 + 4s
   * - 0x8000 to 0x8FFF
     - RW
     - coefficient store: set s, word w, bits [32d+31:32d] at 0x8000 + 128s + 32w + 4d

A write to a snapshot window ends with SLVERR. A snapshot read during a capture returns the old or the new sample at that address. A sample that was never captured since power-up reads as an undefined value.

A set is four 256-bit words. Coefficient i = b x ``TAPS`` + t of branch b (0 to 4 in the order of ``BASIS_SHIFT``) and tap t is in word i / 6 (integer division), bits [40j+19:40j] for the real accumulator and [40j+39:40j+20] for the imaginary one, with j = i mod 6. Word 3 holds the LO-leakage offset, I in bits [31:16] and Q in bits [15:0]. The other bits are spare and, unlike reserved register bits, keep what software writes. Write-back rewrites all of words 0 to 2 and clears their spare bits, and it never writes word 3. The store is undefined at power-up, so software writes every set before a slot names it.

A store write is a read-modify-write of one 256-bit word. A write to words 0 to 2 of the set that a running adaptation uses (``ADAPT_BUSY`` and s = the latched ``SET``) ends with SLVERR and nothing is written. Word 3 of that set may be written.

Ordering
--------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - AXI read and AXI write presented in the same cycle
     - the block serves one transaction at a time. The read goes first
   * - slot set load, write-back and AXI read or read-modify-write on the store
     - each is indivisible. A waiting slot load goes first, then a write-back, then the AXI access. A load never sees half of a write-back, and an AXI read-modify-write never loses a write-back, because neither can start in between
   * - AXI write to a set, then a slot strobe naming it
     - the strobe loads the new word if the write response came before the strobe. If they overlap, the load sees the whole old word or the whole new one
   * - capture or replay against an AXI snapshot read
     - the capture and the replay have the memory port first. An AXI read waits for a free cycle, at most 8 cycles, and returns old or new data
   * - slot strobe against a set load in progress
     - cannot happen, since strobes are at least 32 cycles apart
   * - downlink strobe against a running adaptation
     - the run is abandoned as above, unless its write-back has started
   * - uplink strobe against a running adaptation
     - nothing changes in the run, and no set is loaded
   * - AXI access accepted after an AXI reset, while the core still serves an access from before it
     - the new access waits until the old one is finished, and gets its own response
   * - uplink strobe with TX samples still in the pipeline
     - those samples leave normally. Adaptation waits until the pipeline is empty
   * - TX samples in an uplink slot
     - dropped, ``TX_DROPPED`` set
   * - ``CAPTURE_START`` while ``ADAPT_BUSY``
     - SLVERR, nothing changes
   * - ``ADAPT_START`` while a run is active or a request is pending
     - one request is kept pending, and it runs after the current run at the next chance
   * - event and its W1C clear in one cycle
     - the event wins, the bit stays set

Version 2
---------

Version 2 of the interface adds a count of the output samples that left clipped, so that software can see how often the output saturates. Ports, the other registers, the rate of one sample every two cycles, the latency of 20 cycles and adaptation are those of version 1, and ``ID`` tells the two apart.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - offset
     - name
     - access
     - domain
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - core
     - [31:16] 0x4450, [15:8] version 0x02, [7:0] taps per branch (``TAPS``)
   * - 0x0004
     - ``CONTROL``
     - WO
     - core
     - [0] ``CAPTURE_START``, [1] ``ADAPT_START``, [2] ``CLIP_CLEAR``. Writing 1 starts the action or clears ``CLIP_COUNT``, writing 0 does nothing. Reads as 0
   * - 0x0020
     - ``CLIP_COUNT``
     - RO
     - core
     - [7:0] output samples that left clipped since the last ``CLIP_CLEAR`` or core reset, held at 255. [31:8] read 0

A sample counts as clipped when the combiner's saturation acted on its I or Q part, that is when rnd(S, 8) + lo lies outside -32,768 to 32,767 (see the specification, section Filter and output). An output that lands exactly on 32,767 or -32,768 without saturation is not counted. For example, with gain 1 at tap 0 of branch x, an input I of 32,767 gives 32,752 + lo, so an offset of 15 puts the output exactly on full scale and is not counted, while an offset of 16 is counted. Samples replayed through the combiner in adaptation never leave on ``tx_out_data`` and are never counted, however large their error.

A sample is counted at the ``clk`` edge at which it is loaded into ``tx_out_data``, the edge at which ``tx_out_valid`` rises for it. The largest lag between a sample leaving and the count showing it is therefore zero cycles. A read of ``CLIP_COUNT`` returns the count at the edge where the core executes it, which lies between the read's address handshake and its response. So a read whose address is accepted at that edge or later includes the sample, and a read answered before it does not. At full rate, 255 clipped samples take 510 cycles.

``CLIP_CLEAR`` clears the count at the ``clk`` edge after the one where the core executes the write. It may come with the other bits of ``CONTROL``. A sample counted at the executing edge or at the clearing edge is cleared with the rest, and samples from the edge after on are counted. A ``CONTROL`` write that ends with SLVERR changes nothing, so its ``CLIP_CLEAR`` does not clear either. A write to ``CLIP_COUNT`` ends with SLVERR, as for ``ID`` and ``STATUS``, and address 0x0020 is no longer free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - clipped sample at the edge where ``CLIP_CLEAR`` clears the count
     - the clear wins. The count becomes 0 and that sample is not counted. Samples from the next edge on are counted
   * - clipped samples and a core reset
     - the reset clears the count, and the samples in flight at the reset never leave, so none of them is counted. The count reads 0 after the reset until the first clipped sample that leaves after it
   * - clipped samples and an AXI reset alone
     - the count is kept, and samples that leave during the AXI reset are counted. The first read after the reset returns them
   * - ``CLIP_CLEAR`` in a ``CONTROL`` write that ends with SLVERR (byte strobes other than 4'hF, ``CAPTURE_START`` while ``ADAPT_BUSY``, a core reset)
     - nothing changes, the count is kept
