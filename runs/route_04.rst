route_04: global route without overflow
=======================================

route_03 left 15 gcell edges one track over the global router's adjusted
capacity, at the TX capture channel and over the store macros. Detailed
routing mended them, but the flow's rule is no overflow before detailed
routing. This run also carries the RTL change for review case R12 (commit
583b23c), so it was built from synthesis.

Cause
-----

The layout picture and the DEF showed every port buffer of the block in the
capture channels, far from its pin. ``tx_in`` buffers sat 36 um from the west
edge, AXI buffers up to 133 um from their pins, and the 33 observation buffers
18 um west of their pins at the corner of the last observation macro, so each
of those nets crossed the macro twice. The reset trees, the inverters that
synthesis leaves at the top level between units (the set-load data into the
array, for example) and the placer's own buffers were there too.

The placement regions caused it. Global placement keeps every cell that
belongs to no region out of all of them, and the regions cover the core
except the macro channels. The regions were removed only before the clock
tree, when these cells had already been placed.

Fix
---

The regions now end with global placement (``flow/detail_place_prepare.tcl``,
before legalization), and each of the 3,293 cells that belonged to none is
first moved to the mean of its nets' centres. The observation pins keep 4 um
off the macro corner. With that, global route ended with 5 edges over, all in
the store channel, where the wires of both store macros' pin edges meet
u_store. Two ways of thinning the cells there were tried at global route:

==================================================  ===========================
Store channel                                       Edges over after repair
==================================================  ===========================
no limit                                            5
50% strips, 6 um wide, along both pin edges         17, tightest in the middle
55% over the whole channel in global placement      0
==================================================  ===========================

The strips pushed u_store into the middle of the channel and made it worse,
so the limit now covers the channel and is lifted before legalization, like
the regions (the legalizer refuses a partial blockage over well taps).

Result
------

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 14303 tracks on 8560 gcell edges, 5995 edges short of tracks.
   [INFO GRT-9038] Overflow: 96 tracks on 86 gcell edges, 0 edges short of tracks.
   ...
   [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
   Total          3516996        778213           22.13%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

==============================  ========================  ========================
Figure                          route_03                  route_04
==============================  ========================  ========================
Edges over capacity (GRT)       15                        0
First-route overflow, 1 round   780 tracks                96 tracks
Global-route wire length        591,666 um                547,437 um
Wire length (sign-off)          488,360 um                446,232 um
Hold buffers after the tree     795 (149 on macros)       582 (109 on macros)
Hold buffers after GRT          1,215 (263 on macros)     1,095 (246 on macros)
Router violations               0                         0
==============================  ========================  ========================

Sign-off
--------

The whole sign-off run with ``--record`` (commit 11df13b) passed, and
``runs/signoff.csv`` holds its figures. The verdict lines are in
``signoff_route_04.txt``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 948 s
   PASS  clocks       16 of 16 items passed, 1894 s
   PASS  routing      6 of 6 items passed, 1283 s
   PASS  drc          3 of 3 items passed, 2786 s
   SIGNOFF PASS dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ========================  ========================
Figure                          route_03                  route_04
==============================  ========================  ========================
Setup slack, func SS, TT, FF    +29.9, +149.3, +208.2 ps  +22.0, +192.0, +234.4 ps
Setup slack, shift SS, TT, FF   +649.4, +737.2, +784.5    +801.4, +835.4, +852.8 ps
Hold slack, SS, TT, FF          +33.6, +18.2, +10.3 ps    +31.1, +17.4, +9.8 ps
Clock skew (sign-off)           34.7 ps                   32.3 ps
Static IR drop                  0.93%                     0.94%
Power at the workload           67.5 mW                   67.4 mW
Placed cells                    47,137                    46,820
==============================  ========================  ========================

The worst functional setup path at SS stays inside a tap, from an operand
register to the multiplier's partial product. It lost 8 ps against route_03,
which is within the spread between placements, and the shift figures rose
because the reset pins' paths got shorter. The block still has 19 ps of setup
at SS once the late kit's wire capacitance is applied (run eco_01).
