fast_place_01: first synthesis and placement of dpd_fast
========================================================

The faster speed grade is interface version 2 at two taps and 813.802 ps
(1,228.80 MHz), on the late kit from synthesis on, in the block's outline,
pins and grid. This run is its trial: synthesis, the starting utilization,
and placement with scan flops, clock gates and spares, timed at SS with 5%
OCV, the grade's uncertainties and ideal clocks. It was built at eight
threads from commit e470bc8 (``make fast-place``), with the repair order of
the second placement added in the commit that records this run.

Synthesis at the faster clock
-----------------------------

The first synthesis read the grade's own constraints, at 813.802 ps.

.. code-block:: text

   cells 43013
   registers 7186
   area 14425.061
   UTILIZATION FAIL: 52.5% at the floorplan, target 52% within 0.5 points

It upsized the netlist by 104 um² against the block's synthesis of the same
RTL (14,320.9 um²), and the floorplan found 6,409 um² of cells with the scan
flops at the size of their plain twins, 52.5% of the block's core. The
specification fixes the core and asks for 52%, so the faster clock may not
buy its speed with area here. Synthesis now reads the block's constraints
(``SYNTH_SDC`` in ``flow/fast.mk``). Its netlist is then byte for byte the
one that ``dpd_meco``'s sign-off compares against (md5 0d410536...), with
41,935 cells and 14,320.9 um², and the floorplan is at 52.2%. That is also
its starting utilization at sign-off:

.. code-block:: text

   floorplan: 41909 cells of 6305 um2 with 7182 scan flops, 10 macros of 8730 um2, utilization 54.0%
   floorplan: utilization 52.2% with plain flops in place of the scan flops
   UTILIZATION PASS: 52.2% at the floorplan, target 52%

The speed has to come from repair after placement.

Placement
---------

The first placement of the 52.2% netlist left the repair after placement to
choose sizes and threshold voltages together. It started 117.4 ps short on
171 endpoints and met with 9.7% SLVT cells. The second placement first runs
the same repair with the SLVT logic cells barred and allows them again only
for the paths that still fail (``flow/lvt_first.tcl``). LVT and sizing closed
every path on their own, so the second pass had nothing to do:

.. code-block:: text

   Setup repair with SLVT barred
          0 |  ... |  -117.448 |    -6494.6 |    171 | u_basis.partial3_low\[15\]$_DFFE_PP_/D
      final |  ... |    20.417 |        0.0 |      0 | u_array.g_row\[1\].g_cell\[0\].u_tap.partial_a_low\[17\]$_DFFE_PP_/D
   SLVT allowed again for the paths that still fail
          0 |  ... |    24.491 |        0.0 |      0 | ...

======================================  ===================  ===================
figure                                  sizes and Vt         LVT first
                                        together
======================================  ===================  ===================
worst setup at SS, ideal clocks         +20.8 ps             +26.7 ps
worst hold at SS                        +4.5 ps              +4.5 ps
instances                               48,135               47,994
LVT share                               25.9%                33.5%
SLVT share                              9.7%                 4.2%
idle leakage at SS                      0.623 mW             0.481 mW
idle share                              1.8%                 1.7%
scan shift                              16 chains,           not run
                                        7,286 flops
======================================  ===================  ===================

