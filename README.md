# Eudora-DPD: transmit predistortion block

`dpd` is the transmit digital predistortion datapath of a 5G radio front-end, one copy for each of the chip's sixteen transmit chains. It takes one complex sample every two cycles (552.96 Msps) from crest-factor reduction, forms an odd-order parallel Hammerstein basis, filters it with five short complex FIRs, adds the LO-leakage offset and hands the result to the upconverter. In uplink slots the same tap array fits the postinverse by delayed LMS from snapshots of its own output and of the observation receiver, and writes it to a store of 32 coefficient sets. It is closed flat on ASAP7 at 1,105.92 MHz, with ten SRAM macros and two taps per branch.

![dpd cells by unit](runs/rebuild_02_units.png)

The routed block of run rebuild_02, drawn by `make unit-image` without its wiring: the cells of each unit in their own colour, the ten SRAM macros in grey (capture macros along the south edge, the coefficient store at the north), and the pin groups at the edges. The picture with every routing layer is [runs/route_04.png](runs/route_04.png).

## Targets and results

Every figure comes from run rebuild_02, which built release 1.0 from a clean checkout of commit 9e52a00 with `make signoff SIGNOFF_FLAGS=--release` ([runs/rebuild_02.rst](runs/rebuild_02.rst)). Its layouts are the ones of runs route_04 and eco_01, rebuilt. Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated. Sign-off figures are from the `signoff` command; the others from the project's own checks (`make checks`, `make checks-eco`).

| target | specification | result | from |
|---|---|---|---|
| sign-off of the block | SIGNOFF PASS | SIGNOFF PASS at the release bars, 28 checks passed, none pending | rebuild_02: signoff, `signoff/dpd.toml --release` |
| late kit update by ECO | SIGNOFF PASS, no banned cell, at most 10% of instances changed, every target held | SIGNOFF PASS at the release bars, 29 checks passed; 19 cells resized (0.04%), none banned, setup +22.6 ps at SS, hold +9.9 ps at FF | rebuild_02: signoff, `signoff/dpd_eco.toml --release`; check-eco |
| core clock | 904.224 ps (1,105.92 MHz) | setup slack +22.0 ps at SS, +192.0 at TT, +234.4 at FF | rebuild_02: signoff, slack |
| hold | 8 ps uncertainty, SS and FF | hold slack +31.1 ps at SS, +9.8 at FF | rebuild_02: signoff, slack |
| AXI clock | 1,808.45 ps, synchronous | in the figures above | rebuild_02: signoff, slack |
| scan shift | 200 MHz, 16 chains | 16 chains of 7,168 flops shift through; shift mode setup +801.4 ps at SS | rebuild_02: check-scan, signoff |
| forward throughput | 2 cycles per sample | 2.000 | rebuild_02: bench, `test=workload` |
| forward latency | at most 24 cycles | 20 | rebuild_02: bench, `test=workload` |
| adaptation rate | 4 cycles per captured sample | 4.000 | rebuild_02: bench, `test=workload` |
| outline | rectangle 1.5:1, 52% starting utilization; die at most 29,300 um² | die 208.502 x 140.341 um (29,261 um²), fixed in the flow settings; core 204.444 x 136.080 um, 52.1% at the floorplan | rebuild_02: signoff, goals; check-utilization |
| routing layers | M1 to M7 signal, M8 and M9 power | held by the layout check and sign-off routing; global route without overflow | rebuild_02: signoff, routing |
| skew | 80 ps, macro clock pins included | 58.1 ps at SS, 48.3 at TT, 43.5 at FF (32.3 ps among registers, sign-off) | rebuild_02: check-skew, signoff |
| static IR drop | 2.5% per rail | VDD 0.94% (6.55 mV), VSS 0.79% at 67.4 mW | rebuild_02: signoff, ir |
| SLVT share | at most 32% of instances | 6.0% (6.1% after the ECO) | rebuild_02: check-slvt |
| idle power | at most 15% of full load | 7.7% (1.54 mW against 20.12 mW, cells at SS) | rebuild_02: check-idle-power |

