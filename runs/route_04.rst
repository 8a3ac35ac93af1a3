route_04: global route without overflow
=======================================

route_03 left 15 gcell edges one track over the global router's adjusted
capacity, at the TX capture channel and over the store macros. Detailed
routing mended them, but the flow's rule is no overflow before detailed
routing. This run also carries the RTL change for review case R12 (commit
583b23c), so it was built from synthesis.

Cause
-----

The layout picture and the DEF showed every port buffer of the block in the
capture channels, far from its pin. ``tx_in`` buffers sat 36 um from the west
edge, AXI buffers up to 133 um from their pins, and the 33 observation buffers
18 um west of their pins at the corner of the last observation macro, so each
of those nets crossed the macro twice. The reset trees, the inverters that
synthesis leaves at the top level between units (the set-load data into the
array, for example) and the placer's own buffers were there too.

The placement regions caused it. Global placement keeps every cell that
belongs to no region out of all of them, and the regions cover the core
except the macro channels. The regions were removed only before the clock
tree, when these cells had already been placed.

Fix
---

The regions now end with global placement (``flow/detail_place_prepare.tcl``,
before legalization), and each of the 3,293 cells that belonged to none is
first moved to the mean of its nets' centres. The observation pins keep 4 um
off the macro corner. With that, global route ended with 5 edges over, all in
the store channel, where the wires of both store macros' pin edges meet
u_store. Two ways of thinning the cells there were tried at global route:

==================================================  ===========================
Store channel                                       Edges over after repair
==================================================  ===========================
no limit                                            5
50% strips, 6 um wide, along both pin edges         17, tightest in the middle
55% over the whole channel in global placement      0
==================================================  ===========================

The strips pushed u_store into the middle of the channel and made it worse,
so the limit now covers the channel and is lifted before legalization, like
the regions (the legalizer refuses a partial blockage over well taps).

Result
------

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 14303 tracks on 8560 gcell edges, 5995 edges short of tracks.
   [INFO GRT-9038] Overflow: 96 tracks on 86 gcell edges, 0 edges short of tracks.
   ...
   [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
   Total          3516996        778213           22.13%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

==============================  ========================  ========================
Figure                          route_03                  route_04
==============================  ========================  ========================
Edges over capacity (GRT)       15                        0
First-route overflow, 1 round   780 tracks                96 tracks
Global-route wire length        591,666 um                547,437 um
Wire length (sign-off)          488,360 um                446,232 um
Hold buffers after the tree     795 (149 on macros)       582 (109 on macros)
Hold buffers after GRT          1,215 (263 on macros)     1,095 (246 on macros)
Router violations               0                         0
==============================  ========================  ========================

Sign-off
--------

The whole sign-off run with ``--record`` (commit 11df13b) passed, and
``runs/signoff.csv`` holds its figures. The verdict lines are in
``signoff_route_04.txt``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 948 s
   PASS  clocks       16 of 16 items passed, 1894 s
   PASS  routing      6 of 6 items passed, 1283 s
   PASS  drc          3 of 3 items passed, 2786 s
   SIGNOFF PASS dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ========================  ========================
Figure                          route_03                  route_04
==============================  ========================  ========================
Setup slack, func SS, TT, FF    +29.9, +149.3, +208.2 ps  +22.0, +192.0, +234.4 ps
Setup slack, shift SS, TT, FF   +649.4, +737.2, +784.5    +801.4, +835.4, +852.8 ps
Hold slack, SS, TT, FF          +33.6, +18.2, +10.3 ps    +31.1, +17.4, +9.8 ps
Clock skew (sign-off)           34.7 ps                   32.3 ps
Static IR drop                  0.93%                     0.94%
Power at the workload           67.5 mW                   67.4 mW
Placed cells                    47,137                    46,820
==============================  ========================  ========================

The worst functional setup path at SS stays inside a tap, from an operand
register to the multiplier's partial product. It lost 8 ps against route_03,
which is within the spread between placements, and the shift figures rose
because the reset pins' paths got shorter. The block still has 19 ps of setup
at SS once the late kit's wire capacitance is applied (run eco_01).

Worst paths
-----------

The excerpts below come from the sign-off reports of run rebuild_02, which
rebuilt this layout from a clean checkout and gave the same figures
(``build/signoff_full/timing/<mode>/<corner>/``). Sign-off reports five paths
for each path group, so the paths into and out of the SRAM macros come from
``make paths`` on the same layout, whose own extraction gives about 9 ps less
setup slack than sign-off's. Cells and wires carry the 5% derate and the
macros 10%.

Functional setup at SS, +22.0 ps. The worst path stays inside one tap, from
the registered coefficient operand through the first half of the 12 x 14
multiplier (a carry-save tree of full adders) to the high partial product:

.. code-block:: text

   Startpoint: u_array.g_row[4].g_cell[1].u_tap.operand_b_coefficient[8]$_DFFE_PP_
   Endpoint: u_array.g_row[4].g_cell[1].u_tap.partial_b_high[17]$_DFFE_PP_
        0.2029 ^ u_array.g_row[4].g_cell[1].u_tap.operand_b_coefficient[8]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
        0.3087 v .../QN (SDFHx2_ASAP7_75t_L)          fanout 17
        0.6035 ^ u_tap._2717_/CON (FAx1_ASAP7_75t_L)   first of 7 full adders
        1.0304 v u_tap.partial_b_high[17]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
        1.0524   data required time
        0.0220   slack (MET)

It is limited by the depth of the partial-product stage, 23 gates after the
register, seven of them LVT full adders. The stage after it, from the partial products to
the combined product, has only +38.4 ps, so moving the multiplier's register
cut would gain little. The first change would be a larger setup margin in the
repair steps, so that the full adders of this stage go to SLVT (the kit has
``FAx1`` in SLVT, at about 6% SLVT share against the 32% allowed), at the cost
of their leakage.

Shift setup at SS, +801.4 ps. The worst path in scan shift is the
``set_max_delay`` of one core period on the reset pin, and the worst register
path has +2,621.7 ps:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_core_reset_sync.stage[0]$_DFF_P_
        0.0595 ^ port_0_buffer/Y (BUFx4_ASAP7_75t_R)
        0.0727 ^ u_core_reset_sync.stage[0]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)
        0.9040   max_delay
        0.8014   slack (MET)

