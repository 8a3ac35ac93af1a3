checks: the block's own checks on the first routed layout
==========================================================

This run took the seven checks of ``scripts/checks.mk`` through the first
routed layout of the block, the flow's ``6_final`` results from the RTL of
commit 7622ed8. The floorplan DEF is that of the same flow run. Each check was
also run on its bad case in ``tests/cases`` (``make checks-bad``), and each
failed there with the message that the case is written for.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 40 10 12

   * - check
     - read
     - figure
     - limit
     - result
   * - scan shift at 200 MHz
     - routed netlist, nets renamed (below)
     - 16 chains of 574, 575 (fourteen of them) and 114 flops, 8,738 scan flops in all, each pattern out in order
     - every chain
     - pass
   * - four-state reset
     - routed netlist
     - no control output unknown in any cycle after reset, with the clock gates free and with all six held closed before reset. 32 output samples followed the downlink strobe.
     - none unknown
     - pass
   * - starting utilization
     - floorplan DEF
     - 52.2% with plain flops, 54.2% with the scan flops. Die 219.21 x 147.48 um, core 215.14 x 143.10 um.
     - 52% ± 0.5
     - pass
   * - clock skew
     - routed database, extracted
     - ``clk`` 58.9, 46.6 and 40.7 ps at SS, TT and FF, ``axi_clk`` 2.7, 3.8 and 5.2 ps. ``clk`` insertion delay 177 to 236 ps at SS.
     - 80 ps
     - pass
   * - SLVT share
     - routed netlist
     - 4,709 of 58,460 instances, 8.1%
     - 32%
     - pass
   * - idle standard-cell power
     - routed layout and its SPEF, SS
     - 1.874 mW idle against 26.483 mW at full load, 7.1%
     - 15%
     - pass
   * - banned cells
     - routed netlist
     - none of 58,460 instances
     - 10%
     - pass

The skew report shows that the macro clock pins set both ends of the spread.
The store macros are the earliest sinks and the TX capture macros the latest,
and the registers alone spread by 34.5 ps at SS:

.. code-block:: text

   SS clk: 8636 sinks, 10 of them macro clock pins
   SS clk: insertion delay 177.2 to 236.1 ps, mean 197.5 ps
   SS clk: earliest u_store.u_memory[1].u_sram.u_macro/clk, latest u_capture.u_tx_memory[2].u_sram.u_macro/clk
   SS clk: skew 34.5 ps among the registers alone
   SS clk: skew 58.9 ps, limit 80 ps

The workload passed on the routed netlist, and its two windows gave these
figures at SS, 100 C:

.. code-block:: text

   FIGURE full_load_start_ns 2680.4
   FIGURE full_load_end_ns 4828.3
   FIGURE idle_start_ns 20163.7
   FIGURE idle_end_ns 21971.7
   BENCH PASS
   full_load cells   26.4829 mW, of which leakage   0.5021 mW, macros   1.3104 mW, pins annotated 100.0%
   idle      cells    1.8740 mW, of which leakage   0.7195 mW, macros   1.2890 mW, pins annotated 100.0%
   IDLE POWER PASS: idle 7.1% of full load, limit 15%

A later routed copy in ``build/route`` gave the same verdicts for the checks
that read no simulation: ``clk`` skew 60.1, 48.1 and 42.6 ps, SLVT 8.2%, no
banned cell, and the reset check passed on it.

Cause and fix
-------------

The routed netlist gives eight clock buffers the names of the nets that they
drive (``macro_clock_2`` to ``macro_clock_7``, ``macro_clock_trunk_0`` and
``macro_clock_trunk_1``). Verilog keeps instances and nets in one name space,
so the two-state simulator refuses the netlist, and the scan and power checks
fail on it as it stands:

.. code-block:: text

   %Error: build/checks_scratch/snapshot/6_final.v:67303:23: Unsupported in C: Instance has the same name as variable: 'macro_clock_2'
   SCAN SHIFT FAIL: the testbench does not build on build/checks_scratch/snapshot/6_final.v

