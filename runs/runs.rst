Runs
====

Every run of the block's RTL through the flow, in order. Slacks are in ps in
functional mode, with 5% derates and the specification's uncertainties. WNS and
TNS are at the slow corner (SS, 0.63 V, 100 C). Hold is at the slow corner with
ideal clocks before the clock tree, and at the fast corner (FF) after it.
Routed runs are timed by sign-off on its own extraction, the others by the
flow's estimates. Overflow is that of the timing-driven global placement up to
the clock tree, and then the tracks over the global router's adjusted
capacity. Area is the report's design area, cells and macros together.

==========  ==================================  ============  =======  =========  =====  ========  ====  =========
Run         Change                              Stage         WNS      TNS        Hold   Overflow  DRC   Area um2
==========  ==================================  ============  =======  =========  =====  ========  ====  =========
place_01    first placement of the RTL          placement     -443.1   -84,866.8  -9.0   0.098     n/a   17,259
place_02    timing repair after placement       placement     +17.7    0          +0.3   0.098     n/a   17,204
place_03    repair held to the allowed cells    placement     +7.2     0          +0.3   0.098     n/a   17,510
place_04    wider mesh spacing, narrower        placement     +21.0    0          +6.2   0.098     n/a   17,394
            clean-up at the scan ports
cts_01      placement regions removed before    clock tree    n/a      n/a        n/a    n/a       n/a   n/a
            the tree
cts_02      macro clock buffers, AXI root       clock tree    +15.7    0          +10.0  n/a       n/a   n/a
            pads, hold repair at two corners
route_01    first routed layout, store channel  GDS           +29.0    0          +7.8   21        0     17,334
            35 um, M6 and M7 adjusted 15%
route_02    port buffers put back and held      GDS           +18.2    0          +9.0   29        0     17,340
route_03    two taps per branch, sign-off pass  GDS           +29.9    0          +10.3  15        0     15,496
route_04a   regions end with global placement,  GDS           n/a      n/a        n/a    9         0     15,540
            observation pins off the corner
route_04b   cells outside the regions placed    global route  n/a      n/a        n/a    5         n/a   15,582
            by their nets
route_04c   half density along the store pin    global route  n/a      n/a        n/a    17        n/a   15,556
            edges (dropped)
route_04    store channel at 55% in global      GDS           +22.0    0          +9.8   0         0     15,579
            placement, sign-off pass
eco_01      late kit ECO on route_04, setup     GDS           +22.6    0          +9.9   n/a       0     15,579
            given back to 20 ps, sign-off pass
eco_probe   trial of the ECO at 25 ps of setup  GDS           n/a      n/a        n/a    n/a       0     n/a
            margin, not handed over
rebuild_01  clean rebuild with the outline      GDS           +22.0    0          +9.8   0         0     15,579
            fixed, stopped at the own checks
rebuild_02  clean rebuild of the block and its  GDS           +22.0    0          +9.8   0         0     15,579
            ECO, release run of release 1.0
rebuild_03  release run of release 1.1, the     GDS           +22.0    0          +9.8   0         0     15,579
            block, its ECO and the derivative;
            a first attempt stopped at the
            ECO's equivalence target
spares_01   spare cells, 52 groups; the late    GDS           +24.9    0          +9.6   0         0     15,696
            kit ECO again on the new base
            (+22.1, +9.8), sign-off pass
meco_01     interface version 2 on the ECO's    GDS           +21.2    0          +9.8   n/a       0     15,696
            base, metal-only (M1 to M5),
            sign-off pass
rebuild_04  release run of release 1.2, the     GDS           +24.9    0          +9.6   0         0     15,696
            five databases from a clean clone;
            a first attempt stopped at the
            ECO's GDS
rebuild_05  release run of release 1.3, the     GDS           +24.9    0          +9.6   0         0     15,696
            six databases from a clean clone
respin_01   conj(x|x|²) second half on the      GDS           +20.2    0          +8.9   0         0     15,734
            held shift, scan_en timed in
            shift, pins from a file; sign-off
            pass, and the late kit ECO
            (+21.3, +9.3) and metal-only
            change (+21.3, +9.4) passed too
meco_03     version 2 word flops split the      GDS           +21.3    0          +9.4   n/a       0     15,734
            way across the die, run state
            through a repeater; sign-off
            pass (dpd_meco)
==========  ==================================  ============  =======  =========  =====  ========  ====  =========

Each run has a record beside this file.

Derivative dpd_taps3
--------------------

Runs of the derivative at three taps, on the late kit from synthesis on, with
the same columns. The trials at global route have their figures in the
record of taps3_route_02.

==============  ==================================  ============  =======  ====  =====  ========  ====  =========
Run             Change                              Stage         WNS      TNS   Hold   Overflow  DRC   Area um2
==============  ==================================  ============  =======  ====  =====  ========  ====  =========
taps3_route_01  first layout, the block's settings  GDS           +23.5    0     +6.6   23        0     17,450
                at the derivative's outline
