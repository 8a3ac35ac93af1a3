place_04: mesh spacing and scan port clean-up
=============================================

Two small changes followed place_03. The grid step had warned that the VDD and
VSS straps on M8 and M9 stood 0.8 um apart, where straps of 215 um need 1.0 um
by the technology's spacing table:

.. code-block:: text

   [WARNING PDN-9521] Spacing (0.8000 um) specified for layer M8 is less than
   the 1.0000 um that wires of 215.0280 um length need.

Both layers now have 1.0 um between the straps of a pair. The scan stitching
also removed every driver of a net that it had cut off from a scan port. It now
removes only ties, buffers and inverters, so that no logic cell can be lost if
a port shares a net with logic.

Result
------

=====================  ==========  ==========
Figure                 place_03    place_04
=====================  ==========  ==========
Worst setup slack      +7.2 ps     +21.0 ps
Total negative slack   0           0
Worst hold slack       +0.3 ps     +6.2 ps
Cells                  58,655      56,932
LVT cells              26.7%       28.9%
SLVT cells             7.3%        7.9%
Barred cells           0           0
=====================  ==========  ==========

We take the 14 ps as another draw of placement and repair rather than a gain
from either change. Which of the two moved the result was not checked. The
floorplan and its region densities are those of place_03.

The worst path is now in u_basis, from a partial-product register to the
product register of the x|x|⁴ branch, 31 cells deep. Its carry runs through 20
``MAJx2`` cells in a row:

.. code-block:: text

   Startpoint: u_basis.partial4_high[0]$_DFFE_PP_
   Endpoint: u_basis.product4[31]$_DFFE_PP_
      1    1.2   28.9   57.2   57.2 v u_basis.partial4_high[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      2    2.1   20.2   32.2  238.5 v u_basis._09799_/Y (MAJx2_ASAP7_75t_SL)
      ...
      2    1.3   18.2   28.1  716.4 v u_basis._09852_/Y (MAJx2_ASAP7_75t_SL)
      1    0.6   19.7   31.5  832.0 v u_basis._09872_/Y (AO331x1_ASAP7_75t_SL)
                              853.1   data required time
                               21.0   slack (MET)

The tap multipliers' first stage follows at 25 to 27 ps.

The layout check passed (9,875 items), the placed netlist is equivalent to the
RTL with the scan enable held low, and the early sign-off run passed lock,
placement taps, exceptions, constrained and sdc.

.. image:: place_04.png

``make image`` draws the picture from the placed DEF. The store macros stand
at the north-centre about their channel, the capture pairs along the south edge
about their 7 um channels, and u_array fills the band between the rows.

Unchecked
---------

Hold is not repaired before the clock tree, and nothing is routed, so there is
no DRC count, no hold figure with a real clock and no figure for the late kit
update yet.