The four-state simulator only warns. The scan and power figures above come from
a copy of the netlist whose eight nets got a ``_net`` suffix, which changes no
instance or pin name. The fix belongs in the clock-tree scripts, which must
name the new nets apart from their buffers. The copies in ``build/route`` still
have the clash.

The kit's flop and clock-gate models update their outputs in the active region.
In a test of three scan flops, the one behind two clock buffers took the bit
that its driver had just loaded, and the chain came out one flop short. The
two-state checks therefore replace the sequential cells with models that update
on nonblocking assignments, and keep the kit's models for every other cell.
With them the workload passes on the routed netlist. The four-state check keeps
the kit's models, because their tables give a flop an unknown value on an
unknown clock edge, which is the pessimism that the reset check needs.

Before routing, the skew figure depends on the parasitic estimate. In the open
timer the estimate left the clock nets without wires when the clocks were made
propagated after it, which gave 43.8 ps at TT where the layout tool gave 98.1 ps
on the same DEF. The script now makes the clocks propagated first, and both
tools then give 98.1 ps. On the routed layout the check extracts the wires
itself when it has no SPEF, and then agrees with the flow's SPEF (58.9 ps at SS
in both).

The flow sizes the core for 52% on the synthesized netlist and swaps in the
scan flops inside the floorplan step, so the floorplan DEF already holds the
larger scan flops. The check counts them at the size of their plain twins, as
the specification sizes the outline, and prints the figure with the scan flops
beside it.

================================  =====================  =====================
Figure                            tree, before routing   routed
================================  =====================  =====================
``clk`` skew at SS                63.6 ps (estimated)    58.9 ps (extracted)
``clk`` insertion delay at SS     186 to 249 ps          177 to 236 ps
``axi_clk`` skew at SS            1.7 ps                 2.7 ps
Utilization without fill          56.1% (place_04)       55.9%
SLVT share                        7.9% (place_04)        8.1%
Scan flops on the chains          8,704 (place_04)       8,738
================================  =====================  =====================

Each two-state testbench takes 7 minutes (scan) or 12 minutes (with tracing)
to build on 4 threads, and its runs take seconds. The other checks take under
two minutes each.

Unchecked
---------

The power figures come from a zero-delay simulation, so glitches are not
counted. The macros have a typical view only, so their power is listed but not
judged, and the skew figures that involve macro clock pins are estimates. The
skew check uses one extraction corner for all three timing corners. The scan
check shifts only, and tries no capture and no pattern through the logic. The
reset check drives one sequence of accesses and samples after reset.

Before routing, the estimate read from the tree database (``4_cts.odb``) gave
63.6 ps at SS, and the same database read as DEF gave 97.9 ps, with more wire
delay on the same nets. The cause was not found, so figures before routing
should be read from the database and taken as rough.

The banned-cell count follows the drive in the cell's name. It counts the
fractional clock inverters (``CKINVDCx5p33``, ``CKINVDCx6p67``,
``CKINVDCx9p33``) as banned, which the flow's list of barred cells does not
bar. None of them is in the routed netlist.

The placed DEF in ``build/place`` is still that of place_04, older than the
floorplan that the utilization check reads, so its placed figure belongs to
the earlier netlist.

Second run, on route_03
-----------------------

``make checks`` ran again on route_03, the routed layout with two taps per
branch, reading ``build/route`` and the flow's floorplan DEF directly. The
clock-tree scripts now name their nets apart from their buffers, so the
two-state simulator builds the routed netlist as it stands, with no renamed
copy.

==========================  ==============================================  ==========  ======
Check                       Figure                                          Limit       Result
==========================  ==============================================  ==========  ======
scan shift at 200 MHz       16 chains, 7,168 scan flops, every pattern out  all chains  pass
four-state reset            no control output unknown, gates free and       none        pass
                            gates closed before reset
