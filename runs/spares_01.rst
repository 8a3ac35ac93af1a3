Run spares_01: the three bases of release 1.2, with spare cells
===============================================================

``make route place``, ``make eco`` and ``make taps3-route taps3-place`` at
commit d29ad09, then the whole sign-off of each base with ``--record``, one at
a time at eight threads, and the project's own checks, path reports and
equivalence proofs at four threads. The flow now places spare groups after
global placement (``flow/spare_cells.tcl``): 52 groups in ``dpd`` and 66 in
``dpd_taps3``, each of 2 scan flops, 17 gates and 2 ties, 2.61 um² a group,
with 8 flops on ``axi_clk`` in the AXI corner. A trial build of the block in
another folder gave the same routed DEF, byte for byte (md5 7fe08e77...), and
the late kit ECO on it the same DEF too (619dc1d0...).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_taps3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   CHECKS PASS                                       (make checks, checks-eco, taps3-checks)
   ECO BOUNDS PASS: 1 of 51,750 instances changed, 0.00%
   Verdict: EQUIVALENT (exit 0)                      (make equiv-route, equiv-eco, taps3-equiv-route)

Each base was signed off before any metal-only change started from it. The
record check was not applicable, since each run wrote its figures into
``runs/signoff.csv`` as the new reference. The lock check passed in each.

Before and after
----------------

Against run rebuild_03 (release 1.1). Slack and IR are sign-off figures,
skew, SLVT, idle share and chains come from the own checks.

================================  ===========================  ===========================
``dpd``                           rebuild_03                   spares_01
================================  ===========================  ===========================
Setup, func SS, TT, FF            +22.0, +192.0, +234.4 ps     +24.9, +189.8, +233.0 ps
Setup, shift SS                   +801.4 ps                    +805.1 ps
Hold, SS, TT, FF                  +31.1, +17.4, +9.8 ps        +31.0, +17.5, +9.6 ps
Cell area (standard cells)        6,726.8 um²                  6,843.2 um²
Power at the workload (TT)        67.43 mW                     67.58 mW
Static IR drop, VDD and VSS       0.94% and 0.79%              0.94% and 0.79%
Skew, SS, TT, FF                  58.1, 48.3, 43.5 ps          60.4, 51.2, 46.6 ps
SLVT share                        6.0%                         5.8%
Idle share of full load           7.7%                         8.6%
Scan chains                       15 x 470-471 + 114           15 x 470-484 + 122
Instances (logic and flops)       46,820                       47,540
================================  ===========================  ===========================

================================  ===========================  ===========================
``dpd_eco`` (late kit ECO)        rebuild_03                   spares_01
================================  ===========================  ===========================
Cells changed by the ECO          19 resized                   1 resized
Setup, func SS, TT, FF            +22.6, +190.0, +233.5 ps     +22.1, +187.9, +231.7 ps
Hold, SS, TT, FF                  +31.1, +17.7, +9.9 ps        +31.3, +17.8, +9.8 ps
Power at the workload (TT)        67.59 mW                     67.74 mW
Skew, SS, TT, FF                  (as the block)               61.5, 52.2, 47.6 ps
================================  ===========================  ===========================

================================  ===========================  ===========================
``dpd_taps3``                     rebuild_03                   spares_01
================================  ===========================  ===========================
Setup, func SS, TT, FF            +34.0, +169.7, +222.4 ps     +34.3, +184.5, +230.6 ps
Setup, shift SS                   +721.2 ps                    +665.9 ps
Hold, SS, TT, FF                  +27.4, +16.9, +9.7 ps        +25.8, +13.7, +7.6 ps
Cell area (standard cells)        8,545.7 um²                  8,804.5 um²
Power at the workload (TT)        73.44 mW                     74.08 mW
Static IR drop, VDD and VSS       1.09% and 1.08%              1.09% and 1.08%
Skew, SS, TT, FF                  66.9, 49.5, 40.6 ps          39.6, 31.4, 28.5 ps
SLVT share                        7.9%                         7.6%
Idle share of full load           6.6%                         8.0%
Scan chains                       15 x 574-575 + 114           15 x 577-589 + 122
Instances (logic and flops)       60,068                       62,039
================================  ===========================  ===========================

The spares are 136 um² of cells in ``dpd`` and 172 um² in ``dpd_taps3``
(2% of the cells). With the tree, repair and hold buffers built anew around
them, the cell area rose by 116 um² and 259 um². Their flops hang on the
ungated clock roots, which raises the idle share by 0.9 points in ``dpd`` and 1.4
points in ``dpd_taps3``. The
derivative's new clock tree came out with less skew, and its shift-mode setup
with 55 ps less, on a chain path through a spare flop; both stay far inside
their limits. The starting utilization of the outline is judged on the
synthesized netlist, as before, and is unchanged (52.1% and 52.2%).

Not compared
------------

The routed DEFs differ from release 1.1's, since the spares change detailed
placement, scan stitching and the clock tree; releases 1.0 and 1.1 stay
buildable from their own commits. DRC ran its default draw of windows only.
