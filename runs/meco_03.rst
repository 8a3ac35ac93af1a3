Run meco_03: the version 2 words split their way across the die
================================================================

The derivative's metal-only change of run respin_01 missed setup at SS by
70.5 ps on the ``CLIP_COUNT`` read and the slew limit at two spare inputs.
This run changes where the patch puts the three word flops and adds a
repeater on the run state, and takes the change on both metal-only levels.
The bases are those of respin_01, built again on a new machine from an empty
build folder: ``dpd``'s routed DEF is byte for byte that of respin_01 (sha256
cc1d78d6...), the late kit ECO's too (0fa464d0...), and ``dpd_taps3``'s is
20ade9f9.... ``make meco`` and ``make taps3-meco`` ran at commit e53c0e2,
each followed by ``signoff run --only slack,electrical``. The machine was
then replaced, and every database of the run was built again on the next one
at commit 3c3fa1b, which changes no source, and signed off whole there, one
level at a time.

Cause
-----

With the patch of respin_01 on the rebuilt derivative base, the slack check
gave the same misses as before:

.. code-block:: text

   fail setup/func/SS: -0.070536 ns (at least 0), spare_056_flop_0/QN to
     u_dpd.u_regs.response_data[6]$_DFFE_PP_/D; 3 of 18762 endpoints miss, by 0.158 ns in all
   fail slew/func/SS: 2 pins over; worst spare_058_nor2_1/B 0.3621 ns (at most 0.32),
     spare_064_nor2_1/B 0.3469 ns (at most 0.32)

The word flops sat in the AXI corner, next to their decode, and a buffer at
each drove about 170 um to the registers' corner. The whole crossing fell in
the response's cycle:

.. code-block:: text

     2    6.9601    0.1178    0.1329    0.3474 ^ spare_056_flop_0/QN (SDFHx1_ASAP7_75t_R)
     1   34.3504    0.2882    0.1248    0.4723 ^ spare_061_buf_0/Y (BUFx2_ASAP7_75t_R)
     3    6.6945    0.1521    0.2131    0.6853 v spare_064_nor2_1/Y (NOR2x1_ASAP7_75t_R)
     4   17.3033    0.2827    0.1787    0.8640 ^ spare_063_nand2_0/Y (NAND2x1_ASAP7_75t_R)
     1    6.4376    0.1351    0.1387    1.0028 v spare_044_nor2_2/Y (NOR2x1_ASAP7_75t_R)
     1    5.4572    0.0519    0.1026    1.1053 ^ spare_051_xor2_1/Y (XOR2x2_ASAP7_75t_R)
                                        -0.0705   slack (VIOLATED)

The decode's own cycle, from the AXI address registers to the word flops,
had 315 to 351 ps to spare in the same run. The run-idle net, 116 um from a
NOR2 at the sequencer to the refusal gate, was the other slew miss.

Change
------

Each word flop now stands where it splits the way from its decode to the
registers most evenly, with a spare buffer beside it that drives the rest of
the way, so that each cycle carries part of the crossing. A buffer at the
decode drives the first part. The run state reaches the refusal gate through
a repeater. The patch language gains two directives for this: ``midway``
marks a repeater, which is bound after every other cell, once the binding's
improvement has settled its neighbours, to the free spare that makes the
longer of its two wires shortest, wherever that is; ``beside`` binds a cell
next to another of the patch. A wire driven by a spare buffer now counts
once in the binding's wire cost, as one from a flop does, so that the
improvement no longer pulls a buffer toward its loads.

Reading the binding code for this turned up a fault in its stand-in table:
every pin of a stand-in cell was written as a tie, so that an AOI22 serving
as a NOR2 would have had all four inputs tied. No stand-in had been used in
any run so far, so no layout was affected. The table now marks the patch
cell's inputs with a dash, and a buffer may also be served by an XOR2 with a
tie low or an XNOR2 with a tie high.

A first form put a repeater buffer below the store macros and kept each flop
beside the registers. On the derivative its decode cycle then missed by
10.1 ps: two buffers, one of them an XNOR2 stand-in, left 253 ps of slew at
the flop, whose setup time rose to 71 ps. On ``dpd`` that form was refused,
because no buffer lies within the ECO's 50 um reach of the midpoint between
the AXI and register corners. Binding a repeater by its longer wire, with no
reach, and making the flop itself the repeater, served both bases.

Result
------

.. code-block:: text

   dpd_meco         Spares used: buf 16, flop 14, inv 18, nand2 45, nor2 57, xnor2 18, xor2 15
                    Nets changed: 257, of them 31 unrouted and 226 kept with their wiring
   dpd_taps3_meco   Spares used: buf 15, flop 14, inv 17, nand2 45, nor2 57, xnor2 19, xor2 15
                    Nets changed: 262, of them 36 unrouted and 226 kept with their wiring

