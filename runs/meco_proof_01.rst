Run meco_proof_01: one-step proof of the metal-only netlists against the patched RTL
=====================================================================================

``make equiv-meco-direct THREADS=4`` and ``make taps3-equiv-meco-direct
THREADS=4`` on top of commit 5894724, on the routed netlists of release 1.2
(byte for byte those of run rebuild_04). Each target proves the routed ECO
netlist against the patched RTL in one step. It uses the reference and job of
``make equiv`` (mode replace, a wall budget of 1,800 s, four threads), and the
only change is the register ladder among the hints. ``eco/meco_ladder.py``
takes the ladder written by the synthesis of the patched RTL (each RTL
register with its flop, pin and polarity) and puts every row on a register of
the routed netlist. The result is written to ``equivalence_direct_hints``
beside the proof's folder ``equivalence_direct``.

==========================================  ==========  ================
rows of the ladder                          dpd_meco    dpd_taps3_meco
==========================================  ==========  ================
found by name                               7,139       8,709
found by name without the cell suffix       33          33
put on the spare flop bound by the ECO      14          14
==========================================  ==========  ================

The 33 are the response registers (``response_data[31:0]`` and
``response_error``). The base's synthesis mapped them as enable flops
(``$_DFFE_PP_``) and the patched RTL's synthesis as plain ones (``$_DFF_P_``).
The 14 are the registers of version 2 (``late_clipped``, ``id_word``,
``clip_word``, ``clear_word``, ``clip_clear``, ``clip_full`` and
``clip_count[7:0]``). Each is found in ``used_spares.txt`` by the name of its
flop in the patch. The script holds the table of flop names and registers and
stops if a bound flop or a register of the table has no partner.

Cause
-----

The earlier one-step proofs gave the tool the synthesis ladder as written. 47
of its rows name flops that the routed netlist lacks, so the ladder did not
serve, and the search found no relation between the registers on its own. We
ran that job again as a control on ``dpd_meco``, and it was still
INCONCLUSIVE after 124 s:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, ...
   hints: data only. With them: ladder: budget-exhausted: 30149 compare points are not decided

Result
------

==============  ==========================  ============  ==========
level           ladder                      verdict       proof wall
==============  ==========================  ============  ==========
dpd_meco        as synthesis wrote it       INCONCLUSIVE  124 s
dpd_meco        on the routed netlist       EQUIVALENT    15.3 s
dpd_taps3_meco  on the routed netlist       EQUIVALENT    19.5 s
==============  ==========================  ============  ==========

The same verdict line is given on both levels, and the report says of the hints
``ladder: it served``:

.. code-block:: text

   Registers: 7139 by name, 33 by name without the cell suffix, 14 on spare flops
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
   registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the golden
   powers up in whatever state serves; control_rule: off (glitches on clocks and resets are not
   looked for); boxes, compared at their pins alone: 10

The tool compared 1,223 points on each level (75 outputs, 1,130 pins of the
10 macros and 18 register inputs that it kept as points), with 7,196 and 8,766
registers in the reference. The whole targets, with the reference, took 18.3 s
and 24.6 s.

Bad input
---------

``make check-meco-direct-mutant`` copies the routed netlist to
``mutant/`` in the level's folder, with the XOR of read data bit 0
(``data_new0``) made an XNOR of the same drive. The check passes only if the
proof of that copy ends NOT-EQUIVALENT. Both levels were run:

==============  =====================  ============================  =====
level           cell changed           verdict                       wall
==============  =====================  ============================  =====
dpd_meco        ``spare_050_xor2_1``   NOT-EQUIVALENT (exit 1)       97 s
dpd_taps3_meco  ``spare_063_xor2_0``   NOT-EQUIVALENT (exit 1)       121 s
==============  =====================  ============================  =====

.. code-block:: text

   Found difference for PO: s_axi_rdata[0] (index 0)
   the designs differ at s_axi_rdata[0] in frame 28
   Verdict: NOT-EQUIVALENT (exit 1)
   MECO DIRECT MUTANT PASS

Not checked here
----------------

- The pairing of the patch's flops with the RTL registers is a table in
  ``eco/meco_ladder.py``, written from the patch and the RTL. The tool
  believes nothing in its hints, so a wrong pair can stop the proof but not
  pass it.
- The pass claims what ``make equiv`` claims. The scan enable is held low, the
  control rule is off, the reference powers up in whatever state serves and
  the 10 macros are compared at their pins.
- The target reads the patched RTL's synthesis as it stands in the build
  folder and does not remake it.
- One bad input was tried on each level, a gate on the read data path. A
  change in the clip counter's next state, which shows at the ports only after
  a clipped sample and a read, was not tried.
- ``make taps3-equiv-meco-direct`` goes through ``v2`` in the derivative's
  settings, as ``make taps3-equiv-meco`` does, so it also writes an unused copy
  of the patched sources under ``build/dpd_taps3/v2``. The reference reads
  ``build/v2/rtl``, which ``make v2`` makes.
- The two-step proof (``make equiv-meco`` and the sign-off's ``equiv``) stays
  as it was.
