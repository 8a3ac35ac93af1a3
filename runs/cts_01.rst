cts_01: clock tree outside the placement regions
================================================

This was the first clock tree, built on the placement of place_04 with the
tree builder's skew bound, two corners and the macro clock pins held off the
tree.

Result
------

The tree came out far from balanced, although its skew bound was 35 ps:

.. code-block:: text

   [WARNING CTS-0912] The tree of clk has a skew of 205.6 ps, and routing may add 23.1 ps.
   [INFO CTS-0901]  Latency 281.4 - 486.9 ps, skew 205.6 ps, largest slew at a register 362.7 ps
   [WARNING CTS-0915] ... The worst is at clknet_leaf_22_u_store__1085_: slews of 363 and 360 ps

The small ``axi_clk`` tree (115 registers in the north-west corner) had 65 ps
of skew, and its leaf buffers stood at about (97, 98) um, 40 to 80 um away from
their registers at (17 to 60, 137 to 144) um.

Cause and fix
-------------

The legalizer keeps every cell that belongs to no region out of all regions.
The regions cover nearly the whole core, so the tree buffers could only go
into the capture channels and the narrow strips between regions. The
placement had already shown the same thing: all 2,453 cells that repair added
there stand outside the regions.

Smaller sink clusters and a tree built without timing did not help (129 to
270 ps of skew). We now delete the regions and their groups at the start of
the clock tree step. By then every unit is where global placement put it, and
the later legalizations only move cells a little.

=========================  ===============  ===============
Figure (SS)                with regions     without regions
=========================  ===============  ===============
clk latency                281 to 487 ps    202 to 210 ps
clk skew (tree builder)    205.6 ps         7.7 ps
worst register slew        362.7 ps         39.9 ps
axi_clk skew               65.3 ps          0.4 ps
clock tree wire            23,234 um        13,146 um
=========================  ===============  ===============

Unchecked
---------

The repair buffers of the placement stage are still legalized outside the
regions, so placement timing pays for long wires to them. That was not
changed here.