The derivative's word flops took spares below the store macros, at x = 111
and 128 um, and its run-state repeater an XNOR2 with a tie high at
(180, 77) um, between the sequencer and the registers. On ``dpd``, where the array row lies lower against
the macros, the ID flop took a spare in the registers' corner, the
``CLIP_COUNT`` flop one in the AXI corner and the clear flop one below the
macros. Both routes of the changed nets ended without violations, the block's
after the second route with the neighbours at a fault movable. The masks are
those of respin_01: M1 to M5 and V1 to V4 on ``dpd_meco`` (260 nets differ),
and also V5 and M6 on ``dpd_taps3_meco`` (262 nets), where the tapped M6 net
of the base is routed again (``eco/mask_diff.py``).

.. image:: meco_03_taps3_meco_spares.png

=====================================  =====================  =====================  ====================
Figure at SS                           ``dpd_taps3_meco``     ``dpd_taps3_meco``     ``dpd_meco``
                                       before (respin_01)     meco_03                meco_03
=====================================  =====================  =====================  ====================
Setup, worst endpoint                  -70.5 ps               +36.7 ps               +21.3 ps
Hold, worst endpoint                   +8.9 ps                +8.9 ps                +9.4 ps
Pins over the 320 ps slew limit        2 (362 and 347 ps)     0                      0
Worst input slew of a taken spare      362 ps                 294 ps                 275 ps
Decode cycle of the words (D side)     +315 to +351 ps        +161 to +196 ps        +242 to +331 ps
Response cycle of the words (Q side)   -70.5 ps               +170 to +384 ps        +257 to +519 ps
Run state to the clear flop            +321 ps                +336 ps                +281 ps
=====================================  =====================  =====================  ====================

The setup and hold figures and the slew verdicts are the sign-off's slack and
electrical checks (``build/dpd_taps3_meco/so_try3`` and ``build/dpd_meco/so_try3``).
After the change both levels' worst setup paths are the bases' own, +36.7 ps
being ``dpd_taps3``'s and +21.3 ps ``dpd_eco``'s. The rows on the patch's
paths come from the timer on the sign-off's database and SS parasitics,
with the functional constraints, by ``report_checks`` to and from each word
flop and through the run-state repeater. The derivative's slack figures were
written into ``runs/signoff.csv`` by its slack check with ``--record``, and
its rows in ``signoff/pending`` were removed.

The direct equivalence proof of the derivative's routed netlist against the
patched RTL (``make taps3-equiv-meco-direct``) gave EQUIVALENT with the new
binding.

Sign-off
--------

On the rebuilt databases, ``signoff run`` of each metal-only level, alone at
eight threads with ``--record``, then its own checks, bounds, path reports,
both proofs and views (``make checks-meco paths-meco equiv-meco
equiv-meco-direct views-meco`` and the same with ``taps3-``):

.. code-block:: text

   SIGNOFF PASS dpd_taps3_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ECO BOUNDS PASS, BENCH PASS, CHECKS PASS             (both levels)
   Verdict: EQUIVALENT (exit 0)                          (equiv-meco, equiv-meco-direct, both levels)
   VIEWS PASS: 14 views                                  (both levels)

=========================  =========================  =========================
Figure                     ``dpd_meco``               ``dpd_taps3_meco``
=========================  =========================  =========================
setup, func SS, TT, FF     +21.3, +178.2, +229.3 ps   +36.7, +178.5, +226.9 ps
setup, shift SS            +716.6 ps                  +654.7 ps
hold, func SS, TT, FF      +25.0, +16.1, +9.4 ps      +29.9, +16.3, +8.9 ps
static IR drop, VDD, VSS   0.94%, 0.79% at 67.9 mW    1.09%, 1.08% at 73.7 mW
mutants, all and control   29 of 30, 18 of 20         29 of 30, 16 of 20
survivors                  10, 93, 94                 23, 92, 94, 107, 110
=========================  =========================  =========================

The survivors are those of respin_01 on the same levels. ``runs/signoff_meco_03.txt``
holds the sign-offs' excerpts, written by ``scripts/signoff_quote.py``. The
record check was not applicable, since each run wrote its figures into
``runs/signoff.csv``: against the figures there before (respin_01's for
``dpd_meco``, this run's slack check for ``dpd_taps3_meco``), only the power
(67.869 to 67.8694 mW and 73.7018 to 73.7033 mW), the wire length and the
FF hold figure of ``dpd_meco`` (9.392 to 9.41 ps, now from the whole run)
moved.

The bases ``dpd``, ``dpd_eco`` and ``dpd_taps3`` were not signed off again:
their routed DEFs are byte for byte those that respin_01 signed off, and
nothing that builds them changed. A ``make signoff`` from a clean checkout
was started twice for this release and did not finish: the first ended
when its machine was replaced, and the second was stopped during the
derivative's clock tree, to leave the machine to these sign-offs.

Reproduction
------------

Built twice on the new machine from the same ``dpd_eco`` DEF, the metal-only
ECO of respin_01's commit gave the same ``dpd_meco`` DEF both times (sha256
7b364db0...), where respin_01 records b67e9dec... for that level. The cause
of the difference was not looked into, and that level is built again here
in any case.

On the second machine every routed DEF came out as on the first: ``dpd``
cc1d78d6..., ``dpd_eco`` 0fa464d0..., ``dpd_taps3`` 20ade9f9...,
``dpd_meco`` 92c5e890... and ``dpd_taps3_meco`` 9d7d312d... (sha256).
