Run respin_01: the six databases after the basis shift and scan enable changes
==============================================================================

Two faults reached every database of release 1.3, so all six were built
again from synthesis. A ``BASIS_SHIFT`` write while samples flowed could give
branch conj(x|x|²) the old shift in I and the new one in Q, and ``scan_en``
was timed in no mode. The run built every level from an empty build folder at
commit e67eb93, each flow at eight threads and each metal-only ECO at four,
and signed each database off alone with ``--record`` at eight threads, one
after another, with the own checks, path reports, proofs and views beside the
next sign-off.

Basis shift split
-----------------

``rtl/dpd_basis.sv`` shifted the real half of branch 4 at ``valid_at[6]`` and
its imaginary half one edge later at ``valid_at[7]``, each reading the live
``shift_amount``. A write that reached ``shift_amount`` between those edges
split the sample. The imaginary half now uses ``shift4_held``, five bits taken
with the real half at ``valid_at[6]``. Branch 1 shifts both halves at
``valid_at[6]`` and branches 0, 2 and 3 at ``valid_at[7]``, and the step size,
capture settings and run set are latched, so no other live register is read
twice for one sample.

The new test ``shift_write`` runs after the registers test in every level's
bench. On the previous RTL it failed for branch 4 in 4 of its 8 write phases,
always at the sample accepted 3 cycles before the write's address handshake:

.. code-block:: text

   ERROR cycle 13330: branch 4: TX sample 35c6927b (I 13766, Q -28037) of cycle 13258,
     write accepted at 13261: expected 30e06380 (I 12512, Q 25472) (old) or 187031c0
     (I 6256, Q 12736) (new), seen 30e031c0 (I 12512, Q 12736)
   BENCH FAIL: 4 errors in test registers

It passes on the mended RTL at two and three taps and with version 2. The run
count stays at the sign-off's limit of twelve, because the test rides on the
registers run (``+shift_write``) rather than taking a run of its own.

Scan enable
-----------

``constraints/dpd_shift.sdc`` held ``scan_en`` at 1 and ``dpd_func.sdc`` at 0
by case analysis, so no path started at the port in either mode. The shift
constraints now time it as an input with the scan ports' 2 ns input delay at
5 ns. The flow keeps its setup false path from ``scan_en`` in the functional
repair, where the 904 ps period is not the path's, and the path reports now
give the latest and earliest ``scan_en`` paths in the shift mode. The port's
buffer tree, built by the flow's electrical repair, meets both with room:

=====================================  ==========  ==========  ==========
``scan_en`` in the shift mode          ``dpd``     taps3       fast
=====================================  ==========  ==========  ==========
latest arrival after the pin, SS       1,403 ps    1,618 ps    1,007 ps
latest arrival after the pin, FF       708 ps      797 ps      498 ps
earliest arrival after the pin, SS     513 ps      619 ps      386 ps
earliest arrival after the pin, FF     253 ps      315 ps      207 ps
setup slack at SS                      +1,474.5    +1,258.5    +1,847.9
hold slack at FF                       +236.4      +301.0      +200.0
=====================================  ==========  ==========  ==========

The figures are from ``make paths`` (``taps3-paths``, ``fast-paths``) on
each base, in ps. The shift mode's worst setup path is the reset pin's
bound, not ``scan_en``.

The shift views now carry ``scan_en`` setup and hold arcs (setup 1,526 ps
and hold 58 ps at SS for ``dpd``), so the views check's comparison of the two
modes failed on the worst setup (216.08 against 1,525.99 ps). The check now
leaves ``scan_en`` out of that comparison, requires its arcs in every shift
model and refuses them in a functional one. On copies of ``dpd``'s views with
the shift models taken from the functional ones it reported ``has no scan_en
setup_rising arc``, and with the functional models taken from the shift ones
``has a scan_en setup_rising arc, which its constraints rule out``.

Pins
----

