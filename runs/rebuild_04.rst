rebuild_04: release run of release 1.2
======================================

Run rebuild_04 builds all five databases of release 1.2 from a clean clone of
commit 7f38090 with an empty build folder, in one ``make signoff
SIGNOFF_FLAGS=--release``: the block ``dpd``, its late kit ECO ``dpd_eco`` and
that database's metal-only change to interface version 2 ``dpd_meco``, and
the derivative ``dpd_taps3`` with its metal-only change ``dpd_taps3_meco``.
The block's three and the derivative's two ran side by side, each sign-off at
``-j 4``. For each database it runs the whole sign-off at the release bars,
the project's own checks and path reports, the equivalence proofs and the
hand-off views. It is the release run of release 1.2.

The first attempt
-----------------

The first attempt, from a clean clone of commit d409878, stopped after
56 minutes:

.. code-block:: text

   02:36:18 SIGNOFF PASS dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   02:42:33 SIGNOFF PASS dpd_taps3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   03:00:26 CHECKS PASS
   03:00:59 ERROR: RuntimeError: Unable to open file: .../build/flow/results/asap7/dpd/eco//6_final.def (errno=2) in Layout.read
   03:00:59 make[2]: *** [eco/eco.mk:61: build/eco/dpd.def] Error 2

``make signoff`` ran the two products under a make job server of two jobs,
and every sub-make inherited it. The ECO's step ``do-6_report do-gds`` calls
two targets of the flow's Makefile that carry no order between them, so the
GDS stream started before the final report had written the DEF. The working
copy had built each step without a job server, so the race had not shown.
Commit 7f38090 runs every call of the flow's Makefile at ``-j 1`` and each
product's steps in sub-makes at ``-j 1``, with only the two products side by
side. ``make -j 2 eco`` in the stopped clone then wrote the ECO's DEF
identical to the working copy's (md5 619dc1d0...), and the release was run
again from a new clean clone. The routed DEFs that the first attempt had
written, those of ``dpd``, ``dpd_taps3`` and ``dpd_taps3_meco``, were already
byte for byte those below.

Time per stage
--------------

The block and the derivative ran side by side, so the two columns overlap.

=========================================================  ========  ========
Stage, the block                                           Start     Time
=========================================================  ========  ========
late kit copy and the patched copy of version 2            03:19:40  0:27
``dpd``: synthesis to GDS and the placed DEF               03:20:07  2:26
sign-off of ``dpd``                                        03:22:33  26:00
own checks, path reports, equivalence of ``dpd``           03:48:33  10:21
late kit ECO                                               03:58:54  0:26
sign-off of ``dpd_eco``                                    03:59:20  28:45
own checks, bounds, path reports, equivalence (ECO)        04:28:05  12:11
metal-only ECO and synthesis of the patched RTL            04:40:16  0:47
sign-off of ``dpd_meco``                                   04:41:03  29:14
own checks, bounds, paths, proof, views (``dpd_meco``)     05:10:17  12:21
views of ``dpd`` and ``dpd_eco``, pictures                 05:22:38  1:43
total                                                      03:19:40  2:04:41
=========================================================  ========  ========

=========================================================  ========  ========
Stage, the derivative                                      Start     Time
=========================================================  ========  ========
``dpd_taps3``: synthesis to GDS and the placed DEF         03:20:07  2:53
sign-off of ``dpd_taps3``                                  03:23:00  30:51
own checks, paths, equivalence, views, unit picture        03:53:51  15:58
metal-only ECO and synthesis of the patched RTL            04:09:49  0:49
sign-off of ``dpd_taps3_meco``                             04:10:38  36:52
own checks, bounds, paths, proof, views, picture           04:47:30  17:49
end of the derivative's steps                              05:05:19  1:45:39
=========================================================  ========  ========

