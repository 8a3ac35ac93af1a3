fast_route_01: first routed layout of dpd_fast
==============================================

The first placement of run fast_place_01, in which the repair after placement
chose sizes and threshold voltages together, taken through clock trees,
routing, fill and GDS with the block's settings (``make fast-route`` at eight
threads, commit e470bc8), then the whole sign-off.

Result
------

The flow's own timing of the routed layout, on its extraction:

.. code-block:: text

   Worst slack at slow: setup 12.1 ps, hold 29.1 ps
   Worst slack at fast: setup 145.2 ps, hold 5.9 ps
   Hold buffers 1067, of which on macro inputs 167

The whole sign-off passed every check but ``record``, which had no row for the
new level yet:

.. code-block:: text

   SIGNOFF FAIL dpd_fast (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

======================================  =====================================
figure                                  sign-off
======================================  =====================================
setup, func SS / TT / FF                +15.0 / +101.4 / +144.7 ps
setup, shift SS / TT / FF               +687.0 / +731.3 / +754.0 ps
hold, SS / TT / FF                      +29.3 / +16.2 / +6.4 ps
static IR drop, VDD / VSS               1.04% (7.26 mV) / 0.88% (6.16 mV)
power at the workload                   75.6 mW
instances                               49,048
SLVT share (own check of the netlist)   11.3% (5,562)
router violations, DRC                  0, 0
mutants                                 29 of 30, 18 of 20
coverage                                99.43% lines, 99.34% branches
======================================  =====================================

Cause and fix
-------------

Timing closed at every stage, but with threshold voltage and size chosen
together the repairs took SLVT wherever it paid: 4,693 SLVT cells at
placement, 5,562 after the clock tree and global route, against 4,142 in the
synthesized netlist. The plan asks for LVT first and SLVT only where paths
still fail, because SLVT at SS and 100 C leaks about six times LVT and idle
power is measured there. Every setup repair of the grade now runs first with
the SLVT logic cells barred and may take SLVT only for what still fails
(``flow/lvt_first.tcl``, ``REPAIR_LVT_FIRST`` in ``flow/config_fast.mk``).
That layout is run fast_route_02.

The own checks were not run on this layout.
