# Eudora-DPD: transmit predistortion block

`dpd` is the transmit digital predistortion datapath of a 5G radio front-end, one copy for each of the chip's sixteen transmit chains. It takes one complex sample every two cycles (552.96 Msps) from crest-factor reduction, forms an odd-order parallel Hammerstein basis, filters it with five short complex FIRs, adds the LO-leakage offset and hands the result to the upconverter. In uplink slots the same tap array fits the postinverse by delayed LMS from snapshots of its own output and of the observation receiver, and writes it to a store of 32 coefficient sets. It is closed flat on ASAP7 at 1,105.92 MHz, with ten SRAM macros and two taps per branch. Its derivative `dpd_taps3` is the same RTL at three taps per branch, built on the late kit update, for chains whose amplifiers need the longer memory.

![dpd cells by unit](runs/rebuild_02_units.png)

The routed block of run rebuild_02, drawn by `make unit-image` without its wiring: the cells of each unit in their own colour, the ten SRAM macros in grey (capture macros along the south edge, the coefficient store at the north), and the pin groups at the edges. Run rebuild_03 rebuilt the same layout. The picture with every routing layer is [runs/route_04.png](runs/route_04.png), and the derivative's pictures are [runs/taps3_route_03_units.png](runs/taps3_route_03_units.png) and [runs/taps3_route_03.png](runs/taps3_route_03.png).

## Targets and results

Every figure comes from run rebuild_03, which built release 1.1 from a clean checkout of commit 88976db with `make signoff SIGNOFF_FLAGS=--release` ([runs/rebuild_03.rst](runs/rebuild_03.rst)). Its layouts are those of runs route_04, eco_01 and taps3_route_03, rebuilt. Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated. Sign-off figures are from the `signoff` command; the others from the project's own checks (`make checks`, `make checks-eco`, `make taps3-checks`).

| target | specification | `dpd` and its late kit ECO | `dpd_taps3` | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS at the release bars, 28 checks passed, none pending; after the ECO 29 passed | SIGNOFF PASS at the release bars, 29 checks passed, none pending | signoff `--release` of `dpd.toml`, `dpd_eco.toml`, `dpd_taps3.toml` |
| late kit update | by ECO on `dpd`: no banned cell, at most 10% of instances changed, every target held; the derivative is built on it | 19 cells resized (0.04%), none banned, setup +22.6 ps at SS, hold +9.9 ps at FF | on the late kit from synthesis on, no banned cell at any stage | check-eco, check-banned |
| core clock | 904.224 ps (1,105.92 MHz) | setup slack +22.0 ps at SS, +192.0 at TT, +234.4 at FF | +34.0 ps at SS, +169.7 at TT, +222.4 at FF | signoff, slack |
| hold | 8 ps uncertainty, SS and FF | hold slack +31.1 ps at SS, +9.8 at FF | +27.4 ps at SS, +9.7 at FF | signoff, slack |
| AXI clock | 1,808.45 ps, synchronous | in the figures above | in the figures above | signoff, slack |
| scan shift | 200 MHz, 16 chains | 16 chains of 7,168 flops shift through; shift mode setup +801.4 ps at SS | 16 chains of 8,738 flops; +721.2 ps at SS | check-scan, signoff |
| forward throughput | 2 cycles per sample | 2.000 | 2.000 | bench, `test=workload` |
| forward latency | at most 24 cycles | 20 | 20 | bench, `test=workload` |
| adaptation rate | 4 cycles per captured sample | 4.000 | 4.000 | bench, `test=workload` |
| testbench | all runs within 40 s; mutants caught 26 of 30 and 14 of 20; 90% of lines and branches | 1.05 s; 29 of 30 and 18 of 20; 99.41% and 99.32% | 1.02 s; 29 of 30 and 16 of 20; 99.41% and 99.32% | signoff, bench, mutants, coverage |
| outline | rectangle 1.5:1, 52% starting utilization; die at most 29,300 um² (`dpd`) and 32,800 um² (`dpd_taps3`) | die 208.502 x 140.341 um (29,261 um²), 52.1% at the floorplan | die 219.240 x 147.493 um (32,336 um²), 52.2% at the floorplan | signoff, goals; check-utilization |
| routing layers | M1 to M7 signal, M8 and M9 power | held; global route without overflow | held; global route without overflow | layout check, signoff routing, flow log |
| skew | 80 ps, macro clock pins included | 58.1 ps at SS, 48.3 at TT, 43.5 at FF | 66.9 ps at SS, 49.5 at TT, 40.6 at FF | check-skew |
| static IR drop | 2.5% per rail | VDD 0.94% (6.55 mV), VSS 0.79% at 67.4 mW | VDD 1.09% (7.65 mV), VSS 1.08% at 73.4 mW | signoff, ir |
| SLVT share | at most 32% of instances | 6.0% (6.1% after the ECO) | 7.9% | check-slvt |
| idle power | at most 15% of full load | 7.7% (1.54 mW against 20.12 mW, cells at SS) | 6.6% (1.79 mW against 27.01 mW) | check-idle-power |
| cells | about 50,000 instances planned (`dpd`); at most 125,000 at synthesis (`dpd_taps3`) | 41,826 synthesized, 51,030 instances | 53,039 synthesized, 60,068 instances | signoff, size; check-slvt |

