rebuild_01: clean rebuild, stopped at the own checks
=====================================================

The first rebuild of the block from a clean checkout (commit 43d297f, empty
build folder, ``make signoff SIGNOFF_FLAGS=--release``) after the outline was
fixed in the flow settings. The flow and the whole sign-off of the block went
through, and the figures matched route_04:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... die_area_um2=29261 core_area_um2=27821 cell_area_um2=6726.8 wire_length_um=4.4623e+05
            power_mw=67.426 period_ns=0.90422 setup_slack_ns=0.022028 hold_slack_ns=0.009814 ...
   SIGNOFF PASS dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's own checks then failed, and ``make signoff`` stopped before the
ECO:

.. code-block:: text

   09:02:45 UTILIZATION FAIL: no input file 'build/place/dpd.def'
   09:10:50 CHECKS FAIL: check-utilization

The utilization check reads the placed DEF, which only ``make place`` writes.
``make route`` needs the placed database but not that DEF, and every earlier
run had it from an earlier ``make place`` in the same build folder. The other
six checks passed with route_04's figures (scan 16 chains of 7,168 flops,
reset, skew 58.1, 48.3 and 43.5 ps, SLVT 6.0%, idle 7.7%, no banned cell).

``make signoff`` now builds the placed DEF as well (commit 9e52a00), and run
rebuild_02 repeats the whole rebuild. The lock check is not applicable in a
clean checkout, since it compares the limits with a locked copy that is not
part of the repository.