``make`` ended with exit 0 at 05:24:21, 2 h 5 min after the start, well
inside the four and a half hours that the release allows.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   CHECKS PASS                                         (dpd)
   Verdict: EQUIVALENT (exit 0)                        (make equiv-route)
   SIGNOFF PASS dpd_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   ECO BOUNDS PASS
   CHECKS PASS                                         (dpd_eco)
   Verdict: EQUIVALENT (exit 0)                        (make equiv-eco)
   SIGNOFF PASS dpd_meco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   ECO BOUNDS PASS                                     (0 cells changed)
   CHECKS PASS                                         (dpd_meco)
   Verdict: EQUIVALENT (exit 0)                        (make equiv-meco)
   SIGNOFF PASS dpd_taps3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   CHECKS PASS                                         (dpd_taps3, 0 banned cells)
   Verdict: EQUIVALENT (exit 0)                        (make taps3-equiv-route)
   SIGNOFF PASS dpd_taps3_meco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   ECO BOUNDS PASS                                     (0 cells changed)
   CHECKS PASS                                         (dpd_taps3_meco)
   Verdict: EQUIVALENT (exit 0)                        (make taps3-equiv-meco)
   VIEWS PASS: 14 views in .../build/views/dpd
   VIEWS PASS: 14 views in .../build/views/dpd_eco
   VIEWS PASS: 14 views in .../build/views/dpd_meco
   VIEWS PASS: 14 views in .../build/views/dpd_taps3
   VIEWS PASS: 14 views in .../build/views/dpd_taps3_meco
   make exit 0 at 05:24:21

Every sign-off ran in release mode (its report says so), and each check's
verdict is in ``signoff_rebuild_04.txt``, written by
``scripts/signoff_quote.py`` from the reports, since the two products'
printed rows interleave in the log. The lock check is not applicable in a
clean checkout, since it compares the limits with a locked copy that is not
part of the repository; the record check, which compares each run's figures
with ``runs/signoff.csv``, passed in all five. The metal-only ECOs took the
same spares as in the working copy: 181 of 988 for ``dpd_meco`` (255 nets
changed) and 178 of 1,254 for ``dpd_taps3_meco`` (254 nets).

What reproduced
---------------

All five routed DEFs are byte for byte those of the working-copy runs
spares_01, meco_01 and meco_02:

==================  ===========================  ===================
database            run                          routed DEF, md5
==================  ===========================  ===================
``dpd``             spares_01                    7fe08e77...
``dpd_eco``         spares_01                    619dc1d0...
``dpd_meco``        meco_01                      dd3fc667...
``dpd_taps3``       spares_01                    fdacdf02...
``dpd_taps3_meco``  meco_02                      f3945772...
==================  ===========================  ===================

So every sign-off figure repeats: each run's report gives the same figures as
the working copy's, all but the simulator's run time, which is not a figure
of the design. In ps, functional mode:

==================  ===========================  ===========================
database            setup, SS / TT / FF          hold, SS / TT / FF
==================  ===========================  ===========================
``dpd``             +24.9 / +189.8 / +233.0      +31.0 / +17.5 / +9.6
``dpd_eco``         +22.1 / +187.9 / +231.7      +31.3 / +17.8 / +9.8
``dpd_meco``        +21.2 / +187.9 / +231.7      +31.3 / +17.8 / +9.8
``dpd_taps3``       +34.3 / +184.5 / +230.6      +25.8 / +13.7 / +7.6
``dpd_taps3_meco``  +34.3 / +184.9 / +230.8      +25.9 / +13.8 / +7.6
==================  ===========================  ===========================

The own checks' logs of the skew, idle power and scan shift checks of all
five layouts differ from the working copy's only in folder names and run
times. The hand-off views are the same files but for the GDS, whose library
and structure headers carry the time they were written:
``scripts/gds_compare.py``, which zeroes those dates and compares the rest,
found each of the five GDS files the same as the working copy's (232 headers
for the block's, 250 for the derivative's), and it prints ``GDS DIFFER`` for
``dpd_eco`` against ``dpd_meco``. The pictures drawn by ``make unit-image``
and ``meco-image`` are byte for byte ``spares_01_units.png``,
``meco_01_spares.png`` and ``meco_02_spares.png``.

Nothing failed to reproduce. Not compared: the checks' own run times, and the
path reports, which were only read for their worst paths.

Release contents
----------------