SRAM figures rest on the macros' typical-only views, so timing and power through them are estimates. The derivative's setup target is the specification's, zero or more. Its repairs aim 15 ps above zero to keep about the block's 20 ps of margin, and reach +34.0 ps, limited by the depth of a tap's partial-product stage ([runs/taps3_route_03.rst](runs/taps3_route_03.rst)).

## Release 1.1

Release 1.1 is built from commit 88976db. It holds release 1.0 unchanged, the block `dpd` and its late kit ECO, whose routed DEFs are byte-identical to those of release 1.0, and adds the derivative `dpd_taps3`. All three sign-off configurations gave SIGNOFF PASS with `--release` in run rebuild_03, and the project's own checks passed on all three layouts. The chip receives three databases, each with these views. [doc/integration.rst](doc/integration.rst) says what each holds and what the chip must do with it, including the derivative's own share of the IR drop, and [doc/late_kit.rst](doc/late_kit.rst) what the late kit update cost.

| view | `dpd` | `dpd` after the late kit ECO | `dpd_taps3` |
|---|---|---|---|
| GDS, LEF, netlist, SDC | `make views` into `build/views/dpd/` (`dpd.gds`, `dpd.lef`, `dpd.v`, `dpd.sdc`) | `make views-eco` into `build/views/dpd_eco/` | `make taps3-views` into `build/views/dpd_taps3/` (`dpd_taps3.gds` and so on) |
| Liberty, functional and scan shift, at SS, TT and FF | `dpd_func_<corner>.lib`, `dpd_shift_<corner>.lib` | the same names, timed with the late kit | `dpd_taps3_func_<corner>.lib`, `dpd_taps3_shift_<corner>.lib`, late kit |
| SPEF at SS, TT and FF | `dpd_<corner>.spef` | the same names, late kit rules | `dpd_taps3_<corner>.spef`, late kit rules |
| the chip's derates for the models | `dpd_derate.tcl` | the same | `dpd_taps3_derate.tcl` |
| routed database and DEF | `make route` into `build/route/` | `make eco` into `build/eco/` | `make taps3-route` into `build/dpd_taps3/route/` |

`make signoff` builds everything above from a clean checkout and runs the three sign-offs and all own checks. The release holds these parts:

| part | files |
|---|---|
| RTL and testbench | `rtl/*.sv`, with the derivative's top `rtl/dpd_taps3.sv`; `tb/dpd_tb.sv` with the reference model `tb/dpd_model.sv`, runs listed in `design.json` and `design_taps3.json` |
| constraints by mode | `constraints/dpd_func.sdc`, `constraints/dpd_shift.sdc`, for both tops |
| synthesis | `tools/synth.tcl`, called from `tools/tools.mk` |
| scan | `flow/scan_replace.tcl` (scan flops after the floorplan), `flow/scan_stitch.tcl` (chains by location) |
| floorplan and power grid | `flow/floorplan.tcl`, `flow/pdn.tcl`, settings in `flow/config.mk` and, for the derivative, `flow/config_taps3.mk` |
| placement | `flow/detail_place_prepare.tcl`, `flow/repair_place.tcl` |
| clock tree | `flow/cts_prepare.tcl`, `flow/cts_finish.tcl`, `flow/hold_buffers.tcl` |
| routing and final views | `flow/global_route_layers.tcl`, `flow/final_prepare.tcl`, `flow/final_timing.tcl` |
| late kit and ECO | `eco/latekit.py`, `eco/eco.tcl`, `eco/check_eco.py`, `eco/eco.mk` |
| derivative | `flow/taps3.mk` (its make targets), `flow/config_taps3.mk` |
| hand-off views | `flow/views.mk` and `flow/views_*.tcl` (`make views`, `make views-eco`, `make taps3-views`) |
| sign-off | `signoff/dpd.toml`, `signoff/dpd_eco.toml`, `signoff/dpd_taps3.toml`, the locked limits `signoff/*.limits.toml` |
| own checks | `scripts/checks.mk` and the scripts it runs, bad cases in `tests/cases/` |

