place_02: timing repair after placement
=======================================

This run added the timing repair on the legal placement. The netlist, floorplan
and placement before it were the same as in place_01.

Result
------

=====================  ==========  ==========
Figure                 place_01    place_02
=====================  ==========  ==========
Worst setup slack      -443.1 ps   +17.7 ps
Total negative slack   -84.9 ns    0
Worst hold slack       -9.0 ps     +0.3 ps
SLVT cells             6.5%        6.6%
=====================  ==========  ==========

Setup closed everywhere, but the repair had used cells that the project bars.
Among the cells that drive scan inputs alone there were 160 ``INVxp33``, 18
``INVxp67`` and 15 ``HB1xp67``, which the late kit update bans. That step of
the flow reads its database afresh and sets no list of barred cells.

The layout check also lost the scan chains here. The repair had put clock
inverters (``CKINVDCx20``) on some scan paths, and the check followed only
plain buffers and inverters.

Cause and fix
-------------

A hook before the repair now bars the project's cells, as the floorplan script
and the placement steps already did. The layout check follows clock inverters
too.

Unchecked
---------

Equivalence and the early sign-off run were not made on this placement.
