cts_02: macro clock pins, scan enable and hold repair
=====================================================

These runs settled how the macros hang on the balanced tree of cts_01 and how
the tree step repairs timing. They used the placement of place_04.

Macro clock pins
----------------

The ten macros are clocked from the gated clocks of ``u_capture`` and
``u_store``. Hung on the nearest leaf of their own branch, the capture macros
came out late, because their registers sit in the middle of the south edge
and the macros spread over its whole width:

.. code-block:: text

   u_capture.u_tx_memory\[3\].u_sram.u_macro on clknet_leaf_8_u_capture__0921_: -142.3 ps early, hold -13.0 ps

Each macro, or each mirrored pair whose clock pins face each other across its
channel, now gets one buffer beside the pins. The buffer's input is tried on
every net of the branch below the clock gate and on a trunk buffer beside the
gate. The net with the best hold slack at FF is kept, as long as the macro is
at most 50 ps ahead of the registers' mean, within the skew limit less 20 ps
for routing, and meets setup. Two other choices were worse. The clock gate's
own output, tried as well at first, has an ICGx1 behind it, and the long wires
to the macros delayed every register of the capture branch (hold at -258.9 ps
before repair). The trunk alone took the capture macros 60 to 70 ps late.

Scan enable
-----------

The flow lifts the case analysis on ``scan_en`` so that hold repair sees the
scan paths. Setup then read -2,135 ps before repair, from ``scan_en`` to the
scan enables of 8,600 flops within one 904 ps cycle. That path only switches
at the shift clock, so the flow now drops setup checks from ``scan_en`` and
keeps their hold checks. Setup before repair was then +5.9 ps. Sign-off did
not time the path either: the shift constraints held ``scan_en`` at 1 by case
analysis, which starts no path from the port, and the functional ones at 0.
It is timed in the shift mode from run respin_01 on.

Result
------

=============================  ===========  ===========  =============
Hook-up of the macro clocks    gate output  trunk only   branch nets
                                                         and trunk
=============================  ===========  ===========  =============
Hold before repair (FF)        -258.9 ps    -44.7 ps     -38.7 ps
Hold buffers                   1,481        1,369        365
of which on macro inputs       60           669          123
clk spread with macros (SS)    n/a          80.0 ps      62.1 ps
=============================  ===========  ===========  =============

In the kept version the store macros are 14 and 15 ps early, and the capture
macros 16 to 29 ps late. The ``axi_clk`` root got three ``BUFx4`` pads, which
bring the registers between the clocks to 204.3 ps against 199.0 ps at SS and
117.5 against 120.1 ps at FF.

Unchecked
---------

The capture macros cannot be taken early from their branch, because no net
below the gate reaches them in time. Earlier capture macros would need the
capture clock gate or its registers nearer the macros.