taps3_grt_02    store channel 45 um, 50 um, 45 um   global route  n/a      n/a   n/a    2, 2, 4   n/a   n/a
                at 50% channel density (trials)
taps3_route_02  store channel 50 um, 10% reserve    GDS           +18.7    0     +9.1   0         0     17,393
                on M6
taps3_route_03  repairs aim 15 ps above zero,       GDS           +34.0    0     +9.7   0         0     17,398
                sign-off pass
rebuild_03      release run, the derivative         GDS           +34.0    0     +9.7   0         0     17,398
                rebuilt from a clean checkout
spares_01       spare cells, 66 groups, sign-off    GDS           +34.3    0     +7.6   0         0     17,656
                pass
meco_02         interface version 2, metal-only     GDS           +34.3    0     +7.6   n/a       0     17,656
                (M1 to M5), sign-off pass
rebuild_04      release run, the derivative and     GDS           +34.3    0     +7.6   0         0     17,656
                its metal-only level rebuilt from
                a clean clone
rebuild_05      release run of release 1.3, both    GDS           +34.3    0     +7.6   0         0     17,656
                databases rebuilt from a clean
                clone
respin_01       conj(x|x|²) second half on the      GDS           +36.7    0     +8.9   0         0     17,581
                held shift, scan_en timed in
                shift, pins from a file; sign-off
                pass. The metal-only change
                failed setup (-70.5 ps) and slew
meco_03         version 2 word flops split the      GDS           +36.7    0     +8.9   n/a       0     17,581
                way across the die, run state
                through a repeater; sign-off
                pass (dpd_taps3_meco)
==============  ==================================  ============  =======  ====  =====  ========  ====  =========

Faster speed grade dpd_fast
---------------------------

Runs of interface version 2 at 813.802 ps, on the late kit from synthesis on,
in the block's outline, with the same columns. Slacks are at 813.802 ps.

=============  ==================================  ============  =======  ====  =====  ========  ====  =========
Run            Change                              Stage         WNS      TNS   Hold   Overflow  DRC   Area um2
=============  ==================================  ============  =======  ====  =====  ========  ====  =========
fast_place_01  synthesis at 813.802 ps: 52.5%,     synthesis     n/a      n/a   n/a    n/a       n/a   14,425
               over the utilization target
fast_place_01  synthesis with the block's          placement     +20.8    0     +4.5   n/a       n/a   n/a
               constraints, 52.2%; sizes and Vt
               together, 9.7% SLVT
fast_place_01  LVT first, 4.2% SLVT                placement     +26.7    0     +4.5   n/a       n/a   n/a
fast_route_01  first routed layout, sizes and Vt   GDS           +15.0    0     +6.4   0         0     15,821
               together, 11.3% SLVT
fast_route_02  LVT first, 4.1% SLVT; 66 pins off   GDS           +21.2    0     +8.4   0         n/a   15,896
               the block's
fast_route_03  the block's pins, sign-off pass     GDS           +21.7    0     +6.6   0         0     15,940
rebuild_05     release run of release 1.3, from    GDS           +21.7    0     +6.6   0         0     15,940
               a clean clone
respin_01      conj(x|x|²) second half on the      GDS           +24.8    0     +10.0  0         0     15,876
               held shift, scan_en timed in
               shift, sign-off pass
=============  ==================================  ============  =======  ====  =====  ========  ====  =========

The overflow of the routed runs counts edges short of tracks; each global
route ended one to four gcell edges into the reserve, with free tracks.

Size by tap count
-----------------

``make counts`` synthesizes the block at both tap counts that the
specification accepts. Area is that of the synthesized cells and the ten
macros (8,730 um2 of it). Placed is the number of components in the placed
DEF (cells, welltaps, port buffers and macros) from ``make place`` on the RTL
of commit d8049e6 at each count, in the same floorplan scripts. The
specification plans about 50,000 instances, so the block is built at 2 taps,
the count nearer to it.

====  ======  =========  ========  ======  ======  ============  ======
TAPS  Cells   Registers  Area um2  LVT     SLVT    Barred cells  Placed
====  ======  =========  ========  ======  ======  ============  ======
3     52,869  8,708      15,847    16.5%   12.4%   0             62,341
2     41,747  7,138      14,294    15.5%   9.5%    0             50,700
====  ======  =========  ========  ======  ======  ============  ======

The derivative ``dpd_taps3`` is the first row's RTL, synthesized on the late
kit under its own top. Its first synthesis (run taps3_route_01) and the placed
DEF of taps3_route_03 give:

=========  ======  =========  ========  ======  ======  ============  ======
Top        Cells   Registers  Area um2  LVT     SLVT    Barred cells  Placed
=========  ======  =========  ========  ======  ======  ============  ======
dpd_taps3  53,039  8,742      15,870    15.2%   13.2%   0             63,608
=========  ======  =========  ========  ======  ======  ============  ======
