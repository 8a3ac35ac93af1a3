Run meco_01: interface version 2 on ``dpd_eco`` by a metal-only ECO
======================================================================

``make meco`` at commit ef55fd4, on the late kit database of run spares_01,
and the whole sign-off ``signoff run signoff/dpd_meco.toml --record`` on its
result. The patch ``eco/v2/patch.tcl`` is bound to free spares by
``eco/meco.tcl``, the changed nets are routed alone on M2 to M5 by
``eco/meco_route.tcl`` with every other wire near them held as a blockage, and
``eco/meco_splice.py`` puts their wiring back into the layout. The ECO runs at
four threads and gives the same DEF each time (md5 13f429c6... for the layout
of an earlier patch, run twice).

Result
------

.. code-block:: text

   Patch: 177 cells, 43 existing nets, 11 pins moved
   Spares used: buf 12, flop 14, inv 20, nand2 45, nor2 57, xnor2 18, xor2 15
   Spares left: aoi22 52, buf 40, flop 82, inv 136, nand2 111, nor2 151, oai22 52, xnor2 86, xor2 89
   Nets changed: 255, of them 88 unrouted
   PASS  frozen       14 of 14 items passed
   PASS  slack        36 of 36 items passed
   SIGNOFF PASS dpd_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 181 spares taken are the patch's 177 cells and four inverters that tap
copies of existing nets that run behind an inverter. They are 18% of the pool
of 988 (the ties aside). The eight spare flops on ``axi_clk`` were not needed.
The sign-off's ``frozen`` check found no change to the base cells and fill,
ports, pins, pin order, outline or clock tree, and none on V5, M6, V6, M7,
V7, M8, V8 or M9. It counts 0 cells added, removed, resized or moved, and 255
nets rerouted. The mask count of ``eco/mask_diff.py`` agrees:

.. code-block:: text

   Nets that differ: 255
   layer   removed    added
   M1          424      591
   V1          424      591
   M2         1448     2456
   V2          374      920
   M3          791     2461
   V3           70      609
   M4          129     1617
   V4           12      429
   M5           18      644
   Masks changed: M1, V1, M2, V2, M3, V3, M4, V4, M5

So the change costs the masks of M1 to M5 and V1 to V4 only. The mask count
also fails when a net differs that the ECO did not change: with the last of
the changed nets left out of its list it printed ``MASKS FAIL: net
u_regs._0292_ differs but was not changed by the ECO``.

Spares left, by quarter of the die (flops include the 8 on ``axi_clk``):

=============  ====  =====  ====  ====  =====  =====  =====  ===  ===
region         flop  nand2  nor2  xor2  xnor2  aoi22  oai22  inv  buf
=============  ====  =====  ====  ====  =====  =====  =====  ===  ===
north-west       27     33    50    30     30     15     15   40   12
north-east       15      9     8     8      9     11     11   24    4
south-west       28     42    56    28     28     14     14   42   14
south-east       20     27    37    23     19     12     12   30   10
all              90    111   151    89     86     52     52  136   40
=============  ====  =====  ====  ====  =====  =====  =====  ===  ===

The north-east quarter, with the registers and the combiner's output stage,
gave most of the patch and has the fewest left. The picture marks the spares
taken in magenta and the free ones in white:

.. image:: meco_01_spares.png

Timing of the new logic
-----------------------

From the extracted layout at SS (setup) and FF (hold), with the late kit:

======================================  =========  ======================================
path                                    slack      from
======================================  =========  ======================================
clip flag (``late_clipped``)            +313.9 ps  ``u_combiner.total_real[22]``
count, worst bit (bit 6)                 +51.0 ps  count bit 2
saturation flag                         +232.1 ps  count bit 2
decoded words, worst (``clip_word``)    +291.7 ps  ``u_axi.address[10]``
``CLIP_CLEAR`` flop                     +334.9 ps  ``u_regs.state[1]``
read data, worst bit (bit 6)             +20.5 ps  ``u_regs.address[6]``, through the XOR
hold into the new flops, FF              +58.9 ps  count bit 5
hold into the response flops, FF         +66.2 ps  ``u_regs.response_data[1]``
======================================  =========  ======================================

The read data bit 6 path is the base's read multiplexer (+90 ps in the base)
with the patch's XOR at its end. Sign-off gives the block's worst setup, +21.2
ps at SS, on the same path, and hold +9.8 ps at FF on the base's own paths.

How timing was closed
---------------------

The first patch decoded the version 2 accesses from ``u_regs.address`` in the
executing cycle, ten cells deep from the state and address registers, and
merged the response with INV and OAI22 pairs. It missed setup by 0.3 ns: spare
x1 gates drove wires of 10 to 20 fF across several groups at 80 to 200 ps a
stage. Three changes closed it. The accesses are decoded a cycle early from the
request into three spare flops, each response bit takes one XOR, and the count
saturates by a flag set at 254, so that no carry waits for a compare. The
binder keeps a flop with the gate at its input, holds a tapped copy's inverter
at its pin, takes spare flops by their clock, and then moves or swaps cells
where their wires get shorter. In one trial two cells of the patch had the same name
(``count6``, an inverter and a count flop) and were bound to one spare. The
script now refuses a patch with two cells of one name.

Three decodes were tried for the request, which comes from the AXI corner:

- from copies of the request address where it reaches ``u_regs``: setup met
  (+2.5 ps), but nine of the copies run on M6 and M7, so V5 to M7 changed;
- from copies without wiring above M5 only: masks held, setup -280 ps in the
  flow's timing, since those copies lie in the store channel, 40 um from any
  spare;
- from the inputs of ``u_regs.address``, which carry the request in the
  capturing cycle: masks held, setup -276 ps, since the request reaches them
  late.

The fourth, in this run, decodes in the AXI corner, where the request leaves
its registers early and their output nets are local, and buffers the three
decoded flops to the registers. It holds V5 and above and meets setup.

Spares within reach
-------------------

``MECO_REACH_UM`` is 50 um. The patch grew from the planned 100 gates to 177
cells, most of them in the registers' corner, where 40 um reached too few
spares (refusals of one to three cells in trials). ``make check-meco-refusal``
shows the script refusing a patch that needs a spare type with none left in
reach.

Not checked here
----------------

- The equivalence tool's direct proof of this routed netlist against the
  patched RTL was INCONCLUSIVE in modes replace, reset (23 min) and settled:
  no relation between the registers was found. The proof is made in two
  steps instead: the patched RTL against its synthesized netlist
  (``make equiv-meco``, EQUIVALENT), and that netlist against the routed one,
  register by register, by the sign-off's ``equiv`` check (7,235 of 7,235
  registers, 75 of 75 outputs).
- The sign-off's ``rtl`` check rests 946 of 7,235 register next states on its
  64 random runs, as for the base.