Placed afresh by the pin placer, ``dpd``'s first layout of the new netlist
moved 66 pins off release 1.2's positions: the scan group by 0.19 um along
the north edge and the TX output group by 1.25 um along the east edge. The
chip plans with the old positions, so ``dpd`` and ``dpd_taps3`` now read files
of them, as ``dpd_fast`` already did (``flow/dpd_pins.tcl``, and
``flow/dpd_taps3_pins.tcl`` written from the derivative's routed DEF of
release 1.3, md5 fdacdf02). Every routed database of this run has release
1.2's pins, by ``scripts/pin_file.py`` on its routed DEF.

Metal-only ECO on the new base
------------------------------

On the new ``dpd_eco`` the first route of the changed nets left four faults
(corner spacing and line-end spacing on M2) at pin B1 of
``u_sequencer._504_``, on the tapped net ``u_sequencer._164_``, which the ECO
had stripped and routed afresh in a dense sequencer cluster. Keeping the
wiring of the 223 nets that only gain pins left one line-end fault at the
same pin, where the router still had to move the old way in:

.. code-block:: text

   violation type: Lef58EolKeepOut
     srcs: net:u_sequencer._164_ net:u_sequencer._238_
     bbox = (111.3350, 42.7320) - (111.3610, 42.7500) on Layer M2

A trial that held the other nets as unroutable nets instead of blockages ran
12 minutes and stopped on pins without access points. The ECO now keeps the
wiring of nets that only gain pins and, when faults remain, routes once more
with the held nets at them movable (``eco/meco_neighbours.py``: the nets with
a wire within 0.1 um of a fault, wired on M1 to M5 alone). Here that took
``u_sequencer._051_``, ``_237_``, ``_238_`` and ``_240_`` and routed clean. A
design rule check of the final layout in a 20 x 16 um box around the spot
found the same two markers as in the base, none on a changed net. The
derivative's ECO routed clean at the first try.

The first whole sign-off of ``dpd_meco`` failed its electrical check on one
pin:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst spare_051_nor2_0/B 0.3555 ns (at most 0.32)

That is the end of the ID word's net, 163 um from one spare BUFx2 in the AXI
corner to the registers' corner, a third of it on M2. A second buffer midway
was refused, because no spare group lies between x = 49 and 173 um beside the
store macros, and two inverters were refused for the same reason. The ECO now
keeps every changed net that spans more than 60 um on M4 and M5, whose wider
wires have less resistance. The ID word's net then ran 158 um on M4 and 8 um
on M5, and the next whole sign-off passed.

Derivative's metal-only change: not signed off
----------------------------------------------

On the new ``dpd_taps3`` base, ``u_dpd.u_combiner._00074_``
(``total_real[18]``), which the clip detection taps, runs on M6. The router
routes a net with wire above its top layer anew, so keeping its wiring still
removed 3 M6 and 2 V5 shapes. Routing with every signal layer and a layer
range on each changed net instead added 20 M6, 2 V6 and 3 M7 shapes, so that
form was dropped. The level's ``[frozen]`` table now holds V6 to M9, and its
masks are M1 to M6 and V1 to V5.

Its whole sign-off then failed on setup and slew:

.. code-block:: text

   fail setup/func/SS: -0.070536 ns (at least 0), spare_056_flop_0/QN to
     u_dpd.u_regs.response_data[6]$_DFFE_PP_/D; 3 of 18762 endpoints miss, by 0.158 ns in all
   fail slew/func/SS: 2 pins over; worst spare_058_nor2_1/B 0.3621 ns (at most 0.32),
     spare_064_nor2_1/B 0.3469 ns (at most 0.32)

