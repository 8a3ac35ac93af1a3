place_03: repair held to the allowed cells
==========================================

This run is the flow as it now stands: synthesis at the slow corner, the
floorplan with its regions, scan flops swapped in after the floorplan, chains
stitched after a first global placement, timing-driven global placement, and
the timing repair on the legal placement with the project's barred cells.

Floorplan
---------

The core is 215.0 x 143.1 um, 52% full of synthesized cells and macros at the
floorplan. Region densities count every flop at the size of its scan twin:

==========  ========  ==========  =======
Region      Cells     Area        Density
==========  ========  ==========  =======
array       4,940     8,982       0.550
basis       992       3,680       0.270
combiner    718       3,317       0.216
capture     395       2,033       0.195
store       690       1,197       0.576
axi         64        476         0.134
registers   90        476         0.190
==========  ========  ==========  =======

The capture channels are 7 um wide. The store channel came out at 27.6 um,
wider than its 24 um start, because u_store needs 690 um2.

Result
------

=====================  ==========  ==========
Figure                 place_02    place_03
=====================  ==========  ==========
Worst setup slack      +17.7 ps    +7.2 ps
Total negative slack   0           0
Worst hold slack       +0.3 ps     +0.3 ps
Cells                  56,920      58,655
LVT cells              28.5%       26.7%
SLVT cells             6.6%        7.3%
Barred cells           193+        0
=====================  ==========  ==========

The barred cells of place_02 were counted on the scan paths alone.

Setup is met at the slow corner with 5% derates and the specification's
uncertainty, but only by 7 ps on the worst path. It is the first multiplier
stage of a tap cell, from an operand register to a partial-product register,
23 cells deep:

.. code-block:: text

   Startpoint: u_array.g_row[1].g_cell[2].u_tap.operand_a_basis[1]$_DFFE_PP_
   Endpoint: u_array.g_row[1].g_cell[2].u_tap.partial_a_low[18]$_DFFE_PP_
     15    9.6  100.5  102.8  102.8 v .../operand_a_basis[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     18   11.3  133.2   81.0  183.8 ^ .../u_tap._2581_/Y (INVx1_ASAP7_75t_SL)
      ...
      1    0.6   16.8   21.2  828.8 ^ .../u_tap._3291_/Y (AO22x1_ASAP7_75t_SL)
                              835.9   data required time
                                7.2   slack (MET)

The next paths are the other tap multipliers (24 to 26 ps) and the combiner's
first adder stage (24 ps). Clocks are still ideal here, so the clock tree's skew
and the late kit update's wire capacitance will come out of these few
picoseconds.

The layout check passed (9,875 items), the placed netlist is equivalent to the
RTL with the scan enable held low, and the early sign-off run passed lock,
placement taps, exceptions, constrained and sdc.

Unchecked
---------

Hold is not repaired before the clock tree, and nothing is routed, so there is
no DRC count, no hold figure with a real clock and no figure for the late kit
update yet.
