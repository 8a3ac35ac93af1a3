Runs
====

Every run of the block's RTL through the flow, in order. Slacks are in ps at
the slow corner (SS, 0.63 V, 100 C) in functional mode, with ideal clocks, 5%
derates and the specification's uncertainties. Overflow is that of the
timing-driven global placement, and area is the report's design area, cells
and macros together. Nothing is routed yet, so no run has a DRC count.

=========  ==================================  ===========  =======  =========  ====  ========  ====  =========
Run        Change                              Stage        WNS      TNS        Hold  Overflow  DRC   Area um2
=========  ==================================  ===========  =======  =========  ====  ========  ====  =========
place_01   first placement of the RTL          placement    -443.1   -84,866.8  -9.0  0.098     n/a   17,259
place_02   timing repair after placement       placement    +17.7    0          +0.3  0.098     n/a   17,204
place_03   repair held to the allowed cells    placement    +7.2     0          +0.3  0.098     n/a   17,510
place_04   wider mesh spacing, narrower        placement    +21.0    0          +6.2  0.098     n/a   17,394
           clean-up at the scan ports
=========  ==================================  ===========  =======  =========  ====  ========  ====  =========

Each run has a record beside this file.

Size by tap count
-----------------

``make counts`` synthesizes the block at both tap counts that the
specification accepts. Area is that of the synthesized cells and the ten
macros (8,730 um2 of it).

====  ======  =========  ========  ======  ======  ============
TAPS  Cells   Registers  Area um2  LVT     SLVT    Barred cells
====  ======  =========  ========  ======  ======  ============
3     52,869  8,708      15,847    16.5%   12.4%   0
2     41,747  7,138      14,294    15.5%   9.5%    0
====  ======  =========  ========  ======  ======  ============
