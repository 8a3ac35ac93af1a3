taps3_route_01: first layout of the derivative
==============================================

The first layout of ``dpd_taps3`` on the late kit, from its first synthesis
(commit a137f1b), with every setting of the block and the outline sized from
that netlist (die 219.240 x 147.493 um). It was rebuilt later in its own
folder, with the settings of this run on the command line, for the path
reports below. The rebuild's global route ended with the same 23 edges over.
The first build's DEF was not kept, so the two were not compared by checksum.

Synthesis and placement
-----------------------

.. code-block:: text

   cells 53049
   registers 8742
   area 15870.128
   banned by the late kit update 0 (0.00%)
   UTILIZATION PASS: 52.2% at the floorplan, target 52%
   Worst setup slack 53.1 ps, total 0.0 ps        (placement, flow estimate)

The layout check passed (9,910 items): 15 chains of 574 or 575 flops on ``clk`` and
one of 114 on ``axi_clk``, every pin group on its edge, the macros in their
places and orientations.

Global route
------------

The global route ended with overflow, which the flow's rule does not allow
before detailed routing:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 15798 tracks on 9424 gcell edges, 4553 edges short of tracks.
   [INFO GRT-9038] Overflow: 36 tracks on 36 gcell edges, 0 edges short of tracks.
   M6              577585        211790           36.67%             1 /  0 / 24
   Total          3959504        990181           25.01%             2 /  2 / 36
   [INFO GRT-9010] 23 gcell edges exceed the adjusted capacity by 23 tracks; all have free tracks.

The congestion report put every edge over capacity at the store macros' pin
edges, x 91 to 95 um and 123 to 128 um, from the top of the array's band up
to y 127 um, most of them on M6. The unit picture showed why. At 55% the
array's band is 172 of the core's 215 um wide, against 117 of 204 um at two
taps, so ``u_basis`` and ``u_combiner`` sit mostly in the north corners
beside the store macros. The channel between the macros also carries 600
accumulator and coefficient bits instead of 400. M6 is the only horizontal
layer over the macro rows, so those wires meet on it. Detailed routing still
finished with no violation.

Sign-off timing
---------------

``signoff run signoff/dpd_taps3.toml --only slack,electrical`` passed:
setup +23.5 ps at SS, hold +6.6 ps at FF. The worst paths below come from
``make taps3-paths`` on the rebuilt layout, whose own extraction reads about
9 ps below sign-off.

======================================  =========  ==============================================
Path                                    Slack      Limit
======================================  =========  ==============================================
functional setup at SS                  +14.5 ps   depth of a tap's partial-product stage
scan shift setup at SS                  +622.1 ps  the 904 ps bound on the ``rst_n`` pin
hold at FF                              +8.4 ps    the repair's 10 ps hold margin
into an SRAM macro, setup at SS         +487.8 ps  capture write data, hold buffers at FF
out of an SRAM macro, setup at SS       +260.0 ps  capture read multiplexer
======================================  =========  ==============================================

The functional path is the block's, from a tap's registered coefficient
operand through 23 gates of the multiplier's first half to its high partial
product (``u_dpd.u_array.g_row[0].g_cell[0].u_tap.operand_b_coefficient[8]``
to ``partial_b_high[18]``). The first change that would move it is a setup
margin in the repair steps. The hold end at FF is the array's gate flag into
a partial product (``u_dpd.u_array.gate_on`` to
``g_row[0].g_cell[0].u_tap.partial_a_low[13]``), set by the 10 ps hold
margin less the two extractions' difference.

Next
----

The store channel and the reserve on M6 were tried at global route
(taps3_route_02).
