route_01: first routed layout
=============================

This was the first run of the whole flow to GDS, on the RTL with the extra
port register stage in ``u_basis``. The clock tree step was that of cts_02.

Global route
------------

The first global route ended with 92 tracks over the adjusted capacity, 80 of
them on M6, and named the store channel as its tightest place:

.. code-block:: text

   [INFO GRT-9010] 91 gcell edges exceed the adjusted capacity by 92 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (112.9, 102.6) (115.1, 104.9) um: 108% of what detailed routing can fill

The congestion report put 47 of the 82 crowded gcells at the pin edges of the
store macros, and the rest at the capture channels along the south edge. Two causes were fixed:

- M6 is the only horizontal layer that crosses the macro rows, and there it
  has no cell pins to keep room for. The hook before global routing keeps the
  platform's 25% reduction on M2 to M5 and sets 15% on M6 and M7.
- The store channel held 807 um2 of cells in 1,241 um2 (65%) after the tree
  and hold repair, with both macros' pin edges facing it. It now starts at
  35 um instead of 24 um (27.6 um as built), which leaves it at 45% after
  placement.

============================  ===============  ===========  ==============
Figure                        first route      M6, M7 15%   store channel
                                                            35 um
============================  ===============  ===========  ==============
Tracks over adjusted cap.     92               23           21
Worst gcell                   108%             111%         108%
Tightest place                store channel    store        capture
                                               channel      channel
============================  ===============  ===========  ==============

Every remaining gcell edge is over by one track and keeps free tracks, at a
macro edge or over a store macro. A capture channel of 9 um instead of 7 um
was tried as well. It left 26 edges over and more work for the detailed
router, so the channel stays at 7 um.

Detailed route and sign-off timing
----------------------------------

Detailed routing ended with no violation after five passes, in 13 s. The
slack and electrical checks of sign-off gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 65 ports meet logic with no buffer or pad between: obs_in_valid, s_axi_araddr[10], ...
   figures: period_ns=0.90422 setup_slack_ns=0.028992 hold_slack_ns=0.007842

The ports had their buffers from global placement, but the timing repair on
the legal placement had taken 92 of them out again. The clock tree step now
puts a ``BUFx4`` beside each port that meets logic, and holds it against later
repairs (route_02).
