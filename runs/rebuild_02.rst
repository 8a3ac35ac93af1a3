rebuild_02: clean rebuild and release run
=========================================

Run rebuild_02 builds the block and its late kit ECO from a clean checkout of
commit 9e52a00 with an empty build folder, in one ``make signoff
SIGNOFF_FLAGS=--release``. It synthesizes, lays out and signs off the block,
runs the project's checks and path reports, applies the late kit and the ECO,
signs off and checks the ECO, and writes the hand-off views of both and the
unit picture. Both sign-off runs were judged at the release bars, so the run
is also the release run of release 1.0. It repeats rebuild_01, which stopped
at the utilization check for want of the placed DEF.

Time per stage
--------------

=====================================================  ========  ========
Stage                                                  Start     Time
=====================================================  ========  ========
synthesis                                              09:12:30  0:06
floorplan, grid, scan flops                            09:12:36  0:10
placement, scan chains, repair                         09:12:46  0:48
clock trees and hold repair                            09:13:34  0:59
global route and repair                                09:14:33  0:13
detailed route                                         09:14:46  0:10
fill, final report, GDS, placed DEF                    09:14:56  0:39
sign-off of the block (``signoff/dpd.toml``)           09:15:35  29:27
own checks and path reports                            09:45:11  11:40
late kit copy and ECO                                  09:56:51  0:54
sign-off of the ECO (``signoff/dpd_eco.toml``)         09:57:45  27:43
own checks of the ECO and its path reports             10:25:37  10:36
hand-off views of both, unit picture                   10:36:13  1:46
total                                                  09:12:30  1:25:29
=====================================================  ========  ========

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   CHECKS PASS
   ECO BOUNDS PASS
   SIGNOFF PASS dpd_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   CHECKS PASS
   VIEWS PASS: 14 views in .../build/views/dpd
   VIEWS PASS: 14 views in .../build/views/dpd_eco

The goals include the die area, now a locked target of at most 29,300 um²
(``PASS goals 4 of 4`` for the block, ``5 of 5`` for the ECO with its own
setup goal). The record check compared 22 figures of each run with
``runs/signoff.csv`` and passed both, so the file was not written again. The
lock check is not applicable in a clean checkout, since it compares the limits
with a locked copy that is not part of the repository. Every verdict line is
in ``signoff_rebuild_02.txt``.

Figures against route_04 and eco_01
-----------------------------------

The routed DEF is byte for byte the one that the flow made from the frozen RTL
when the core was still sized from the utilization (commit 40d38fb, which gave
route_04's sign-off figures again). So every macro, pin, cell and wire is
where route_04 has it, and the fixed outline changed nothing. The ECO resized
the same 19 cells as eco_01.

==================================  ===========================  ===========================
Figure                              route_04 and eco_01          rebuild_02
==================================  ===========================  ===========================
Die                                 208.50 x 140.34 um           208.502 x 140.341 um (29,261 um²)
Setup, func SS, TT, FF              +22.0, +192.0, +234.4 ps     +22.0, +192.0, +234.4 ps
Setup, shift SS, TT, FF             +801.4, +835.4, +852.8 ps    +801.4, +835.4, +852.8 ps
Hold, both modes, SS, TT, FF        +31.1, +17.4, +9.8 ps        +31.1, +17.4, +9.8 ps
ECO setup, func SS, TT, FF          +22.6, +190.0, +233.5 ps     +22.6, +190.0, +233.5 ps
ECO setup, shift SS, TT, FF         not recorded                 +799.5, +834.2, +852.0 ps
ECO hold, both modes, SS, TT, FF    +31.1, +17.7, +9.9 ps        +31.1, +17.7, +9.9 ps
Cell area, block and ECO            6,726.8 and 6,727.1 um²      6,726.8 and 6,727.1 um²
Power at the workload (TT)          67.43 and 67.59 mW           67.43 and 67.59 mW
Static IR drop, VDD and VSS         0.94% (VDD)                  0.94% and 0.79%, ECO the same
Wire length, block and ECO          446,232 and 446,235 um       446,232 and 446,235 um
ECO bounds                          19 resized, 0.04%            19 resized, 0.04%
==================================  ===========================  ===========================

The own checks gave the figures recorded for route_04 (``checks.rst``) and eco_01:

==================================  ===============================  ===============================
Check                               block                            ECO
==================================  ===============================  ===============================
scan shift                          16 chains, 7,168 flops           16 chains, 7,168 flops
four-state reset                    pass, gates free and closed      pass, gates free and closed
starting utilization                52.1%                            52.1%
``clk`` skew, SS, TT, FF            58.1, 48.3, 43.5 ps              59.0, 49.2, 44.3 ps
SLVT share                          6.0%                             6.1%
idle power                          7.7% (1.54 of 20.12 mW)          7.6% (1.55 of 20.31 mW)
banned cells                        0                                0
==================================  ===============================  ===============================

The views of both databases passed their read-back, with the functional and
shift models at SS, TT and FF. Without boundary drive and load their worst
setup slack at SS is +14.5 ps (ECO +15.2) in functional mode and +810.0 ps
(ECO +808.1) in shift, and their worst hold at FF +6.2 ps (ECO +6.6).

Nothing failed to reproduce. Two things were not compared: the GDS files
differ in their header, which holds the time they were written, and
rebuild_02 ran no ``--record``, so ``runs/signoff.csv`` still holds the
figures of route_04 and eco_01, which the record check found equal.
