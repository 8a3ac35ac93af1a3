route_03: two taps per branch, first whole sign-off pass
=========================================================

The block was rebuilt from synthesis with ``TAPS`` = 2, chosen because its
placed count (50,700 components) lies nearer the planned 50,000 than that of
three taps (62,341). The floorplan, grid, tree and routing scripts are those of
route_02, so the core shrank with the synthesized area to 204.4 x 136.1 um.

Global route ended with 15 gcell edges one track over the adjusted capacity,
all with free tracks, the tightest at the TX capture channel:

.. code-block:: text

   [INFO GRT-9010] 15 gcell edges exceed the adjusted capacity by 15 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (68.4, 13.7) (70.7, 16.0) um: 109% of what detailed routing can fill; 2.1% of the die is above 100%.

Detailed routing finished with no violation. The whole sign-off run, with
``--record``, gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ========================  ========================
Figure                          route_02 (3 taps)         route_03 (2 taps)
==============================  ========================  ========================
Setup slack, func SS            +18.2 ps                  +29.9 ps
Setup slack, func TT, FF        +159.7, +215.5 ps         +149.3, +208.2 ps
Hold slack, SS, TT, FF          +25.9, +15.4, +9.0 ps     +33.6, +18.2, +10.3 ps
Clock skew (sign-off)           35 ps                     34.7 ps
Static IR drop                  1.09%                     0.93%
Power at the workload           73.0 mW                   67.5 mW
Placed cells                    58,620                    47,137
Core                            215.1 x 143.1 um          204.4 x 136.1 um
Tracks over capacity (GRT)      29                        15
Hold buffers after GRT          759 (172 on macros)       1,215 (263 on macros)
==============================  ========================  ========================

In shift mode the worst setup figure (+649 ps at SS) is that of the reset
pins' bounded delay. The worst functional paths of this run were not read
path by path. The global
router's 15 edges over capacity stay open against the rule of no overflow
before detailed routing. The figures of this run are in ``signoff.csv``.
