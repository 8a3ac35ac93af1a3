rebuild_05: release run of release 1.3
======================================

Run rebuild_05 builds all six databases of release 1.3 from a clean clone of
commit 870c2fc with an empty build folder and an empty home folder, in one
``make signoff SIGNOFF_FLAGS=--release``: the five databases of release 1.2
(``dpd``, ``dpd_eco``, ``dpd_meco``, ``dpd_taps3``, ``dpd_taps3_meco``) and
the faster speed grade ``dpd_fast``. The block's routed layout is built
first, since the faster grade's sign-off holds its pins to it. Then two lanes
ran side by side, each sign-off at ``-j 4``: the block's three databases in
one, the derivative's two and then ``dpd_fast`` in the other. For each
database it runs the whole sign-off at the release bars, the project's own
checks and path reports, the equivalence proofs and the hand-off views.

The run was made on a newly set up machine with the same tools, and each
sign-off took 50 to 75 minutes there, against 26 to 37 minutes in rebuild_04.
The own checks slowed down in the same way, so the whole run took 5 h 10 min,
longer than the four and a half hours aimed at for release 1.2. The machine
had memory to spare (about 17 GB in use with two sign-offs running, of 47 GB),
so a third lane that starts ``dpd_fast`` once the block's routed layout exists
would save about an hour. That change to ``make signoff`` is left for the next
release, since this run is the release's record.

Time per stage
--------------

The two lanes ran side by side, so their columns overlap.

=========================================================  ========  ========
Stage, the block                                           Start     Time
=========================================================  ========  ========
late kit copy and the patched copy of version 2            12:49:00  0:46
``dpd``: synthesis to GDS                                  12:49:46  4:26
sign-off of ``dpd``                                        12:54:17  50:17
own checks, path reports, equivalence of ``dpd``           13:44:45  18:14
late kit ECO                                               14:02:59  0:46
sign-off of ``dpd_eco``                                    14:03:45  52:07
own checks, bounds, path reports, equivalence (ECO)        14:55:52  25:43
metal-only ECO and synthesis of the patched RTL            15:21:35  1:52
sign-off of ``dpd_meco``                                   15:23:27  65:09
own checks, bounds, paths, proofs, views (``dpd_meco``)    16:28:50  25:25
views of ``dpd`` and ``dpd_eco``, pictures                 16:54:15  4:52
end of the block's steps                                   16:59:07  4:10:07
=========================================================  ========  ========

=========================================================  ========  ========
Stage, the derivative and the faster grade                 Start     Time
=========================================================  ========  ========
``dpd_taps3``: synthesis to GDS and the placed DEF         12:54:12  6:08
sign-off of ``dpd_taps3``                                  13:00:20  59:57
own checks, paths, equivalence, views, unit picture        14:00:28  27:18
metal-only ECO and synthesis of the patched RTL            14:27:46  1:30
sign-off of ``dpd_taps3_meco``                             14:29:16  74:55
own checks, bounds, paths, proofs, views, picture          15:44:25  36:04
``dpd_fast``: synthesis to GDS and the placed DEF          16:20:29  8:57
sign-off of ``dpd_fast``                                   16:29:26  60:05
own checks, paths, equivalence, views, unit picture        17:29:44  28:57
end of the second lane                                     17:58:41  5:09:41
=========================================================  ========  ========

``make`` ended with exit 0 at 17:58:41, 5 h 10 min after the start.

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
   Verdict: EQUIVALENT (exit 0)                        (make equiv-meco-direct)
   SIGNOFF PASS dpd_taps3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   CHECKS PASS                                         (dpd_taps3, 0 banned cells)
   Verdict: EQUIVALENT (exit 0)                        (make taps3-equiv-route)
   SIGNOFF PASS dpd_taps3_meco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   ECO BOUNDS PASS                                     (0 cells changed)
   CHECKS PASS                                         (dpd_taps3_meco)
   Verdict: EQUIVALENT (exit 0)                        (make taps3-equiv-meco)
   Verdict: EQUIVALENT (exit 0)                        (make taps3-equiv-meco-direct)
   SIGNOFF PASS dpd_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   CHECKS PASS                                         (dpd_fast, 0 banned cells)
   Verdict: EQUIVALENT (exit 0)                        (make fast-equiv-route)
   VIEWS PASS: 14 views in .../build/views/dpd
   VIEWS PASS: 14 views in .../build/views/dpd_eco
   VIEWS PASS: 14 views in .../build/views/dpd_meco
   VIEWS PASS: 14 views in .../build/views/dpd_taps3
   VIEWS PASS: 14 views in .../build/views/dpd_taps3_meco
   VIEWS PASS: 14 views in .../build/views/dpd_fast
   make exit 0 at 17:58:41

Every sign-off ran in release mode (its report says so), and each check's
verdict is in ``signoff_rebuild_05.txt``, written by
``scripts/signoff_quote.py`` from the reports. The lock check is not
applicable in a clean checkout, since it compares the limits with a locked
copy that is not part of the repository. The record check, which compares
each run's figures with ``runs/signoff.csv``, passed in all six, so every
recorded figure of ``dpd_fast`` equals that of run fast_route_03. The
metal-only ECOs took the same spares as in release 1.2.

