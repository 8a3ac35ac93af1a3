taps3_route_03: setup margin in the repairs, sign-off of the derivative
=======================================================================

taps3_route_02 met the specification's setup target with +18.7 ps at SS, 1.3
ps short of the block's 20 ps of margin. The worst paths are the block's, a
tap's multiplier from its registered operand to its partial product, 23 gates
deep with seven LVT full adders. The repairs after placement, the clock tree
and global route now aim 15 ps above zero (``SETUP_SLACK_MARGIN`` in
``flow/config_taps3.mk``, commit d888c3f), so that they size those paths up
while the other settings stay as in taps3_route_02. A trial at 6 threads and
this run at 8 gave the same routed DEF.

==============================  ==================  ==================
Figure                          taps3_route_02      taps3_route_03
==============================  ==================  ==================
Setup slack, func SS, TT, FF    +18.7, +160.0,      +34.0, +169.7,
                                +213.4 ps           +222.4 ps
Setup slack, shift SS, TT, FF   +739.1, +796.3,     +721.2, +783.4,
                                +827.1 ps           +817.0 ps
Hold slack, SS, TT, FF          +30.0, +17.2,       +27.4, +16.9,
                                +9.1 ps             +9.7 ps
Edges over capacity (GRT)       0                   0
Instances, SLVT share           60,163, 7.8%        60,068, 7.9%
Design area (flow report)       17,393 um2          17,398 um2
Skew, SS, TT, FF                64.9, 47.4,         66.9, 49.5,
                                38.4 ps             40.6 ps
Idle power against full load    6.5%                6.6%
==============================  ==================  ==================

The margin cost 98 more SLVT cells and 5 um² of area, and gave 15 ps of
setup at SS. The skew rose by 2 ps, which is within the spread between trees.

Worst paths
-----------

Sign-off reports five paths for each path group, so the paths into and out
of the SRAM macros come from ``make taps3-paths`` on the same layout, whose
own extraction reads about 8 ps below sign-off. Cells and wires carry the 5%
derate and the macros 10%.

Functional setup at SS, +34.0 ps (sign-off). The worst path is still inside
one tap, from the registered coefficient operand through the first half of
the 12 x 14 multiplier to the high partial product:

.. code-block:: text

   Startpoint: u_dpd.u_array.g_row[0].g_cell[2].u_tap.operand_b_coefficient[8]$_DFFE_PP_
   Endpoint: u_dpd.u_array.g_row[0].g_cell[2].u_tap.partial_b_high[17]$_DFFE_PP_
        0.2219 ^ .../operand_b_coefficient[8]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
        0.3191 v .../operand_b_coefficient[8]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)   fanout 14
        0.6241 ^ u_tap._2700_/CON (FAx1_ASAP7_75t_L)
        1.0131 ^ .../partial_b_high[17]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
        1.0471   data required time
        0.0340   slack (MET)

It is limited by the depth of the partial-product stage. The late kit has no
SLVT flip-flop, so the launching register is LVT with about 97 ps from clock
to output. The first change that would move it is a deeper repair margin,
which would move the full adders of this stage to SLVT, at 7.9% SLVT share
against the 32% allowed.

Shift setup at SS, +721.2 ps. The worst path in scan shift is the 904 ps
``set_max_delay`` on the ``rst_n`` pin into its synchronizer, which is set by
the functional clock. Nothing needs to change.

Hold at FF, +9.7 ps (sign-off). The ends nearest the limit are AXI inputs with
no delay outside the block (``s_axi_awaddr[7]`` into ``u_dpd.u_axi.address[5]``,
+8.5 ps in the tool's extraction) and short register hops in the basis unit
(``u_dpd.u_basis.product2[27]`` to ``partial2_low[14]``, +9.4 ps). Both are
held to the repair's 10 ps hold margin, less the difference between the two
extractions. The first change would be a larger hold margin at FF, which
would add hold buffers on about a thousand ends.

Into an SRAM macro at SS, +466.5 ps, from the capture's write data register
``u_dpd.u_capture.write_data[0][21]`` to ``u_tx_memory[2]``, through the hold
buffers that the macro's 50 ps hold needs at FF. The hold into a macro is
+12.2 ps at FF on the same kind of path. Nothing needs to change.

Out of an SRAM macro at SS, +233.4 ps, from ``u_tx_memory[3]`` through the
capture unit's read multiplexer to ``u_dpd.u_capture.read_data[15]``. It rests
on the macros' typical-only view (218 ps clock to output), so it is an
estimate. The first change would be a register at the macro outputs of the
multiplexer's far inputs, which the margin does not call for.