starting utilization        52.1% with plain flops (54.0% with scan flops)  52%         pass
clock skew, ``clk``         65.2, 50.2 and 42.8 ps at SS, TT and FF         80 ps       pass
clock skew, ``axi_clk``     1.3, 3.0 and 4.9 ps                             80 ps       pass
SLVT share                  7.9% of instances                               32%         pass
idle power at SS            1.64 mW against 20.20 mW at full load, 8.1%     15%         pass
banned cells                0 of 47,137 instances                           10%         pass
==========================  ==============================================  ==========  ======

.. code-block:: text

   SS clk: skew 35.7 ps among the registers alone
   SS clk: skew 65.2 ps, limit 80 ps
   full_load cells   20.2015 mW, of which leakage   0.3649 mW, macros   1.3104 mW, pins annotated 100.0%
   idle      cells    1.6357 mW, of which leakage   0.5274 mW, macros   1.2890 mW, pins annotated 100.0%
   IDLE POWER PASS: idle 8.1% of full load, limit 15%
   CHECKS PASS

The idle window reports more leakage than the full-load window. Leakage here
depends on the state of each cell's inputs over the window, which the two
windows do not share, and the cause was not looked into further. The utilization check's
placed line still read the older DEF in ``build/place``, which was refreshed
from the same flow run only after this check. The verdict rests on the
floorplan DEF, which was current.

Third run, on route_04
----------------------

``make signoff`` ran the checks after the whole sign-off of route_04. The
reset check now also writes set 0 in full over AXI before the downlink slot
and needs every output sample after reset to be known, so the filter history
must come out of reset cleared. It has a second bad case for that
(``uncleared_history.v``), and ``make checks-bad`` saw all nine bad cases
fail with their messages, the ECO's bounds included.

==========================  ==============================================  ==========  ======
Check                       Figure                                          Limit       Result
==========================  ==============================================  ==========  ======
scan shift at 200 MHz       16 chains, 7,168 scan flops, every pattern out  all chains  pass
four-state reset            no control output unknown, 32 output samples    none        pass
                            known, gates free and closed before reset
starting utilization        52.1% with plain flops (54.0% with scan flops)  52%         pass
clock skew, ``clk``         58.1, 48.3 and 43.5 ps at SS, TT and FF         80 ps       pass
clock skew, ``axi_clk``     2.6, 2.1 and 2.0 ps                             80 ps       pass
SLVT share                  6.0% of instances (2,829 of 46,820)             32%         pass
idle power at SS            1.54 mW against 20.12 mW at full load, 7.7%     15%         pass
banned cells                0 of 46,820 instances                           10%         pass
==========================  ==============================================  ==========  ======

.. code-block:: text

   SS clk: insertion delay 173.5 to 231.6 ps, mean 195.8 ps
   SS clk: skew 35.9 ps among the registers alone
   SS clk: skew 58.1 ps, limit 80 ps
   full_load cells   20.1208 mW, of which leakage   0.3255 mW, macros   1.3105 mW, pins annotated 100.0%
   idle      cells    1.5429 mW, of which leakage   0.4841 mW, macros   1.2890 mW, pins annotated 100.0%
   IDLE POWER PASS: idle 7.7% of full load, limit 15%
   CHECKS PASS

The SLVT share fell from 7.9% to 6.0% with the shorter wires of this
placement, and idle leakage is still above full-load leakage (0.48 against
0.33 mW), as in every run so far. The next section explains it.

Idle leakage by cell class
--------------------------

We split the leakage of both windows of the idle power check by cell class
and threshold flavour, on route_04's layout as the flow rebuilt it in
``build/route``. Its check printed the same lines as the third run above
(20.1208 mW at full load with 0.3255 mW leakage, 1.5429 mW idle with 0.4841
mW). The split uses the check's libraries at SS, the parasitics that it
extracted and the two traces of its workload run. The timer gave the leakage
of every instance. A replay of each trace added up the time that every cell
spends in each ``when`` state of its Liberty leakage, which gives the leakage
that the states really average to over the window.