It is limited only by the 904 ps bound, which is set by the functional clock.
Nothing needs to change here.

Hold at FF, +9.8 ps. The worst hold end is a scan input between two flops of
one tap that are neighbours on their chain. The report's worst listed path,
+10.3 ps, is an AXI write-data input with no delay outside the block:

.. code-block:: text

   slack min hold 0.009814  u_array.g_row[1].g_cell[1].u_tap.operand_a_basis[6]$_DFFE_PP_/SI
                            from u_array.g_row[1].g_cell[1].u_tap.partial_a_high[1]$_DFFE_PP_/QN

   Startpoint: s_axi_wdata[23] (input port clocked by axi_clk)
   Endpoint: u_axi.write_data[23]$_DFFE_PP_
        0.1029   input external delay (axi_clk mean arrival)
        0.1221 v port_42_buffer/Y (BUFx4_ASAP7_75t_R)
        0.1378 v u_axi.write_data[23]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
        0.1276   data required time
        0.0103   slack (MET)

Both are held to the 10 ps hold margin of the repair step, less the
difference between the flow's extraction and sign-off's. At FF 1,086 hold
ends have less than 20 ps, 821 of them scan inputs. The first change would be
to raise the repair's hold margin at FF, which would add hold buffers on
about that many ends, most of them scan hops between neighbouring flops.

Into an SRAM macro at SS, +460.2 ps (sign-off: +466.3 ps to the same pin).
The capture write data leaves its register and passes three hold buffers on
its way to the macro:

.. code-block:: text

   Startpoint: u_capture.write_data[0][46]$_DFFE_PP_
   Endpoint: u_capture.u_tx_memory[0].u_sram.u_macro
     232.2 ^ u_capture.write_data[0][46]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     429.6 v hold8526/Y (BUFx4_ASAP7_75t_R)
     605.4 ^ hold8506/Y (BUFx2_ASAP7_75t_R)
     606.0 ^ u_capture.u_tx_memory[0].u_sram.u_macro/wd_in[46] (fakeram_256x64)
    1114.4 ^ u_capture.u_tx_memory[0].u_sram.u_macro/clk (fakeram_256x64)
     -50.0   library setup time
     460.2   slack (MET)

The hold buffers set it, because the macro's 50 ps hold needs them at FF.
There is no reason to change it.

Out of an SRAM macro at SS, +256.4 ps. The read data of a transmit capture
macro passes the capture unit's read multiplexer:

.. code-block:: text

   Startpoint: u_capture.u_tx_memory[3].u_sram.u_macro
   Endpoint: u_capture.read_data[30]$_DFFE_PP_
     250.1 ^ u_capture.u_tx_memory[3].u_sram.u_macro/clk (fakeram_256x64)
     489.9 ^ u_capture.u_tx_memory[3].u_sram.u_macro/rd_out[30] (fakeram_256x64)
     811.1 ^ u_capture.read_data[30]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)
     256.4   slack (MET)

It is limited by the macro's clock-to-output, 218 ps in its typical view and
240 ps with the 10% derate, so this figure is an estimate. The first change,
if the chip's macro views come out slower, would be to register each macro's
read data before the multiplexer.
