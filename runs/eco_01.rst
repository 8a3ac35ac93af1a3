eco_01: the late kit update on route_04
=======================================

The late kit update was applied to a copy of the kit (``make latekit``) and
taken by ECO on the signed-off database of route_04 (``make eco``).

The kit copy
------------

.. code-block:: text

   LATEKIT PASS: 48 cell files, 924 cells removed, capacitance of M1, M2, M3, M4, M5, M6, M7 scaled

Each RVT and LVT library lost its 66 fractional-drive cells and each SLVT
library 99, its 33 sequential cells included.

Before the ECO
--------------

The signed-off layout had no banned cell. Sign-off of it with the kit copy
(``signoff run signoff/dpd_eco.toml -D layout=route --only slack,electrical``)
passed every item:

======================  ==================  ==================
Figure                  installed kit       late kit
======================  ==================  ==================
Setup slack at SS       +22.0 ps            +19.4 ps
Hold slack at FF        +9.8 ps             +9.9 ps
======================  ==================  ==================

The first version of the ECO repaired setup to 5 ps in the flow's extraction
and found nothing to do, so its layout equalled its start and the frozen check
refused to compare them:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 34 s
           error run: frozen.start is the final layout itself

The ECO now gives back the setup slack that the late kit takes, with its own
goal of at least 20 ps at SS in ``signoff/dpd_eco.toml``, the margin the block
was signed off with. The flow's extraction reads about 8 ps below sign-off's
on this block (11.4 against 19.4 ps with the late kit), so the repair aims at
15 ps. The hold margin is just under zero, so that no end that meets hold gets
padded.

Result
------

.. code-block:: text

   Signed-off layout with the late kit, slow: setup 11.4 ps, hold 31.1 ps
   ECO cells: 0 added, 19 resized, 0 removed
   Nets routed again: 59
   After the ECO, slow: setup 15.2 ps, hold 31.1 ps
   [INFO RSZ-0051] Resized 19 instances: 8 up, 0 up match, 0 down, 11 VT
   [INFO DRT-0199]   Number of violations = 0.
   instances: 51030 signed off, 0 added, 0 removed, 19 resized, 0 moved: 19 changed, 0.04% (at most 10%)
   ECO BOUNDS PASS

==============================  ==================  ==================
Figure                          route_04            eco_01
==============================  ==================  ==================
Instances changed               n/a                 19 of 51,030
Cell area                       6,726.8 um2         6,727.1 um2
SLVT share                      2,829 of 46,820     2,836 of 46,820
                                (6.04%)             (6.06%)
Setup slack at SS (sign-off)    +22.0 ps            +22.6 ps
Hold slack at FF (sign-off)     +9.8 ps             +9.9 ps
==============================  ==================  ==================

The sign-off figures of eco_01 come from its whole sign-off run below. Cell
areas are summed from the cell LEFs over the DEFs, fill and taps aside.

Sign-off
--------

The whole run, ``signoff run signoff/dpd_eco.toml --record`` at commit
a044089, passed, and wrote the ECO's figures to ``runs/signoff.csv`` under
``dpd_eco``. The verdict lines are in ``signoff_eco_01.txt``.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 396 s
   PASS  slack        36 of 36 items passed, 785 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS dpd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check counted 19 cells resized, 2 of them moved by the
legalizer, and 50 nets routed again. The bounds check counts a resized cell
once, moved or not. Setup slack is +22.6, +190.0 and +233.5 ps at SS, TT and
FF, hold +31.1, +17.7 and +9.9 ps, clock skew 31.9 ps, static IR drop 0.94%,
and power 67.6 mW at the workload.

A trial
-------

To see the ECO's repair, legalization and routing work on more than a few
cells, the same script ran once with a 25 ps setup margin and a 5 ps hold
margin into a variant of its own (``make eco ECO_VARIANT=eco_probe
ECO_DIR=build/eco_probe ECO_SETUP_MARGIN=25 ECO_HOLD_MARGIN=5``). It added 29
hold buffers, resized 120 cells, moved none, routed 521 nets again with no
router violation, changed 0.29% of the instances, and passed the frozen
(9 items) and routing (6 items) checks of sign-off. It is not handed over.