Each metal-only level was proved twice against the patched RTL: in two steps
(``make equiv-meco``, then the sign-off's ``equiv`` of the synthesized against
the routed netlist) and directly with the ECO's register binding (``make
equiv-meco-direct``), and each proof gave EQUIVALENT.

What reproduced
---------------

All five routed DEFs of release 1.2 are byte for byte those of rebuild_04, and
the faster grade's routed DEF is byte for byte that of a build of the same
commit in the working copy (``make fast-route`` at four threads):

==================  ===========================  ===================
database            earlier build                routed DEF, md5
==================  ===========================  ===================
``dpd``             rebuild_04, spares_01        7fe08e77...
``dpd_eco``         rebuild_04, spares_01        619dc1d0...
``dpd_meco``        rebuild_04, meco_01          dd3fc667...
``dpd_taps3``       rebuild_04, spares_01        fdacdf02...
``dpd_taps3_meco``  rebuild_04, meco_02          f3945772...
``dpd_fast``        working copy, 870c2fc        64c13344...
==================  ===========================  ===================

``scripts/gds_compare.py`` found the faster grade's GDS the same as the
working copy's apart from the dates of its 248 headers. Its own checks gave
fast_route_03's figures: skew 56.9, 47.3 and 42.7 ps at SS, TT and FF, SLVT
3.6% (1,792 of 49,780), idle 8.6%, 16 chains of 7,286 flops shifting, 52.2% at
the floorplan. The sign-off figures of ``dpd_fast`` are those of
fast_route_03. In ps, at
813.802 ps:

==============================  ===========================
figure                          ``dpd_fast``
==============================  ===========================
setup, func SS / TT / FF        +21.7 / +131.1 / +168.4
setup, shift SS / TT / FF       +695.7 / +736.6 / +757.1
hold, SS / TT / FF              +33.8 / +17.5 / +6.6 (both modes)
==============================  ===========================

The pictures drawn by ``make unit-image`` and ``meco-image`` are byte for
byte ``spares_01_units.png``, ``meco_01_spares.png`` and
``meco_02_spares.png``.

Not compared: the GDS files of release 1.2, since the earlier machine's build
folders are gone (their DEFs, from which each GDS is streamed, are the same),
the checks' own run times, and the path reports, which were only read for
their worst paths.

Release contents
----------------

``make signoff`` builds all of the release from a clean checkout and runs the
six sign-offs and all own checks, proofs and views, in two lanes side by
side: the block's three databases in one, the derivative's two and then
``dpd_fast`` in the other. Each database comes with these views:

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

``dpd_fast`` has the block's set of views, from ``make fast-views`` into
``build/views/dpd_fast/`` with the cell name ``dpd`` (``dpd.gds``,
``dpd_func_<corner>.lib`` and so on), timed with the late kit at 813.802 ps,
and its routed database in ``build/dpd_fast/route/``.

The release holds these parts of the repository:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - part
     - files
   * - RTL and testbench
     - ``rtl/*.sv``, with the derivative's top ``rtl/dpd_taps3.sv``, and ``tb/dpd_tb.sv`` with the reference model ``tb/dpd_model.sv``, runs listed in ``design.json`` and ``design_taps3.json``
   * - interface version 2
     - patches to the RTL, model and testbench in ``eco/v2/``, applied to a copy in ``build/v2/`` by ``make v2`` (``eco/v2.mk``), runs listed in ``design_meco.json``, ``design_taps3_meco.json`` and ``design_fast.json``, and the patch at gate level in ``eco/v2/patch.tcl``
   * - constraints by mode
     - ``constraints/dpd_func.sdc``, ``constraints/dpd_shift.sdc``, for every level; ``constraints/dpd_fast_func.sdc`` and ``dpd_fast_shift.sdc`` set the faster grade's period and read them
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
     - ``eco/meco.tcl`` (binding to spares), ``eco/meco_route.tcl`` (routing of the changed nets), ``eco/meco_splice.py``, ``eco/meco_load.tcl``, ``eco/mask_diff.py``, ``eco/meco.mk``, and ``eco/meco_ladder.py`` for the direct proof
   * - derivative
     - ``flow/taps3.mk`` (its make targets), ``flow/config_taps3.mk``
   * - faster speed grade
     - ``design_fast.json``, ``flow/fast.mk`` (its make targets), ``flow/config_fast.mk``, ``flow/lvt_first.tcl`` (repairs with SLVT barred first), ``flow/dpd_pins.tcl`` (the block's pins, written by ``scripts/pin_file.py``), ``scripts/sdc_inline.py``
   * - hand-off views
     - ``flow/views.mk`` and ``flow/views_*.tcl``
   * - sign-off
     - ``signoff/dpd.toml``, ``dpd_eco.toml``, ``dpd_meco.toml``, ``dpd_taps3.toml``, ``dpd_taps3_meco.toml``, ``dpd_fast.toml``, the locked limits ``signoff/*.limits.toml``
   * - own checks
     - ``scripts/checks.mk`` and the scripts it runs, bad cases in ``tests/cases/``, path reports by group (``scripts/path_groups.tcl``)
   * - release run tools
     - ``scripts/signoff_quote.py`` (the sign-off excerpts of a release run) and ``scripts/gds_compare.py`` (two GDS files compared apart from their dates)