``make signoff`` builds all of the release from a clean checkout and runs the
five sign-offs and all own checks, proofs and views, the block and the
derivative side by side. Each database comes with these views:

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - view
     - ``dpd``, ``dpd_eco``, ``dpd_meco``
     - ``dpd_taps3``, ``dpd_taps3_meco``
   * - GDS, LEF, netlist, SDC
     - ``make views``, ``views-eco``, ``views-meco`` into ``build/views/dpd/``, ``dpd_eco/``, ``dpd_meco/`` (``dpd.gds``, ``dpd.lef``, ``dpd.v``, ``dpd.sdc``)
     - ``make taps3-views``, ``taps3-views-meco`` into ``build/views/dpd_taps3/``, ``dpd_taps3_meco/`` (``dpd_taps3.gds`` and so on)
   * - Liberty, functional and scan shift, at SS, TT and FF
     - ``dpd_func_<corner>.lib``, ``dpd_shift_<corner>.lib``, the ECO levels timed with the late kit
     - ``dpd_taps3_func_<corner>.lib``, ``dpd_taps3_shift_<corner>.lib``, late kit
   * - SPEF at SS, TT and FF
     - ``dpd_<corner>.spef``
     - ``dpd_taps3_<corner>.spef``
   * - the chip's derates for the models
     - ``dpd_derate.tcl``
     - ``dpd_taps3_derate.tcl``
   * - routed database and DEF
     - ``build/route/``, ``build/eco/``, ``build/dpd_meco/route/``
     - ``build/dpd_taps3/route/``, ``build/dpd_taps3_meco/route/``

The release holds these parts of the repository:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - part
     - files
   * - RTL and testbench
     - ``rtl/*.sv``, with the derivative's top ``rtl/dpd_taps3.sv``, and ``tb/dpd_tb.sv`` with the reference model ``tb/dpd_model.sv``, runs listed in ``design.json`` and ``design_taps3.json``
   * - interface version 2
     - patches to the RTL, model and testbench in ``eco/v2/``, applied to a copy in ``build/v2/`` by ``make v2`` (``eco/v2.mk``), runs listed in ``design_meco.json`` and ``design_taps3_meco.json``, and the patch at gate level in ``eco/v2/patch.tcl``
   * - constraints by mode
     - ``constraints/dpd_func.sdc``, ``constraints/dpd_shift.sdc``, for every level
   * - synthesis
     - ``tools/synth.tcl``, called from ``tools/tools.mk``
   * - scan
     - ``flow/scan_replace.tcl`` (scan flops after the floorplan), ``flow/scan_stitch.tcl`` (chains by location)
   * - floorplan and power grid
     - ``flow/floorplan.tcl``, ``flow/pdn.tcl``, settings in ``flow/config.mk`` and, for the derivative, ``flow/config_taps3.mk``
   * - placement and spares
     - ``flow/detail_place_prepare.tcl``, ``flow/spare_cells.tcl``, ``flow/repair_place.tcl``
   * - clock tree
     - ``flow/cts_prepare.tcl``, ``flow/cts_finish.tcl``, ``flow/hold_buffers.tcl``
   * - routing and final views
     - ``flow/global_route_layers.tcl``, ``flow/final_prepare.tcl``, ``flow/final_timing.tcl``
   * - late kit and ECO
     - ``eco/latekit.py``, ``eco/eco.tcl``, ``eco/check_eco.py``, ``eco/eco.mk``
   * - metal-only ECO
     - ``eco/meco.tcl`` (binding to spares), ``eco/meco_route.tcl`` (routing of the changed nets), ``eco/meco_splice.py``, ``eco/meco_load.tcl``, ``eco/mask_diff.py``, ``eco/meco.mk``
   * - derivative
     - ``flow/taps3.mk`` (its make targets), ``flow/config_taps3.mk``
   * - hand-off views
     - ``flow/views.mk`` and ``flow/views_*.tcl``
   * - sign-off
     - ``signoff/dpd.toml``, ``dpd_eco.toml``, ``dpd_meco.toml``, ``dpd_taps3.toml``, ``dpd_taps3_meco.toml``, the locked limits ``signoff/*.limits.toml``
   * - own checks
     - ``scripts/checks.mk`` and the scripts it runs, bad cases in ``tests/cases/``
   * - release run tools
     - ``scripts/signoff_quote.py`` (the sign-off excerpts of a release run) and ``scripts/gds_compare.py`` (two GDS files compared apart from their dates)