### How the netlists are proved equal to the RTL

Each routed netlist is proved equal to the RTL directly by `make equiv-route` (and `equiv-eco`, `taps3-equiv-route`), which `make signoff` runs: a full proof by the equivalence tool, with `scan_en` held at 0, the scan outputs taken off both sides and the macros compared at their pins. `make equiv` gives the same proof for the placed netlist in CI. The sign-off's `equiv` check proves the routed netlist equal to the synthesized one, register by register, also a full proof. The sign-off's `rtl` check compares the routed netlist with the RTL by proof where its proof closes and over 20,000 random cycles elsewhere: 947 of 22,723 compare points for `dpd` and 1,352 of 27,433 for `dpd_taps3` (the tap arithmetic) rest on the random cycles, so that check alone is not a full proof. The proofs named first do not depend on it.

## Building and testing

The test command, which CI runs first through `.ci/run`:

    signoff run signoff/dpd.toml --only lock,design,bench,mutants,coverage -j 8

CI then checks that the ECO's and the derivative's configurations read, and runs the derivative's sources and testbench at three taps (`--only design,bench`). It then runs `make place`, `make equiv`, `make early` and `make check`. `make place` synthesizes the RTL and takes it through floorplan, grid, scan and global placement into `build/place/`, `make equiv` proves the placed netlist equal to the RTL, `make early` runs the sign-off command's constraint checks on the placed layout, and `make check` holds the placement to the floorplan and scan targets. `make route` goes on through clock trees, routing, fill and GDS into `build/route/`. `make latekit` writes the late kit update into a copy of the kit, `make eco` takes it by ECO on the routed database into `build/eco/`, and `make views views-eco` write the hand-off views. `make signoff` runs all of it: the whole sign-off, the project's own checks (`make checks`) and the path reports (`make paths`) on the routed block, then the ECO, its sign-off (`signoff/dpd_eco.toml`), checks and paths, the views and the unit picture. `make equiv-route` and `make equiv-eco` prove the routed netlists equal to the RTL. Every target runs for the derivative as `make taps3-TARGET` (`taps3-place`, `taps3-route`, `taps3-checks`, `taps3-views` and so on), with its own design file, flow settings, sign-off configuration and build folder `build/dpd_taps3/`, on the late kit copy. `make signoff` runs all of it for the block, then the ECO, then the derivative (`make signoff-taps3`). Sign-off flags such as `--release` go in `SIGNOFF_FLAGS`. `make latekit-cost` synthesizes once more with the late kit's banned cells allowed. `build/` is a link to a cache folder and is never committed.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout with its Python module (`PYTHON_EXE`), Verilator, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

## RTL freeze

The RTL is frozen at commit 41d7789. From there on it changes only for a reason from a report, a review or a failing test, named in the commit. Since the freeze it has changed once, in commit 583b23c, for review case R12: after a short AXI reset the AXI slave waits for the core to finish the access that the reset withdrew. The derivative added one file, the wrapper `rtl/dpd_taps3.sv` (commit a137f1b), and changed none.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block and of the derivative's wrapper, one module per file |
| `tb/` | reference model, top-level testbench, macro simulation models |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | flow settings and scripts: floorplan, power grid, scan insertion and stitching, placement, clock trees, routing, hand-off views |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, the synthesis script among them |
| `scripts/` | the project's own checks, path reports and pictures |
| `eco/` | the late kit update, its ECO script and the ECO's bounds check |
| `signoff/` | sign-off configurations of the block, its ECO and the derivative, and the locked limits |
| `doc/` | [specification](doc/specification.rst) with floorplan and clocking, [interface](doc/interface.rst), [integration notes](doc/integration.rst), [late kit update](doc/late_kit.rst), [design review](doc/design_review.rst) |
| `runs/` | [run table](runs/runs.rst), run records, layout pictures, sign-off figures, [own checks](runs/checks.rst) |
| `tests/cases/` | inputs that the project's own checks must refuse |

## Open items