The derivative's die is 11 um wider, and the spares beside ``u_regs`` in its
north-east corner are used up. The CLIP_COUNT word crosses 166 um from the
AXI corner on M4 and M5 and reaches its NOR2 at 347 ps of slew, which slows
that gate to 213 ps, and the count select NOR2 of bit 6 sits 37 um from its
register. The run-idle net from the sequencer to the refusal gate is the
other slew. Repeaters along either net were not tried: the only free spares
on the way lie below the store macros, about 51 um from the straight route,
just beyond the ECO's 50 um reach, and two more gates would add about the
delay that the slew costs now. A probe outside the committed flow
gave the long nets wires of twice the width on M4 and M5, and made both
worse (setup -93.2 ps, slew 382 ps): the single spare drivers, not the
wires' resistance, limit them. The fix planned is to decode the three
words from ``u_regs``' own copy of the request address, beside the
registers, so that no word crosses the die. That changes the patch of both
levels and was left for the next run. The misses are listed in
``signoff/pending``. Every other check of this level passed, among them
``frozen``, ``equiv``, DRC and LVS.

Verdicts
--------

The own checks (``make checks``, ``checks-eco``, ``checks-meco`` and their
``taps3-`` and ``fast-`` forms), path reports, proofs and views of every level
passed, the metal-only levels' bounds with 0 cells changed.

.. code-block:: text

   SIGNOFF PASS dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_taps3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL dpd_taps3_meco (not signed off): 27 passed; failed: slack, electrical;
     not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   CHECKS PASS                  (all six)
   ECO BOUNDS PASS              dpd_eco 1 of 52,302 instances changed; dpd_meco, dpd_taps3_meco 0
   Verdict: EQUIVALENT (exit 0) (equiv-route, equiv-eco, equiv-meco, equiv-meco-direct, taps3-equiv-route,
                                 taps3-equiv-meco, taps3-equiv-meco-direct, fast-equiv-route)
   VIEWS PASS: 14 views         (all six)

The first ``dpd_meco`` sign-off, on the ECO before its long nets were kept
to M4 and M5, failed its electrical check, as told above. Each run wrote its
figures into ``runs/signoff.csv`` with ``--record``, so the record check was
not applicable, and the lock check passed in each. The rebuild of ``dpd``
from its floorplan, which make started once a comment in the floorplan
script had changed, gave the same routed DEF (sha256 cc1d78d6...), and the
late kit and metal-only ECOs then gave the same DEFs again (0fa464d0...,
b67e9dec...).

Before and after
----------------

Against release 1.3 (runs spares_01, meco_01, meco_02 and fast_route_03).
Slack and IR are sign-off figures. Skew, SLVT, idle share and chains come
from the own checks.

================================  ===========================  ===========================
``dpd``                           release 1.3 (spares_01)      respin_01
================================  ===========================  ===========================
Setup, func SS, TT, FF            +24.9, +189.8, +233.0 ps     +20.2, +182.0, +231.2 ps
Setup, shift SS                   +805.1 ps                    +724.7 ps
Hold, SS, TT, FF                  +31.0, +17.5, +9.6 ps        +24.3, +15.5, +8.9 ps
Cell area (standard cells)        6,843.2 um²                  6,881.0 um²
Power at the workload (TT)        67.58 mW                     67.72 mW
Static IR drop, VDD and VSS       0.94% and 0.79%              0.94% and 0.79%
Skew, SS, TT, FF                  60.4, 51.2, 46.6 ps          65.1, 51.7, 45.4 ps
SLVT share                        5.8%                         5.9%
Idle share of full load           8.6%                         9.0%
Scan chains                       15 x 470-484 + 122           15 x 472-486 + 122
Instances (logic and flops)       47,540                       48,092
================================  ===========================  ===========================

================================  ===========================  ===========================
``dpd_eco`` (late kit ECO)        release 1.3 (spares_01)      respin_01
================================  ===========================  ===========================
Cells changed by the ECO          1 resized                    1 resized
Setup, func SS, TT, FF            +22.1, +187.9, +231.7 ps     +21.3, +178.4, +229.3 ps
Hold, SS, TT, FF                  +31.3, +17.8, +9.8 ps        +24.8, +16.0, +9.3 ps
Power at the workload (TT)        67.74 mW                     67.88 mW
Skew, SS, TT, FF                  61.5, 52.2, 47.6 ps          65.7, 52.2, 45.9 ps
================================  ===========================  ===========================

