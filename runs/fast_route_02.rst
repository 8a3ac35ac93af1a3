fast_route_02: LVT first, and the pins that moved
=================================================

The second placement of run fast_place_01, in which every setup repair runs
first with the SLVT logic cells barred (``flow/lvt_first.tcl``), taken through
clock trees, routing, fill and GDS (``make fast-route`` at eight threads,
commit 47aedc5). Sign-off ran ``--only slack,electrical``, and the own checks
ran in full. The whole sign-off was stopped after 14 minutes, with every check
passed so far, because of what the layout comparison below found.

Result
------

=====================================  ==================  ==================
figure                                 fast_route_01       fast_route_02
=====================================  ==================  ==================
setup at SS, flow / sign-off           +12.1 / +15.0 ps    +14.7 / +21.2 ps
hold at FF, flow / sign-off            +5.9 / +6.4 ps      +8.8 / +8.4 ps
instances                              49,048              49,163
SLVT share                             11.3%               4.1%
idle share                             not run             8.4%
skew, clk at SS / TT / FF              not run             58.5 / 46.6 / 41.0 ps
=====================================  ==================  ==================

With LVT first, the repairs after the clock tree and global route each ran
their SLVT pass on nothing, as the placement's did. The layout has 4.1% SLVT
cells, against 11.3% in the first attempt and 5.8% in the block, and 6.2 ps
more setup slack at sign-off. The own checks passed
(``CHECKS PASS``): 16 chains of 7,286 flops shift, the reset check passes with
the clock gates free and closed, utilization 52.2%, no banned cell.

Cause and fix
-------------

The pins of the routed layout were compared with the block's, since a chip
slot planned for ``dpd`` must take the faster grade with no change. 66 of the
258 signal pins differed: the scan group by 0.864 um and the TX output group
by 1.920 um along their edges.

.. code-block:: text

   ('scan_en', (159084, 140299, 'N'), (159948, 140299, 'N'))
   ('tx_out_data[0]', (208460, 52812, 'N'), (208460, 54732, 'N'))

The floorplan places pins by group and region, and the pin placer chooses the
positions inside each region from the netlist. Version 2's netlist differs
from the block's in ``u_regs`` and ``u_combiner``, so two groups landed
elsewhere. The grade now places every signal pin exactly where the block's
routed layout has it, from ``flow/dpd_pins.tcl``, which ``make pin-file``
writes from that DEF with ``scripts/pin_file.py``. The sign-off's ``frozen``
check holds the grade's ports, pins, pin order and outline to the block's
routed DEF, so any later drift fails the sign-off. That layout is run
fast_route_03.
