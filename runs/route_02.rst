route_02: port buffers and the first whole sign-off
===================================================

This run is the flow as it now stands, from the RTL to the GDS, and the first
whole sign-off of the routed block.

Port buffers
------------

The clock tree step now puts a ``BUFx4`` beside each port whose net meets
logic, 83 of them on this placement, and holds every port buffer against the
repairs that follow. The first version missed two ports, whose buffers the
setup repair after the tree took out, and it gave each new buffer a net of
its own name. A netlist written from the layout then lost the ports:

.. code-block:: text

   fail port_buffers: 2 ports meet logic with no buffer or pad between: s_axi_wdata[25], s_axi_wdata[27]
   fail drivers: 73 nets with drivers that can fight ...: obs_in_valid, s_axi_araddr[10], ...
   fail unread_input: 16 unread inputs ...: scan_in[0], scan_in[10], ...

Each port now keeps its net, and the scan inputs' nets, which the scan
stitching had named ``scan_in_N``, take the names of their ports.

Result
------

==============================  ===============  ===============
Figure                          route_01         route_02
==============================  ===============  ===============
Setup slack, func SS            +29.0 ps         +18.2 ps
Hold slack, func FF             +7.8 ps          +9.0 ps
Ports without a buffer          65               0
Hold buffers (after the tree)   478              427
of which on macro inputs        115              118
Hold buffers (routed)           793              759
of which on macro inputs        178              172
Router violations               0                0
Tracks over adjusted capacity   21               29
Cells                           n/a              58,620
SLVT cells                      n/a              8.2%
Barred cells                    n/a              0
==============================  ===============  ===============

The whole sign-off run passed 28 checks. The one failure is the record of
figures, which has no row for the block yet:

.. code-block:: text

   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for dpd: run once with --record, and commit it
   SIGNOFF FAIL dpd (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ==========  ==========  ==========
Slack                       SS          TT          FF
==========================  ==========  ==========  ==========
Setup, func                 +18.2 ps    +159.7 ps   +215.5 ps
Hold, func                  +25.9 ps    +15.4 ps    +9.0 ps
Setup, shift                +688.8 ps   +761.7 ps   +800.5 ps
Hold, shift                 +25.9 ps    +15.4 ps    +9.0 ps
==========================  ==========  ==========  ==========

The worst setup path is still the first multiplier stage of a tap cell
(``u_array.g_row[0].g_cell[2].u_tap.operand_b_coefficient[8]`` to
``partial_b_high[17]``). The worst hold path in both modes is a scan path in
``u_store`` (``set_word_data[157]`` to the scan input of
``set_word_data[190]``). Sign-off measured 35 ps of clock skew, 17.9 ps of port
skew, a clock slew of 25.6 ps, a static drop of 1.09% (7.6 mV), 73.0 mW at the
workload, and 42,116 markers of the DRC deck, all in rules that stock blocks
break too.

.. image:: route_02.png

``make route-image`` draws the picture from the routed DEF. The store
channel is 35 um wide between the two store macros at the north.

Unchecked
---------

Whether sign-off's 35 ps of clock skew counts the macro clock pins was not
checked, and the flow does not measure the routed tree against the
specification's 80 ps. The spread of the clock tree step with the macros
(63.6 ps at SS and 42.7 ps at FF) rests on placement estimates. All figures
that touch the macros rest on their typical-only views and are estimates.
The global route still ends with 29 gcell edges one track over the adjusted
capacity, all at macro edges or over the store macros, with free tracks left.