================================  ===========================  ===========================
``dpd_meco`` (metal-only)         release 1.3 (meco_01)        respin_01
================================  ===========================  ===========================
Spares taken                      181                          180
Nets rerouted                     255                          257
Masks changed                     M1 to M5, V1 to V4           M1 to M5, V1 to V4
Setup, func SS, TT, FF            +21.2, +187.9, +231.7 ps     +21.3, +178.4, +229.3 ps
Hold, SS, TT, FF                  +31.3, +17.8, +9.8 ps        +24.9, +16.1, +9.4 ps
Static IR drop at the workload    0.94%, 0.79% at 67.7 mW      0.94%, 0.79% at 67.9 mW
================================  ===========================  ===========================

================================  ===========================  ===========================
``dpd_taps3``                     release 1.3 (spares_01)      respin_01
================================  ===========================  ===========================
Setup, func SS, TT, FF            +34.3, +184.5, +230.6 ps     +36.7, +178.6, +226.9 ps
Setup, shift SS                   +665.9 ps                    +654.8 ps
Hold, SS, TT, FF                  +25.8, +13.7, +7.6 ps        +29.6, +16.3, +8.9 ps
Power at the workload (TT)        74.1 mW                      73.7 mW
Static IR drop, VDD and VSS       1.09% and 1.08%              1.09% and 1.08%
Skew, SS, TT, FF                  39.6, 31.4, 28.5 ps          58.7, 48.8, 44.0 ps
SLVT share                        7.6%                         7.1%
Idle share of full load           8.0%                         7.5%
Scan chains                       15 x 577-589 + 122           15 x 579-588 + 122
Instances (logic and flops)       62,039                       61,437
================================  ===========================  ===========================

================================  ===========================  ===========================
``dpd_taps3_meco`` (metal-only)   release 1.3 (meco_02)        respin_01
================================  ===========================  ===========================
Spares taken                      178                          178
Nets rerouted                     254                          253
Masks changed                     M1 to M5, V1 to V4           M1 to M6, V1 to V5
Setup, func SS, TT, FF            +34.3, +184.9, +230.8 ps     -70.5, +178.5, +226.7 ps
Hold, SS, TT, FF                  +25.9, +13.8, +7.6 ps        +30.0, +16.3, +8.9 ps
Pins over the slew limit          none                         2 (362 and 347 ps)
================================  ===========================  ===========================

================================  ===========================  ===========================
``dpd_fast`` (813.802 ps)         release 1.3 (fast_route_03)  respin_01
================================  ===========================  ===========================
Setup, func SS, TT, FF            +21.7, +131.1, +168.4 ps     +24.8, +119.7, +161.1 ps
Setup, shift SS                   +695.7 ps                    +691.4 ps
Hold, SS, TT, FF                  +33.8, +17.5, +6.6 ps        +30.7, +17.6, +10.0 ps
Power at the workload (TT)        75.92 mW                     75.77 mW
Static IR drop, VDD and VSS       1.04% and 0.88%              1.04% and 0.88%
Skew, SS, TT, FF                  56.9, 47.3, 42.7 ps          56.9, 45.5, 40.1 ps
SLVT share                        3.6%                         3.6%
Idle share of full load           8.6%                         8.7%
Scan chains                       15 x 471-487 + 122           15 x 471-486 + 122
Instances (logic and flops)       49,780                       48,828
================================  ===========================  ===========================

The derivative's skew rose by 19 ps at SS, within the 80 ps limit. Its
cause was not looked into.

Not done
--------

- ``dpd_taps3_meco`` is not signed off (above, and ``signoff/pending``).
- The release's ``make signoff`` from a clean checkout was not run. Every
  database here was built in the working copy, from an empty build folder.
- DRC ran on the sign-off's default draw of a fifth of the die in each level.
- The layouts of this run were not compared with release 1.3's, since every
  netlist changed. Only their pins were, and they are equal.
- The derivative's larger skew was not looked into.
