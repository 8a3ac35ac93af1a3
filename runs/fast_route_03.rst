fast_route_03: the block's pins, sign-off pass
==============================================

Run fast_route_02 with every signal pin placed where the block's routed layout
has it (``flow/dpd_pins.tcl``), from synthesis to GDS at eight threads
(``make fast-route fast-place``, commit 2a6e3a0), then the whole sign-off with
``--record`` (``signoff run signoff/dpd_fast.toml --record -j 4``), the own
checks (``make fast-checks``), the path reports, the equivalence proof of the
routed netlist (``make fast-equiv-route``) and the views (``make fast-views``).

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 162 s
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed, 1172 s
   PASS  drc          3 of 3 items passed, 1518 s
   PASS  mutants      2 of 2 items passed, 1564 s
   SIGNOFF PASS dpd_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   CHECKS PASS
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   VIEWS PASS: 14 views in build/views/dpd_fast

The record check had no rows to compare with and wrote the run's 20 main
figures to ``runs/signoff.csv``. The ``frozen`` check found 0 changes of ports,
pins, pin order and outline against the block's routed DEF.

Figures
-------

Slack and skew are in ps, at 813.802 ps with 5% OCV and the specification's
uncertainties. Sign-off figures come from the sign-off, the others from the
own checks.

======================================  ===========================================
figure                                  ``dpd_fast``
======================================  ===========================================
setup, func SS / TT / FF                +21.7 / +131.1 / +168.4
setup, shift SS / TT / FF               +695.7 / +736.6 / +757.1
hold, both modes, SS / TT / FF          +33.8 / +17.5 / +6.6
static IR drop, VDD / VSS               1.04% (7.27 mV) / 0.88% (6.16 mV) at 75.9 mW
skew, clk at SS / TT / FF               56.9 / 47.3 / 42.7 (registers alone 41.1 / 31.1 / 27.5)
skew, axi_clk at SS / TT / FF           1.9 / 3.0 / 5.5
SLVT share                              3.6% (1,792 of 49,780)
idle share                              8.6% (2.04 of 23.63 mW in the cells' own count)
cells at synthesis, placed, routed      41,925, 48,256, 49,780
starting and placed utilization         52.2% at the floorplan, 57.3% routed
spares                                  52 groups, 988 spares, as the block
scan                                    16 chains: 15 of 471 to 487 flops, 122 on axi_clk
routing                                 0 router violations, 0 DRC; global route
                                        2 gcell edges 2 tracks into the reserve, 0 short
bench                                   2.0 cycles per sample, latency 20, adaptation 4.0
mutants, coverage                       29 of 30 and 18 of 20; 99.43% lines, 99.34% branches
======================================  ===========================================

The mutant draw is version 2's default draw, with the survivors 10, 93 and 94
of ``dpd_meco``, as the RTL is the same.

The worst path
--------------

The worst setup path at SS is the tap's partial-product stage, the block's
worst stage too: from the coefficient operand register of tap (1, 0) through
26 cells, nine of them full adders or majority gates, into
``partial_b_low[18]``.

.. code-block:: text

   Startpoint: u_array.g_row[1].g_cell[0].u_tap.operand_b_coefficient[3]$_DFFE_PP_
   Endpoint: u_array.g_row[1].g_cell[0].u_tap.partial_b_low[18]$_DFFE_PP_
        0.2059 ^ ...operand_b_coefficient[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        0.5430 ^ u_array.g_row[1].g_cell[0].u_tap._3344_/CON (FAx1_ASAP7_75t_L)
        0.9416 v ...partial_b_low[18]$_DFFE_PP_/D (SDFHx3_ASAP7_75t_R)
        0.9633   data required time
        0.0217   slack (MET)

The own path report by group, on the project's extraction, gives
the same order: the tap's partial products first (+13.2 to +22.7 ps), then
the adder tree's first level (``combined``, +21.1 ps), the basis products and
the combiner. The port paths through logic and the register read path:

.. code-block:: text

   == slot strobe, set and TX flag
   Startpoint: slot_strobe (input port clocked by clk)
   Endpoint: u_sequencer.adapt_mode$_DFFE_PP_
                              46.4   slack (MET)
   == observation valid
   Startpoint: obs_in_valid (input port clocked by clk)
   Endpoint: u_capture.obs_sample[17]$_DFFE_PP_
                              61.8   slack (MET)
   == register read multiplexer, request address to response data
   Startpoint: u_regs.address[1]$_DFFE_PP_
   Endpoint: u_regs.response_data[0]$_DFF_P_
                              93.5   slack (MET)

Closing
-------

The grade closed in the plan's order without its third step. The setup
repairs after placement, the clock tree and global route met every path with
sizing and LVT, and each SLVT pass after them found 0 failing endpoints and
changed no cell:

.. code-block:: text

   SLVT allowed again for the paths that still fail
           0 |  ... |   33.439 |        0.0 |      0 | u_combiner.total_real\[21\]$_DFFE_PP_/D   (placement)
           0 |  ... |   20.479 |        0.0 |      0 | ...coefficient_real\[11\]$_DFFE_PP_/D      (clock tree)
           0 |  ... |   11.861 |        0.0 |      0 | ...partial_a_low\[16\]$_DFFE_PP_/D         (global route)

Of the 1,792 SLVT cells that remain, 232 are clock tree buffers, 1,521 carry
the names of synthesized cells (the synthesized netlist has 4,142 SLVT cells),
and 39 are buffers that the repairs added. No placed miss was left, so the RTL is that of
version 2, unchanged, and the synthesized netlist is ``dpd_meco``'s.

What was not run
----------------

The DRC ran the kit's deck on the sign-off's default draw of windows, not on
the whole die. Full load and idle power rest on the SRAMs' typical-only views.
