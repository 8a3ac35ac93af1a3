rebuild_03: release run of release 1.1
======================================

Run rebuild_03 builds all three databases from a clean checkout of commit
88976db with an empty build folder, in one ``make signoff
SIGNOFF_FLAGS=--release``: the block ``dpd``, its late kit ECO and the
derivative ``dpd_taps3``. For each it runs the whole sign-off at the release
bars, the project's own checks and path reports, an equivalence proof of the
routed netlist against the RTL, and the hand-off views. It is the release run
of release 1.1.

The first attempt
-----------------

The first attempt, from commit 2074885, stopped after 1 h 14 min:

.. code-block:: text

   14:28:59 SIGNOFF PASS dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   14:38:41 CHECKS PASS
   15:03:27 SIGNOFF PASS dpd_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   15:03:42 ECO BOUNDS PASS
   15:12:16 CHECKS PASS
   15:12:35 make[1]: *** No rule to make target '/dpd.def', needed by 'equiv-eco'.  Stop.

The new ``equiv-eco`` target stood in the root Makefile, ahead of the make
include that defines the ECO's folder, so its prerequisite was expanded with
that folder empty. It had not been run before the release run. Commit 88976db
moves it into ``eco/eco.mk``, and the release was run again from a new clean
checkout. The block's routed DEF of the first attempt was already byte for
byte that of rebuild_02.

Time per stage
--------------

=====================================================  ========  ========
Stage                                                  Start     Time
=====================================================  ========  ========
``dpd``: synthesis to GDS and the placed DEF           15:32:08  2:30
sign-off of ``dpd``                                    15:34:38  26:31
own checks, path reports, equivalence of ``dpd``       16:01:09  9:36
late kit copy and ECO                                  16:10:45  0:45
sign-off of the ECO                                    16:11:30  30:18
own checks, bounds, path reports, equivalence (ECO)    16:41:48  10:26
views of ``dpd`` and the ECO, unit picture             16:52:14  1:39
``dpd_taps3``: synthesis to GDS and the placed DEF     16:53:53  3:03
sign-off of ``dpd_taps3``                              16:56:56  34:14
own checks, paths, equivalence, views (``dpd_taps3``)  17:31:10  16:44
total                                                  15:32:08  2:15:46
=====================================================  ========  ========

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   CHECKS PASS
   Verdict: EQUIVALENT (exit 0)                        (make equiv-route)
   SIGNOFF PASS dpd_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   ECO BOUNDS PASS
   CHECKS PASS
   Verdict: EQUIVALENT (exit 0)                        (make equiv-eco)
   VIEWS PASS: 14 views in .../build/views/dpd
   VIEWS PASS: 14 views in .../build/views/dpd_eco
   SIGNOFF PASS dpd_taps3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   CHECKS PASS                                         (dpd_taps3, 0 banned cells)
   Verdict: EQUIVALENT (exit 0)                        (make taps3-equiv-route)
   VIEWS PASS: 14 views in .../build/views/dpd_taps3
   make exit 0 at 17:47:54

Every verdict line is in ``signoff_rebuild_03.txt``. The lock check is not
applicable in a clean checkout, since it compares the limits with a locked
copy that is not part of the repository. The record check compared the
figures of each run with ``runs/signoff.csv``.

What reproduced
---------------

The routed DEFs are byte for byte those of the earlier runs: the block's
that of rebuild_02 and route_04 (md5 25bb2a5e...), the ECO's that of rebuild_02
and eco_01 (ec3fb597...), and the derivative's that of taps3_route_03
(6d9eb207...). So every sign-off figure repeats, and ``runs/signoff.csv``
was not written again.

==================================  ===========================  ===========================
Figure                              ``dpd``, ECO (rebuild_02)    rebuild_03
==================================  ===========================  ===========================
Setup, func SS, TT, FF              +22.0, +192.0, +234.4 ps     +22.0, +192.0, +234.4 ps
Hold, SS, TT, FF                    +31.1, +17.4, +9.8 ps        +31.1, +17.4, +9.8 ps
ECO setup, func SS, TT, FF          +22.6, +190.0, +233.5 ps     +22.6, +190.0, +233.5 ps
ECO hold, SS, TT, FF                +31.1, +17.7, +9.9 ps        +31.1, +17.7, +9.9 ps
Power, block and ECO                67.43 and 67.59 mW           67.43 and 67.59 mW
ECO bounds                          19 resized, 0.04%            19 resized, 0.04%
==================================  ===========================  ===========================

==================================  ===========================  ===========================
Figure, ``dpd_taps3``               taps3_route_03               rebuild_03
==================================  ===========================  ===========================
Setup, func SS, TT, FF              +34.0, +169.7, +222.4 ps     +34.0, +169.7, +222.4 ps
Setup, shift SS, TT, FF             +721.2, +783.4, +817.0 ps    +721.2, +783.4, +817.0 ps
Hold, SS, TT, FF                    +27.4, +16.9, +9.7 ps        +27.4, +16.9, +9.7 ps
Die                                 32,336 um²                   32,336 um²
Power at the workload               73.44 mW                     73.44 mW
Static IR drop, VDD and VSS         1.09% and 1.08%              1.09% and 1.08%
Skew, SS, TT, FF                    66.9, 49.5, 40.6 ps          66.9, 49.5, 40.6 ps
SLVT share, idle share              7.9%, 6.6%                   7.9%, 6.6%
==================================  ===========================  ===========================

The own checks passed on all three layouts, with the figures of the runs
before, and each routed netlist was proved equal to the RTL. The views of all
three databases passed their read-back. Not compared: the GDS files, which
differ in the time written into their headers.