SRAM figures rest on the macros' typical-only views, so timing and power through them are estimates.

## Release 1.0

Release 1.0 is built from commit 9e52a00. Both sign-off configurations gave SIGNOFF PASS with `--release` in run rebuild_02, and the project's own checks passed on both layouts. The chip receives two databases, each with these views; [doc/integration.rst](doc/integration.rst) says what each holds and what the chip must do with it, and [doc/late_kit.rst](doc/late_kit.rst) what the late kit update cost.

| view | signed-off block | after the late kit ECO |
|---|---|---|
| GDS, LEF, netlist, SDC | `make views` into `build/views/dpd/` (`dpd.gds`, `dpd.lef`, `dpd.v`, `dpd.sdc`) | `make views-eco` into `build/views/dpd_eco/` |
| Liberty, functional and scan shift, at SS, TT and FF | `dpd_func_<corner>.lib`, `dpd_shift_<corner>.lib` | the same names, timed with the late kit |
| SPEF at SS, TT and FF | `dpd_<corner>.spef` | the same names, extracted with the late kit's rules |
| the chip's derates for the models | `dpd_derate.tcl` | the same |
| routed database and DEF | `make route` into `build/route/` | `make eco` into `build/eco/` |

`make signoff` builds everything above from a clean checkout and runs both sign-offs and all own checks. The release holds these parts:

| part | files |
|---|---|
| RTL and testbench | `rtl/*.sv`; `tb/dpd_tb.sv` with the reference model `tb/dpd_model.sv`, runs listed in `design.json` |
| constraints by mode | `constraints/dpd_func.sdc`, `constraints/dpd_shift.sdc` |
| synthesis | `tools/synth.tcl`, called from `tools/tools.mk` |
| scan | `flow/scan_replace.tcl` (scan flops after the floorplan), `flow/scan_stitch.tcl` (chains by location) |
| floorplan and power grid | `flow/floorplan.tcl`, `flow/pdn.tcl`, settings in `flow/config.mk` |
| placement | `flow/detail_place_prepare.tcl`, `flow/repair_place.tcl` |
| clock tree | `flow/cts_prepare.tcl`, `flow/cts_finish.tcl`, `flow/hold_buffers.tcl` |
| routing and final views | `flow/global_route_layers.tcl`, `flow/final_prepare.tcl`, `flow/final_timing.tcl` |
| late kit and ECO | `eco/latekit.py`, `eco/eco.tcl`, `eco/check_eco.py`, `eco/eco.mk` |
| hand-off views | `flow/views.mk` and `flow/views_*.tcl` (`make views`, `make views-eco`) |
| sign-off | `signoff/dpd.toml`, `signoff/dpd_eco.toml`, the locked limits `signoff/*.limits.toml` |
| own checks | `scripts/checks.mk` and the scripts it runs, bad cases in `tests/cases/` |

## Building and testing

The test command, which CI runs first through `.ci/run`:

    signoff run signoff/dpd.toml --only lock,design,bench,mutants,coverage -j 8

CI then runs `make place`, `make equiv`, `make early` and `make check`. `make place` synthesizes the RTL and takes it through floorplan, grid, scan and global placement into `build/place/`, `make equiv` proves the placed netlist equal to the RTL, `make early` runs the sign-off command's constraint checks on the placed layout, and `make check` holds the placement to the floorplan and scan targets. `make route` goes on through clock trees, routing, fill and GDS into `build/route/`. `make latekit` writes the late kit update into a copy of the kit, `make eco` takes it by ECO on the routed database into `build/eco/`, and `make views views-eco` write the hand-off views. `make signoff` runs all of it: the whole sign-off, the project's own checks (`make checks`) and the path reports (`make paths`) on the routed block, then the ECO, its sign-off (`signoff/dpd_eco.toml`), checks and paths, the views and the unit picture. Sign-off flags such as `--release` go in `SIGNOFF_FLAGS`. `make latekit-cost` synthesizes once more with the late kit's banned cells allowed. `build/` is a link to a cache folder and is never committed.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout with its Python module (`PYTHON_EXE`), Verilator, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