The synthesized netlist holds 4,142 SLVT cells, which gatesyn chose at the
block's period. The repair with LVT first swaps most of them back, because it
sizes every cell for slack and area, so the placed SLVT share falls below the
synthesized one. At placement the clocks are ideal and carry no tree, so the
full load counts the whole clock net at every register pin (163.0 mW against
the block's routed 67.6 mW) and the idle share is far lower than it will be
with a tree. The figure that counts is the sign-off's, but the leakage already
shows what SLVT costs: 23% less idle leakage with LVT first.

Worst paths by group
--------------------

``make fast-path-groups`` on the second placement lists every group of
endpoints with less than 90 ps of setup slack at SS, with one name for a stage
of every tap. All are met.

======================================================  ========  =====
endpoint group                                          slack ps  ends
======================================================  ========  =====
``u_array.g_row.g_cell.u_tap.partial_a_high``           +24.4     67
``u_array.g_row.g_cell.u_tap.partial_a_low``            +28.2     70
``u_combiner.partial_real_first``                       +28.8     10
``u_array.g_row.g_cell.u_tap.partial_b_low``            +32.0     69
``u_basis.partial2_low``                                +34.5     14
``u_basis.square_low``                                  +34.6     12
``u_basis.partial3_low``                                +34.8     12
``u_basis.square_high``                                 +38.4     14
``u_basis.partial3_high``                               +41.1     15
``u_basis.partial4_low``                                +41.2     14
``u_array.g_row.g_cell.u_tap.combined``                 +41.9     93
``u_basis.partial2_high``                               +43.6     13
``u_array.g_row.g_cell.u_tap.partial_b_high``           +44.0     56
``u_basis.product3``                                    +45.5     8
``u_combiner.row_real``                                 +48.1     22
``u_combiner.partial_imag_second``                      +48.3     7
``u_basis.product4``                                    +52.7     8
``u_combiner.total_imag``                               +57.9     10
``u_combiner.total_real``                               +58.2     10
``u_sequencer.adapt_mode``                              +59.8     1
``u_combiner.row_imag``                                 +61.4     26
``u_combiner.partial_real_second``                      +65.7     6
``u_basis.partial4_high``                               +68.7     9
``u_sequencer.state``                                   +69.5     3
``u_basis.square_product``                              +69.9     2
``u_regs.adapt_pending``                                +71.8     1
``u_combiner.partial_imag_first``                       +72.1     4
``u_basis.product2``                                    +76.4     3
``u_sequencer.active_set``                              +78.5     5
``u_sequencer.adapt_step``                              +79.5     1
``u_basis.shifted4_real``                               +83.5     2
``u_sequencer.clear_delay``                             +84.9     1
``u_basis.shifted1_imag``                               +86.9     3
``u_array.g_row.g_cell.u_tap.accumulator_imag``         +88.0     1
``u_array.g_row.g_cell.u_tap.accumulator_real``         +89.7     1
``u_sequencer.pass``                                    +89.9     1
======================================================  ========  =====

The tap's partial-product stages (``partial_*``) are the block's worst stage
and stay the worst here, followed by the basis products and the combiner's
adder tree (``row_*``, ``partial_*``, ``total_*``). The tap's sum of
products (``combined``) is the adder tree's first level. The error loop ends
in the accumulators, at +88.0 ps, and the sequencer's run control
(``adapt_mode``, ``state``, ``pass``) between +59.8 and +89.9 ps. The register
read path, from the request address in ``u_regs`` through the read multiplexer
into the response flops, had about +90 ps in the routed base at 904 ps and has
+133.1 ps at this placement, so it is not among the groups above:

.. code-block:: text

   == register read multiplexer, request address to response data
   Startpoint: u_regs.address[13]$_DFFE_PP_
   Endpoint: u_regs.response_data[3]$_DFF_P_
                              133.1   slack (MET)

The port paths that pass logic before their first register:

.. code-block:: text

   == slot strobe, set and TX flag
   Startpoint: slot_strobe (input port clocked by clk)
   Endpoint: u_sequencer.adapt_mode$_DFFE_PP_
                              59.8   slack (MET)
   == observation valid
   Startpoint: obs_in_valid (input port clocked by clk)
   Endpoint: u_capture.obs_sample[6]$_DFFE_PP_
                             116.8   slack (MET)

The slot strobe reaches the sequencer's adaptation flag through the abandon
decision, and the observation valid reaches the capture unit's sample enable. Both have room at placement, where the 450 and 490 ps outside
the block leave 337 and 297 ps inside.

What was not run
----------------

The four-state reset check and the skew check need the clock tree and were
left to the routed runs. The scan shift check was run on the first placement
only.
