taps3_route_02: global route without overflow
=============================================

taps3_route_01 ended global route with 23 edges over the adjusted capacity,
on M6 beside the store macros. The fixes were judged at global route, each in
its own build folder from the same netlist:

=====================================================  =========================  ============
Trial                                                  Tracks over, by rounds     Edges over
=====================================================  =========================  ============
store channel 35 um, M6 reserve 15% (taps3_route_01)   598, 256, ... 40, 36       23
store channel 45 um                                    225, 48, 21, 9, 8, 3       2
store channel 50 um                                    133, 39, 16, 7, 4, 3       2
store channel 45 um, channel density 50%               273, 69, 31, 21, 6, 4      4
45 and 50 um with 100 congestion rounds                as with 30 rounds          2 and 2
store channel 50 um, M6 reserve 10%                    135, 15, 7, 1              0
=====================================================  =========================  ============

The middle column gives the tracks over after every fifth congestion round.
A wider channel took most of the overflow away, because the channel then
holds the 600 accumulator and coefficient bits and the hold buffers on the
store inputs without crowding the pin edges. The last two or three edges
moved from one trial to the next: beside the east store macro's pin edge, at
the corner of the last observation macro, and in the channel. All were on M6,
at gcells with 5 to 8 tracks left beside a macro, one track over, with free
tracks. More congestion rounds changed nothing, since the router had already
stopped improving. M6 is the only horizontal layer over the macro rows, where
no cell pin needs room, and it carries 37% of its tracks here against 33% in
the block. The derivative therefore keeps 10% of M6 in reserve instead of
15%, with the 50 um channel, in ``flow/config_taps3.mk`` (commit 11602e5).
M7 and the layers below keep the block's reserves.

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 8555 tracks on 6164 gcell edges, 4350 edges short of tracks.
   [INFO GRT-9038] Overflow: 135 tracks on 129 gcell edges, 0 edges short of tracks.
   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   M6              658220        215312           32.71%             0 /  0 /  0
   Total          4039780        989689           24.50%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

No incremental route after the repairs went over capacity either.

Sign-off timing and own checks
------------------------------

``signoff run signoff/dpd_taps3.toml --only slack,electrical`` passed, and
``make taps3-checks`` passed every check:

==============================  ==================  ==================
Figure                          taps3_route_01      taps3_route_02
==============================  ==================  ==================
Edges over capacity (GRT)       23                  0
Setup slack, func SS            +23.5 ps            +18.7 ps
Setup slack, func TT, FF        n/a                 +160.0, +213.4 ps
Setup slack, shift SS, TT, FF   n/a                 +739.1, +796.3, +827.1 ps
Hold slack, SS, TT, FF          +6.6 ps at FF       +30.0, +17.2, +9.1 ps
Skew, SS, TT, FF                n/a                 64.9, 47.4, 38.4 ps
SLVT share                      n/a                 7.8%
Idle power against full load    n/a                 6.5%
Banned cells                    0                   0
==============================  ==================  ==================

Worst paths
-----------

From ``make taps3-paths`` on this layout, rebuilt in its own folder with the
same settings (its global route gave the same totals). The tool's own
extraction reads about 9 ps below sign-off.

======================================  =========  ==============================================
Path                                    Slack      Limit
======================================  =========  ==============================================
functional setup at SS                  +9.0 ps    depth of a tap's partial-product stage
scan shift setup at SS                  +737.2 ps  the 904 ps bound on the ``rst_n`` pin
hold at FF                              +8.9 ps    the repair's 10 ps hold margin
into an SRAM macro, setup at SS         +491.3 ps  capture write data, hold buffers at FF
out of an SRAM macro, setup at SS       +223.7 ps  capture read multiplexer
hold into an SRAM macro at FF           +14.7 ps   the macro's 50 ps hold, by hold buffers
======================================  =========  ==============================================

The functional path is again the tap's multiplier, from
``u_dpd.u_array.g_row[2].g_cell[1].u_tap.operand_b_coefficient[8]`` to
``partial_b_high[18]``. The layout met the specification's target of zero,
but with 1.3 ps less than the block's 20 ps at sign-off, so the next run
gave the repair steps a setup margin (taps3_route_03).
