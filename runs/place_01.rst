place_01: first placement of the RTL
====================================

This was the first run of the RTL through synthesis, floorplan, scan insertion
and placement. The placement stage then repaired only slews and loads, so the
timing report shows the netlist as synthesis sized it, spread over the
floorplan.

Result
------

The block missed the clock by 443 ps, with 1,063 failing endpoints:

.. code-block:: text

   Worst setup slack -443.1 ps, total -84866.8 ps
   Worst hold slack -9.0 ps

Most failing paths cross from one unit's region to another's, for example
``u_regs`` to ``u_store`` (326 endpoints, worst -443 ps), ``u_array`` to
``u_combiner`` (83, -352 ps) and ``u_sequencer`` to ``u_array`` (201, -94 ps).
The worst of them has only three gates of logic. Its time goes into a long wire
driven by the smallest inverter:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        2    1.1   36.0   78.6   78.6 v u_regs.write_data[25]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        3   23.8  372.1  161.3  239.9 ^ rebuffer1305/Y (INVx1_ASAP7_75t_R)
        1   22.5  333.1  306.8  546.7 v rebuffer5367/Y (INVx1_ASAP7_75t_R)
        ...
        3    1.5   42.6  186.2 1130.2 ^ u_store._5499_/Y (AO332x1_ASAP7_75t_R)
        2    4.2   77.2   87.5 1217.6 ^ u_store._5500_/Y (AO332x1_ASAP7_75t_R)
        1    0.6   23.7   60.3 1278.0 ^ u_store._5501_/Y (AO32x1_ASAP7_75t_R)
                                -443.1   slack (VIOLATED)

Cause and fix
-------------

The miss came from unsized drivers on wires between regions, not from logic
depth. We added the flow's standard timing repair on the legal placement, at
its default settings, as the last step of placement. The next run shows its
effect.

Unchecked
---------

Equivalence and the early sign-off run were not made on this placement.