Own checks on the ECO's layout
------------------------------

``make checks-eco`` ran the bounds and the seven checks of
``scripts/checks.mk`` on ``build/eco``, timed and extracted with the late kit:

==========================  ==============================================  ==========  ======
Check                       Figure                                          Limit       Result
==========================  ==============================================  ==========  ======
ECO bounds                  19 of 51,030 instances changed (0.04%), no      10%         pass
                            banned cell, die, pins, macros and grid kept
scan shift at 200 MHz       16 chains, 7,168 scan flops, every pattern out  all chains  pass
four-state reset            no control output unknown, 32 output samples    none        pass
                            known, gates free and closed before reset
clock skew, ``clk``         59.0, 49.2 and 44.3 ps at SS, TT and FF         80 ps       pass
clock skew, ``axi_clk``     2.7, 2.1 and 2.1 ps                             80 ps       pass
SLVT share                  6.1% of instances (2,836 of 46,820)             32%         pass
idle power at SS            1.55 mW against 20.31 mW at full load, 7.6%     15%         pass
banned cells                0 of 46,820 instances                           10%         pass
==========================  ==============================================  ==========  ======

The starting utilization (52.1%) is that of the floorplan, which the ECO does
not touch. A first run of these checks was stopped and run again, because a
change to the check's folder variable during the run had its power check read
the signed-off netlist.

Worst paths
-----------

The excerpts come from the sign-off reports of the ECO in run rebuild_02,
which rebuilt this ECO from a clean checkout with the same figures, timed with
the late kit's libraries and extraction rules. The paths into and out of the
SRAM macros come from ``make paths-eco`` on the same layout.

Functional setup at SS, +22.6 ps. The worst end moved from tap (4, 1) to tap
(2, 0), because the ECO sized up the cells that the added capacitance slowed
in the first. The path is the same partial-product stage:

.. code-block:: text

   Startpoint: u_array.g_row[2].g_cell[0].u_tap.operand_b_coefficient[8]$_DFFE_PP_
   Endpoint: u_array.g_row[2].g_cell[0].u_tap.partial_b_high[14]$_DFFE_PP_
        0.2067 ^ .../operand_b_coefficient[8]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
        0.3129 v .../QN (SDFHx2_ASAP7_75t_L)          fanout 17
        0.6046 ^ u_tap._2717_/CON (FAx1_ASAP7_75t_L)   first of 7 full adders
        1.0163 ^ u_tap.partial_b_high[14]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
        1.0389   data required time
        0.0226   slack (MET)

Its limit and first change are those of the signed-off block: the depth of
the partial-product stage, and SLVT full adders from a larger setup margin.
Wire capacitance matters little on it, because the tap's cells sit within a
few microns of each other.

Shift setup at SS, +799.5 ps, on the same reset-pin path as the signed-off
block (``set_max_delay`` of one core period), 1.9 ps less for the added
capacitance. The worst register path in shift has +2,618.7 ps.

Hold at FF, +9.9 ps, on the same scan hop in tap (1, 1) as before the ECO
(``operand_a_basis[6]/SI`` from ``partial_a_high[1]/QN``), which the ECO did
not touch. The worst listed path is again the ``s_axi_wdata`` input, +10.4
ps.

Into an SRAM macro at SS, +455.7 ps (sign-off: +461.9 ps to the same pin,
``u_capture.u_tx_memory[0]`` ``wd_in[46]``), 4.5 ps less than before the ECO
for the longer wires through the three hold buffers. Out of an SRAM macro at
SS, +249.6 ps, from ``u_capture.u_tx_memory[3]`` ``rd_out[30]`` through the
read multiplexer to ``u_capture.read_data[30]``, 6.8 ps less. Both keep the
limits and the first changes of the signed-off block.