================  =======  ======  =========  =========  =========  =========
Class             Flavour  Cells   Full load  Idle       Full load  Idle
                                   (timer)    (timer)    (states)   (states)
================  =======  ======  =========  =========  =========  =========
flip-flops        RVT      6,257   22.7       23.1       22.3       23.1
flip-flops        LVT      915     23.9       25.6       23.6       25.6
clock gates       RVT      6       0.02       0.02       0.03       0.02
clock tree        RVT      10      0.03       0.03       0.05       0.05
clock tree        LVT      55      1.2        1.9        2.4        2.5
clock tree        SLVT     241     66.2       108.6      102.1      112.2
port buffers      RVT      157     0.2        0.3        0.3        0.3
port buffers      SLVT     1       0.1        0.1        0.1        0.1
logic             RVT      28,964  36.3       50.0       50.8       50.1
logic             LVT      7,627   56.6       101.0      102.3      101.0
logic             SLVT     2,587   118.2      173.5      175.1      173.6
all cells                  46,820  325.5      484.1      479.0      488.6
================  =======  ======  =========  =========  =========  =========

Leakage is in uW. The 4,200 well taps and 391,632 fill cells have no Liberty
view and count as zero. No flop is SLVT.

The idle figure is right and the full-load figure is low. The timer weights
each leakage state by the product of the duties of the pins in its ``when``,
as if they were independent, and the cell's output is one of those pins. The
states list only the combinations that the cell can be in, so when its pins
toggle, part of the weight falls on combinations that no state lists, and
that part of the leakage is lost. A NAND2 whose A toggles at 50% with B high
keeps half of its leakage, because the timer gives each of ``A * B * !Y`` and
``!A * B * Y`` a weight of 0.25. A full adder with all five pins at 50% keeps
8 of 32 parts. At full load the logic kept 60% (LVT) to 73% (RVT) of its
weight and the toggling clock buffers about half, which is why the timer
gave 325.5 uW where the states give 479.0 uW. The flops lose nothing, because
their Liberty lists every combination of their pins. In the idle window
almost every pin holds still, each cell sits in one listed state, and the
timer's 484.1 uW is within 1% of the states' 488.6 uW.

With the states timed, idle leakage is 9.6 uW (2%) above full load, and that
part is physical. The six unit clock gates hold ENA low for the whole idle
window, so 206 SLVT clock buffers behind them hold their input and output
low, where a BUFx10 SLVT leaks 434 nW against 305 nW when high. They add 10.1
uW. Behind the same gates 6,642 flops hold CLK low (530 stay on ungated
clocks), and the scan flop leaks more with its clock low. With D low and SI
high, SDFHx1 leaks 3.26 nW against 2.55 nW in RVT and 23.6 nW against 18.3
nW in LVT. This adds 2.8 uW, and the logic leaks 3.5 uW less when idle.

The check reads its traces correctly, so it is unchanged. Both windows start
and end where the workload run puts them, the clock runs at its period in
both, every pin is annotated from its trace, and the timer's leakage of every
instance agrees within 0.2 pW with the same product of duties worked out
from the traces. Its full-load cell figure is 0.15 mW low, so the idle share
comes out a little high (7.6% with the states timed, against 7.7%), which
errs on the safe side. On the placed layout of the same flow run the timer
gave 280.2 uW at full load and 419.1 uW idle, and the states 420.4 and 419.2
uW.

The replay that times the states is not part of the check, which still
prints the timer's leakage, about 32% low at full load. The timer also gives
the pins of the ungated clock network the activity of the clock in the
constraints, whatever the trace holds there, and only warns when the trace's
clock period differs, so a trace whose clock had stopped passed unseen. The
check now fails on that warning (STA-1452 or STA-1453 in its log), and its
new bad case ``stopped_clock_idle.vcd`` fails with "IDLE POWER FAIL: a clock
in the traces does not run at the period of the constraints". The block's
own traces give no such warning.