## RTL freeze

The RTL is frozen at commit 41d7789. From there on it changes only for a reason from a report, a review or a failing test, named in the commit. Since the freeze it has changed once, in commit 583b23c, for review case R12: after a short AXI reset the AXI slave waits for the core to finish the access that the reset withdrew.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | reference model, top-level testbench, macro simulation models |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | flow settings and scripts: floorplan, power grid, scan insertion and stitching, placement, clock trees, routing, hand-off views |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, the synthesis script among them |
| `scripts/` | the project's own checks, path reports and pictures |
| `eco/` | the late kit update, its ECO script and the ECO's bounds check |
| `signoff/` | sign-off configurations of the block and of its ECO, and the locked limits |
| `doc/` | [specification](doc/specification.rst) with floorplan and clocking, [interface](doc/interface.rst), [integration notes](doc/integration.rst), [late kit update](doc/late_kit.rst), [design review](doc/design_review.rst) |
| `runs/` | [run table](runs/runs.rst), run records, layout pictures, sign-off figures, [own checks](runs/checks.rst) |
| `tests/cases/` | inputs that the project's own checks must refuse |

## Open items

- The sign-off's lock check is not applicable in a clean checkout, since it compares the limits with a locked copy that is not part of the repository. It passed in a whole sign-off of the same layout in the working copy (29 checks passed).
- The static IR drop is fed at the block's own M9 pins with ideal supplies. The chip's bump positions are not known here.
- Mutants: the bars are met with three survivors, and no port or register can tell any of them from the design. Survivors 10 and 93 hold the sequencer's clock gate open, one through its test enable stuck at 1 and one through the reset term of its enable stuck at 1. The real gate is closed in a cycle only when, in the cycle before, there was no reset, no run was ready and the state was IDLE, and in that cycle every gated register already holds what an extra edge would load. The state stays IDLE, because a start needs the enable, which is on the ungated clock in both versions; `adapt_mode` and `writeback_request` are 0 in IDLE; the one-cycle pulses are already cleared, because the enable stays on for the cycle after any other state or a start; and the run settings, pass, word and replay address load only outside IDLE. With `scan_en` high the real gate is open too, so the two never differ. Survivor 94 holds the hold enable of tap (4, 1) at 1, so `held_real` loads at every edge instead of only after the real half. Only the combiner reads the product, and only when its valid flag is high, one cycle after the real-half flag of the same sample has loaded `held_real`. Every row gets the same flags from the basis unit, and an abandon drops both halves of a sample alike, so in that cycle both versions hold the real half of the same sample. The fourth earlier survivor, the reset term at the capture gate, is now caught by a one-edge core reset in the `idle_reset` run.
- The scan shift and idle power checks simulate the netlist with flop and clock-gate models of their own, because the kit's models race in the two-state simulator. The four-state reset check keeps the kit's models.
- The starting utilization is judged with each scan flop at the size of its plain twin (52.1%), since the outline was sized on the synthesized netlist. With the scan flops the floorplan is at 54.0%.
- The idle power check takes leakage from the timer, which loses the leakage states that toggling pins spread over; at full load it gives 325.5 uW where the time in each state gives 479.0 uW. The idle share is therefore slightly high (7.7% against 7.6%). [runs/checks.rst](runs/checks.rst) has the breakdown.
- The timing models have the same port arcs in both modes, because holding `scan_en` by case analysis disables no check of the scan flops. Their derates were shown to work as the integration notes say in the open timer only. Every arc through an SRAM would rest on typical-only views, but no port arc passes through one. The abstract LEF obstructs every layer over the block.