- The sign-off's lock check is not applicable in a clean checkout, since it compares the limits with a locked copy that is not part of the repository. It passed in the whole sign-off of each level in the working copy.
- The sign-off's DRC runs the kit's deck on a fifth of the die's 10 um windows in each draw (63 of 315 for `dpd` and its ECO, 66 of 330 for `dpd_taps3`). Run rebuild_03 ran the default draw on each of the three released layouts. A second draw (`--seed 11`, `signoff run ... --only drc --seed 11`) passed on each of the three layouts in the working copy, whose DEFs equal the released ones. No draw covers the whole die, so DRC is not proved everywhere.
- The derivative's global route keeps 10% of M6 in reserve against the block's 15%. With 15% it ended two or three tracks over the reserve at gcells beside the macros, with free tracks, in every floorplan tried ([runs/taps3_route_02.rst](runs/taps3_route_02.rst)).
- The sign-off's `rtl` check is not a full proof on its own (see above); the direct proofs of the routed netlists are.
- Mutants: every draw meets the bars. The survivors below were argued by reading the RTL; none is a formal proof, and the sign-off's own proof left each undecided. Three of them show at a port, but only in an outcome that the interface leaves free.
  - Default draw of `dpd` (29 of 30, 18 of 20): survivors 10, 93 and 94. Survivors 10 and 93 hold the sequencer's clock gate open, one through its test enable stuck at 1 and one through the reset term of its enable stuck at 1. The real gate is closed in a cycle only when, in the cycle before, there was no reset, no run was ready and the state was IDLE, and in that cycle every gated register already holds what an extra edge would load. The state stays IDLE, because a start needs the enable, which is on the ungated clock in both versions. `adapt_mode` and `writeback_request` are 0 in IDLE, the one-cycle pulses are already cleared because the enable stays on for the cycle after any other state or a start, and the run settings, pass, word and replay address load only outside IDLE. With `scan_en` high the real gate is open too. Survivor 94 holds the hold enable of tap (4, 1) at 1, so `held_real` loads at every edge instead of only after the real half. The combiner reads the product only while its valid flag is high, one cycle after the real-half flag of the same sample has loaded `held_real`, and every row gets the same flags, so in that cycle both versions hold the real half of the same sample.
  - Second draw of `dpd` (`--seed 11`, 28 of 30, 18 of 20): survivors 13, 30, 98 and 111. Mutants 4, 31 and 92 of this draw are now caught by new checks in the `resets`, `events` and `adapt_delay` runs. Survivor 13 inverts the test enable of the sequencer's gate, which with `scan_en` low keeps the gate open as survivor 10 does. Survivor 98 holds the datapath wake at 1, so the array's and the combiner's gates stay open. Each real gate closes only after its hold count (27 cycles in the array, 18 in the combiner) has run out, longer than a sample or a set load needs, and in adaptation `adapt_mode` keeps both open, so when a real gate closes every valid flag of its block is low and no load condition can rise before the next wake. Survivor 111 makes the array's empty hold counter reload 4 instead of staying at 0, which only adds gated edges while the real gate is closed, as 98 does. Survivor 30 holds the store's clock enable at 1. The extra edges load nothing new, but an AXI access to an idle store is granted one cycle sooner, so a store read is answered one `axi_clk` cycle earlier. The interface gives access times only as bounds, so the testbench does not check this.
  - Default draw of `dpd_taps3` (29 of 30, 16 of 20): survivors 23, 92, 94, 107 and 110. The draw differs from the block's because every instance path begins with `u_dpd`. Survivor 23 lets the second write-back cycle return its macro outputs as a low set word into the shadow registers, which a later set load always overwrites before any swap or run uses them. Survivor 92 inverts the strobe term of the datapath wake, which keeps the gates open as survivor 98 does. Survivor 94 lets an error that reaches the array in the abandon cycle start an update, which multiplies by the delay lines that the abandon clears in the same cycle, so no accumulator changes. Survivor 107 loads a write's response into `s_axi_rresp`, which differs only while `s_axi_rvalid` is low, where the interface gives `s_axi_rresp` no meaning. Survivor 110 is the store's change of survivor 30.
- The static IR drop is fed at the block's own M9 pins with ideal supplies. The chip's bump positions are not known here.
- The scan shift and idle power checks simulate the netlist with flop and clock-gate models of their own, because the kit's models race in the two-state simulator. The four-state reset check keeps the kit's models.
- The starting utilization is judged with each scan flop at the size of its plain twin (52.1%, and 52.2% for the derivative), since each outline was sized on the synthesized netlist. With the scan flops the floorplans are at 54.0% and 54.2%.
- The idle power check takes leakage from the timer, which loses the leakage states that toggling pins spread over; at full load it gives 325.5 uW where the time in each state gives 479.0 uW. The idle share is therefore slightly high (7.7% against 7.6%). [runs/checks.rst](runs/checks.rst) has the breakdown.
- The timing models have the same port arcs in both modes, because holding `scan_en` by case analysis disables no check of the scan flops. Their derates were shown to work as the integration notes say in the open timer only. Every arc through an SRAM would rest on typical-only views, but no port arc passes through one. The abstract LEF obstructs every layer over the block.
- The testbench's check of a write whose address meets a core reset and whose data comes after it writes only `ADAPT_CONFIG`. Late data to the other core registers and to the store window is not tried, although the same slave path serves them.
