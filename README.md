# Eudora-DPD: transmit predistortion block

`dpd` is the transmit digital predistortion datapath of a 5G radio front-end, one copy for each of the chip's sixteen transmit chains. It takes one complex sample every two cycles (552.96 Msps) from crest-factor reduction, forms an odd-order parallel Hammerstein basis, filters it with five short complex FIRs, adds the LO-leakage offset and hands the result to the upconverter. In uplink slots the same tap array fits the postinverse by delayed LMS from snapshots of its own output and of the observation receiver, and writes it to a store of 32 coefficient sets. It is closed flat on ASAP7 at 1,105.92 MHz, with ten SRAM macros and two taps per branch. Its derivative `dpd_taps3` is the same RTL at three taps per branch, built on the late kit update, for chains whose amplifiers need the longer memory. From release 1.2 both hold spare cells, and interface version 2 (a count of clipped output samples) is taken on them as a metal-only change.

![dpd cells by unit](runs/spares_01_units.png)

The routed block of run spares_01, drawn by `make unit-image` without its wiring: the cells of each unit in their own colour, the spare groups in white, the ten SRAM macros in grey (capture macros along the south edge, the coefficient store at the north), and the pin groups at the edges. [runs/meco_01_spares.png](runs/meco_01_spares.png) and [runs/meco_02_spares.png](runs/meco_02_spares.png) mark the spares that version 2 took in each product.

## Targets and results

Figures come from the working-copy runs of release 1.2: spares_01 for the three bases ([runs/spares_01.rst](runs/spares_01.rst)), meco_01 for `dpd_meco` ([runs/meco_01.rst](runs/meco_01.rst)) and meco_02 for `dpd_taps3_meco` ([runs/meco_02.rst](runs/meco_02.rst)), each a whole sign-off with `--record` and the project's own checks, from commits d29ad09 (bases) and ef55fd4 (both metal-only changes). The release run rebuild_04 ([runs/rebuild_04.rst](runs/rebuild_04.rst)), from commit 7f38090, gave the same five routed layouts byte for byte and the same figures. Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated. Sign-off figures are from the `signoff` command; the others from the project's own checks (`make checks`, `checks-eco`, `checks-meco`, `taps3-checks`, `taps3-checks-meco`). Every count of passed checks is from these runs, where the lock check applies.

| target | specification | `dpd` | `dpd_eco` | `dpd_meco` | `dpd_taps3` | `dpd_taps3_meco` | from |
|---|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 28 passed | PASS, 29 passed | PASS, 29 passed | PASS, 28 passed | PASS, 29 passed | signoff, `--record` |
| setup, func SS, TT, FF | zero or more at 904.224 ps (1,105.92 MHz) | +24.9, +189.8, +233.0 ps | +22.1, +187.9, +231.7 ps | +21.2, +187.9, +231.7 ps | +34.3, +184.5, +230.6 ps | +34.3, +184.9, +230.8 ps | signoff, slack |
| setup, shift SS | zero or more at 5 ns | +805.1 ps | +803.3 ps | +803.2 ps | +665.9 ps | +665.9 ps | signoff, slack |
| hold, SS, TT, FF | zero or more, 8 ps uncertainty | +31.0, +17.5, +9.6 ps | +31.3, +17.8, +9.8 ps | +31.3, +17.8, +9.8 ps | +25.8, +13.7, +7.6 ps | +25.9, +13.8, +7.6 ps | signoff, slack |
| late kit | no banned cell; an ECO changes at most 10% of instances | installed kit | 1 cell resized (0.00%), none banned | none banned | late kit from synthesis on, none banned | none banned | check-eco, check-banned |
| metal-only change | base cells, pins, outline, clock tree held; aim: only M1 to M5 and V1 to V4 | | | 0 cells added, removed, resized or moved; 255 nets rerouted; masks M1 to M5, V1 to V4 | | 0 cells added, removed, resized or moved; 254 nets rerouted; masks M1 to M5, V1 to V4 | signoff, frozen; `eco/mask_diff.py` |
| forward rate, latency, adaptation | 2 cycles per sample, at most 24 cycles, 4 cycles per sample | 2.000, 20, 4.000 | 2.000, 20, 4.000 | 2.000, 20, 4.000 | 2.000, 20, 4.000 | 2.000, 20, 4.000 | bench, `test=workload` |
| testbench | all runs within 40 s; mutants 26 of 30 and 14 of 20; 90% of lines and branches | 0.96 s; 29/30, 18/20; 99.41%, 99.32% | 0.99 s; as `dpd` | 1.05 s; 29/30, 18/20; 99.43%, 99.34% | 1.17 s; 29/30, 16/20; 99.41%, 99.32% | 1.37 s; 29/30, 16/20; 99.43%, 99.34% | signoff, bench, mutants, coverage |
| outline | 1.5:1, 52% starting utilization; die at most 29,300 um² (`dpd`) and 32,800 um² (`dpd_taps3`) | 208.502 x 140.341 um (29,261 um²), 52.1% | same | same | 219.240 x 147.493 um (32,336 um²), 52.2% | same | signoff, goals; check-utilization |
| routing layers | M1 to M7 signal, M8 and M9 power | held | held | held | held | held | signoff, routing |
| skew | 80 ps at SS, TT, FF, macro clock pins included | 60.4, 51.2, 46.6 ps | 61.5, 52.2, 47.6 ps | 61.5, 52.2, 47.6 ps | 39.6, 31.4, 28.5 ps | 39.6, 31.4, 28.5 ps | check-skew |
| static IR drop | 2.5% per rail | VDD 0.94%, VSS 0.79% at 67.6 mW | 0.94%, 0.79% | 0.94%, 0.79% at 67.7 mW | 1.09%, 1.08% at 74.1 mW | 1.09%, 1.08% at 74.1 mW | signoff, ir |
| SLVT share | at most 32% of instances | 5.8% | 5.8% | 5.8% | 7.6% | 7.6% | check-slvt |
| idle power | at most 15% of full load | 8.6% | 8.6% | 8.6% | 8.0% | 8.0% | check-idle-power |
| scan | 16 chains at 200 MHz, every chain shifts | 7,272 flops, chains of 470 to 484 and 122 | same | same, spares taken stay in their chains | 8,870 flops, chains of 577 to 589 and 122 | same | check-scan |
| size | about 50,000 instances (`dpd`); at most 125,000 at synthesis (`dpd_taps3`) | 41,826 synthesized, 47,540 placed | same | 41,925 synthesized (version 2), 47,540 placed | 53,039 synthesized, 62,039 placed | 53,183 synthesized (version 2), 62,039 placed | signoff, size and placement |
| spare pool | about 2% of the cells, version 2 drawn within reach with at least half left | 52 groups, 988 spares | same | 181 taken (18%), 807 left | 66 groups, 1,254 spares | 178 taken (14%), 1,076 left | `eco/meco.tcl` |

SRAM figures rest on the macros' typical-only views, so timing and power through them are estimates. The derivative's setup target is the specification's, zero or more; its repairs aim 15 ps above zero. `dpd_eco` keeps its own goal of 20 ps at SS.

## Release 1.2

Release 1.2 is a new full base set with spare cells, and interface version 2 on both production databases as a metal-only change. It holds five databases, each with the views below. Release 1.2 is built from commit 7f38090 by the release run rebuild_04 ([runs/rebuild_04.rst](runs/rebuild_04.rst)): `make signoff SIGNOFF_FLAGS=--release` in a clean clone with an empty build folder built all five databases in 2 h 5 min, and each had SIGNOFF PASS in release mode (`dpd` 28 passed, `dpd_eco` 29, `dpd_meco` 29, `dpd_taps3` 28, `dpd_taps3_meco` 29), CHECKS PASS, the equivalence proofs EQUIVALENT and VIEWS PASS, with ECO BOUNDS PASS on the three ECO levels. Every routed DEF is byte for byte that of the working-copy runs above, and the GDS files differ from theirs only in the dates of their headers. [runs/signoff_rebuild_04.txt](runs/signoff_rebuild_04.txt) has each check's verdict. A first attempt, from commit d409878, stopped after 56 minutes because two steps of the flow's Makefile raced under make's job server; commit 7f38090 runs them in order.

| database | what it is | replaces |
|---|---|---|
| `dpd` | the block with spare cells, installed kit | `dpd` of releases 1.0 and 1.1 |
| `dpd_eco` | `dpd` after the late kit ECO, on the new base | `dpd_eco` of releases 1.0 and 1.1 |
| `dpd_meco` | `dpd_eco` with interface version 2, metal-only (M1 to M5, V1 to V4) | new, the block's production database |
| `dpd_taps3` | the derivative with spare cells, late kit | `dpd_taps3` of release 1.1 |
| `dpd_taps3_meco` | `dpd_taps3` with interface version 2, metal-only | new, the derivative's production database |

The spares change detailed placement, scan stitching and the clock tree, so none of the new layouts equals an earlier release's. Release 1.0 (`dpd` and `dpd_eco`) rebuilds from commit 9e52a00 (run rebuild_02) and release 1.1 from commit 88976db (run rebuild_03), with `make signoff` in a clean clone of that commit; their layouts are superseded. [doc/integration.rst](doc/integration.rst) says what each database holds and what the chip must do with it, [doc/late_kit.rst](doc/late_kit.rst) what the late kit update cost, and the specification and [doc/interface.rst](doc/interface.rst) describe version 2.

| view | `dpd`, `dpd_eco`, `dpd_meco` | `dpd_taps3`, `dpd_taps3_meco` |
|---|---|---|
| GDS, LEF, netlist, SDC | `make views`, `views-eco`, `views-meco` into `build/views/dpd/`, `dpd_eco/`, `dpd_meco/` (`dpd.gds`, `dpd.lef`, `dpd.v`, `dpd.sdc`) | `make taps3-views`, `taps3-views-meco` into `build/views/dpd_taps3/`, `dpd_taps3_meco/` (`dpd_taps3.gds` and so on) |
| Liberty, functional and scan shift, at SS, TT and FF | `dpd_func_<corner>.lib`, `dpd_shift_<corner>.lib`; the ECO levels timed with the late kit | `dpd_taps3_func_<corner>.lib`, `dpd_taps3_shift_<corner>.lib`, late kit |
| SPEF at SS, TT and FF | `dpd_<corner>.spef` | `dpd_taps3_<corner>.spef` |
| the chip's derates for the models | `dpd_derate.tcl` | `dpd_taps3_derate.tcl` |
| routed database and DEF | `build/route/`, `build/eco/`, `build/dpd_meco/route/` | `build/dpd_taps3/route/`, `build/dpd_taps3_meco/route/` |

`make signoff` builds everything above from a clean checkout and runs the five sign-offs and all own checks, proofs and views, the block and the derivative side by side. The release holds these parts:

| part | files |
|---|---|
| RTL and testbench | `rtl/*.sv`, with the derivative's top `rtl/dpd_taps3.sv`; `tb/dpd_tb.sv` with the reference model `tb/dpd_model.sv`, runs listed in `design.json` and `design_taps3.json` |
| interface version 2 | patches to the RTL, model and testbench in `eco/v2/`, applied to a copy in `build/v2/` by `make v2` (`eco/v2.mk`); runs listed in `design_meco.json` and `design_taps3_meco.json`; the patch at gate level in `eco/v2/patch.tcl` |
| constraints by mode | `constraints/dpd_func.sdc`, `constraints/dpd_shift.sdc`, for every level |
| synthesis | `tools/synth.tcl`, called from `tools/tools.mk` |
| scan | `flow/scan_replace.tcl` (scan flops after the floorplan), `flow/scan_stitch.tcl` (chains by location) |
| floorplan and power grid | `flow/floorplan.tcl`, `flow/pdn.tcl`, settings in `flow/config.mk` and, for the derivative, `flow/config_taps3.mk` |
| placement and spares | `flow/detail_place_prepare.tcl`, `flow/spare_cells.tcl`, `flow/repair_place.tcl` |
| clock tree | `flow/cts_prepare.tcl`, `flow/cts_finish.tcl`, `flow/hold_buffers.tcl` |
| routing and final views | `flow/global_route_layers.tcl`, `flow/final_prepare.tcl`, `flow/final_timing.tcl` |
| late kit and ECO | `eco/latekit.py`, `eco/eco.tcl`, `eco/check_eco.py`, `eco/eco.mk` |
| metal-only ECO | `eco/meco.tcl` (binding to spares), `eco/meco_route.tcl` (routing of the changed nets), `eco/meco_splice.py`, `eco/meco_load.tcl`, `eco/mask_diff.py`, `eco/meco.mk` |
| derivative | `flow/taps3.mk` (its make targets), `flow/config_taps3.mk` |
| hand-off views | `flow/views.mk` and `flow/views_*.tcl` |
| sign-off | `signoff/dpd.toml`, `dpd_eco.toml`, `dpd_meco.toml`, `dpd_taps3.toml`, `dpd_taps3_meco.toml`, the locked limits `signoff/*.limits.toml` |
| own checks | `scripts/checks.mk` and the scripts it runs, bad cases in `tests/cases/` |

### How the netlists are proved equal to the RTL

Each routed base netlist is proved equal to the RTL directly by `make equiv-route` (and `equiv-eco`, `taps3-equiv-route`), which `make signoff` runs: a full proof by the equivalence tool, with `scan_en` held at 0, the scan outputs taken off both sides and the macros compared at their pins. The spare cells are in these netlists and do not disturb the proof. `make equiv` gives the same proof for the placed netlist in CI. The sign-off's `equiv` check proves each routed netlist equal to its synthesized one, register by register, also a full proof. The sign-off's `rtl` check compares the routed netlist with the RTL by proof where its proof closes and over 20,000 random cycles elsewhere (943 of 7,226 register next states for `dpd`, 1,355 of 8,810 for `dpd_taps3` and 946 of 7,235 for `dpd_meco` rest on the random cycles), so that check alone is not a full proof.

The metal-only levels are proved in two full steps: `make equiv-meco` (and `taps3-equiv-meco`) proves the patched RTL equal to its synthesized netlist with the equivalence tool, and the sign-off's `equiv` check proves that netlist equal to the routed ECO netlist, register by register (7,235 of 7,235 registers and 75 of 75 outputs for `dpd_meco`). A direct proof of the routed ECO netlist against the patched RTL was tried with the equivalence tool and stayed INCONCLUSIVE in modes replace, reset and settled, because it found no relation between the registers; see the open items.

## Building and testing

The test command, which CI runs first through `.ci/run`:

    signoff run signoff/dpd.toml --only lock,design,bench,mutants,coverage -j 8

CI then checks that the ECO's, the derivative's and both metal-only levels' configurations read, runs the derivative's sources and testbench at three taps (`--only design,bench`), builds the patched copy of version 2 (`make v2`) and runs its sources and testbench (`signoff/dpd_meco.toml --only design,bench`), and shows the metal-only ECO refusing a patch with no spare in reach (`make check-meco-refusal`). It then runs `make place`, `make equiv`, `make early` and `make check`. `make place` synthesizes the RTL and takes it through floorplan, grid, scan, global placement and the spare cells into `build/place/`, `make equiv` proves the placed netlist equal to the RTL, `make early` runs the sign-off command's constraint checks on the placed layout, and `make check` holds the placement to the floorplan and scan targets. `make route` goes on through clock trees, routing, fill and GDS into `build/route/`. `make latekit` writes the late kit update into a copy of the kit, `make eco` takes it by ECO on the routed database into `build/eco/`, and `make meco` takes interface version 2 on that database as a metal-only change into `build/dpd_meco/route/`, from the patch `eco/v2/patch.tcl`. `make meco-synth` synthesizes the patched RTL for its sign-off. Every target runs for the derivative as `make taps3-TARGET` (`taps3-place`, `taps3-route`, `taps3-checks`, `taps3-meco`, `taps3-views` and so on), with its own design file, flow settings, sign-off configuration and build folder `build/dpd_taps3/`, on the late kit copy; its metal-only level goes into `build/dpd_taps3_meco/`. `make signoff` runs all of it for the five databases, the block's three and the derivative's two side by side, each with its sign-off, own checks (`make checks`, `checks-eco`, `checks-meco`), path reports, proofs, views and pictures. Sign-off flags such as `--release` go in `SIGNOFF_FLAGS`. `make latekit-cost` synthesizes once more with the late kit's banned cells allowed. `build/` is a link to a cache folder and is never committed.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout with its Python module (`PYTHON_EXE`), Verilator, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

## RTL freeze

The RTL is frozen at commit 41d7789. From there on it changes only for a reason from a report, a review or a failing test, named in the commit. Since the freeze it has changed once, in commit 583b23c, for review case R12: after a short AXI reset the AXI slave waits for the core to finish the access that the reset withdrew. The derivative added one file, the wrapper `rtl/dpd_taps3.sv` (commit a137f1b), and changed none. Interface version 2 leaves `rtl/`, the model and the testbench at version 1 and lives as patches in `eco/v2/`, which make applies to a copy.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block and of the derivative's wrapper, one module per file |
| `tb/` | reference model, top-level testbench, macro simulation models |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | flow settings and scripts: floorplan, power grid, scan insertion and stitching, placement, clock trees, routing, hand-off views |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, the synthesis script among them |
| `scripts/` | the project's own checks, path reports and pictures; `signoff_quote.py` writes the sign-off excerpts of a release run and `gds_compare.py` compares two GDS files apart from their dates |
| `eco/` | the late kit update, its ECO script and the ECO's bounds check; interface version 2 as patches (`eco/v2/`) and the metal-only ECO |
| `signoff/` | sign-off configurations of the five levels, and the locked limits |
| `doc/` | [specification](doc/specification.rst) with floorplan and clocking, [interface](doc/interface.rst), [integration notes](doc/integration.rst), [late kit update](doc/late_kit.rst), [design review](doc/design_review.rst) |
| `runs/` | [run table](runs/runs.rst), run records, layout pictures, sign-off figures, [own checks](runs/checks.rst) |
| `tests/cases/` | inputs that the project's own checks and the metal-only ECO must refuse |

## Open items

- The direct proof of each routed metal-only netlist against the patched RTL stayed INCONCLUSIVE in the equivalence tool (modes replace, reset with a 23-minute search, and settled), since it found no relation between the registers. The two-step proof above stands in for it: both of its steps are full proofs, and the gate-level simulation of the version 2 bench on the routed netlist passed in the sign-off (24 of 24 items).
- The metal-only ECO takes spares within 50 um of where each cell belongs. The planned patch was about 100 gates; the final one has 177 cells, most of them in the registers' corner, where 40 um reached too few spares (refusals of one to three cells in trials).
- The pool's groups hold 17 gates, not the dozen of the plan, with more NOR2 and XOR cells, because the first change needs them; they stay at 2% of the cells.
- The sign-off's lock check is not applicable in a clean checkout, since it compares the limits with a locked copy that is not part of the repository. It passed in every working-copy sign-off named above, so a release run counts one check fewer (the record check, applicable there, counts one more).
- The sign-off's DRC runs the kit's deck on a fifth of the die's 10 um windows in each draw (63 of 315 for `dpd` and its ECO levels, 66 of 330 for `dpd_taps3` and its ECO). The runs above ran the default draw on each layout. No draw covers the whole die, so DRC is not proved everywhere. A second draw (`--seed 11`, `signoff run ... --only drc --seed 11`) also passed on both metal-only layouts (`dpd_meco`, 63 windows; `dpd_taps3_meco`, 66 windows), whose lower metals are the only ones that differ from their bases. Release 1.1's layouts had passed the seed 11 draw too, and the derivative a third (`--seed 23`).
- The derivative's global route keeps 10% of M6 in reserve against the block's 15%. With 15% it ended two or three tracks over the reserve at gcells beside the macros, with free tracks, in every floorplan tried ([runs/taps3_route_02.rst](runs/taps3_route_02.rst)).
- The sign-off's `rtl` check is not a full proof on its own (see above); the direct proofs of the base netlists and the two-step proof of the metal-only levels are.
- Mutants: every draw meets the bars. The survivors below were argued by reading the RTL; none is a formal proof, and the sign-off's own proof left each undecided. Three of them show at a port, but only in an outcome that the interface leaves free.
  - Default draw of `dpd` (29 of 30, 18 of 20): survivors 10, 93 and 94. Survivors 10 and 93 hold the sequencer's clock gate open, one through its test enable stuck at 1 and one through the reset term of its enable stuck at 1. The real gate is closed in a cycle only when, in the cycle before, there was no reset, no run was ready and the state was IDLE, and in that cycle every gated register already holds what an extra edge would load. The state stays IDLE, because a start needs the enable, which is on the ungated clock in both versions. `adapt_mode` and `writeback_request` are 0 in IDLE, the one-cycle pulses are already cleared because the enable stays on for the cycle after any other state or a start, and the run settings, pass, word and replay address load only outside IDLE. With `scan_en` high the real gate is open too. Survivor 94 holds the hold enable of tap (4, 1) at 1, so `held_real` loads at every edge instead of only after the real half. The combiner reads the product only while its valid flag is high, one cycle after the real-half flag of the same sample has loaded `held_real`, and every row gets the same flags, so in that cycle both versions hold the real half of the same sample.
  - Second draw of `dpd` (`--seed 11`, 28 of 30, 18 of 20): survivors 13, 30, 98 and 111. Mutants 4, 31 and 92 of this draw are now caught by new checks in the `resets`, `events` and `adapt_delay` runs. Survivor 13 inverts the test enable of the sequencer's gate, which with `scan_en` low keeps the gate open as survivor 10 does. Survivor 98 holds the datapath wake at 1, so the array's and the combiner's gates stay open. Each real gate closes only after its hold count (27 cycles in the array, 18 in the combiner) has run out, longer than a sample or a set load needs, and in adaptation `adapt_mode` keeps both open, so when a real gate closes every valid flag of its block is low and no load condition can rise before the next wake. Survivor 111 makes the array's empty hold counter reload 4 instead of staying at 0, which only adds gated edges while the real gate is closed, as 98 does. Survivor 30 holds the store's clock enable at 1. The extra edges load nothing new, but an AXI access to an idle store is granted one cycle sooner, so a store read is answered one `axi_clk` cycle earlier. The interface gives access times only as bounds, so the testbench does not check this.
  - Default draw of `dpd_taps3` (29 of 30, 16 of 20): survivors 23, 92, 94, 107 and 110. The draw differs from the block's because every instance path begins with `u_dpd`. Survivor 23 lets the second write-back cycle return its macro outputs as a low set word into the shadow registers, which a later set load always overwrites before any swap or run uses them. Survivor 92 inverts the strobe term of the datapath wake, which keeps the gates open as survivor 98 does. Survivor 94 lets an error that reaches the array in the abandon cycle start an update, which multiplies by the delay lines that the abandon clears in the same cycle, so no accumulator changes. Survivor 107 loads a write's response into `s_axi_rresp`, which differs only while `s_axi_rvalid` is low, where the interface gives `s_axi_rresp` no meaning. Survivor 110 is the store's change of survivor 30.
  - Third draw of `dpd_taps3` (`--seed 23`, 27 of 30, 18 of 20): survivors 16, 18, 28, 97 and 99. Mutant 95 of this draw, which starts the observation delay counter at every `CAPTURE_START`, is now caught by the `capture` run, which arms a capture and sends its first TX sample only after 1,100 cycles of observation samples. Survivor 16 inverts the output of bit 9 of `copy2_imag` in `u_basis`. Both the register's own hold path and `copy4_imag` read that output, so a held bit flips at every gated edge and the read inverts it again. A sample's Q part loads into `copy2_imag` two cycles before `copy4_imag` takes it, with exactly one gated edge in between, because the basis gate is open while the sample is in its stages, so `copy4_imag` always gets the true value. Survivor 18 lets an update that is in its partial stage when a run is abandoned reach the real accumulators of one row a cycle later, and their coefficients the cycle after. The abandoning strobe is a downlink strobe, so the row takes its coefficients from the shadow set at the swap of the slot's first sample, before that sample's filter product, the next run loads its accumulators from its own set, and an abandoned run writes nothing back, so the changed accumulators are never read. Survivors 28 and 99 hold the combiner's gate open and keep the array's hold count at 27 once a wake has loaded it; both only add gated edges where the real gate is closed, as survivor 98 does. Survivor 97 inverts the load condition of `obs_even`, which then loads at every edge except the one that takes an even sample. Because `obs_in_valid` is high at most every second cycle, `obs_sample` still holds the even sample at the next edge, so `obs_even` has it when its odd partner is written. Only back-to-back observation samples, which the interface does not allow, show it: a bench that sends them sees the change, and the unmutated RTL passes the same test. The block's own draw at `--seed 23` (27 of 30, 18 of 20) leaves 8, 22, 27, 101 and 110, which were not argued one by one.
  - Version 2 (`dpd_meco` and `dpd_taps3_meco`, default draws on the patched RTL): 29 of 30 and 18 of 20 for the block, survivors 10, 93 and 94; 29 of 30 and 16 of 20 for the derivative, survivors 23, 92, 94, 107 and 110. All are version 1's survivors above; the mutants drawn in the new logic were caught.
- The static IR drop is fed at the block's own M9 pins with ideal supplies. The chip's bump positions are not known here.
- The scan shift and idle power checks simulate the netlist with flop and clock-gate models of their own, because the kit's models race in the two-state simulator. The four-state reset check keeps the kit's models.
- The starting utilization is judged with each scan flop at the size of its plain twin (52.1%, and 52.2% for the derivative), since each outline was sized on the synthesized netlist. With the scan flops the floorplans are at 54.0% and 54.2%.
- The idle power check takes leakage from the timer, which loses the leakage states that toggling pins spread over; at full load it gives 325.5 uW where the time in each state gives 479.0 uW. The idle share is therefore slightly high (7.7% against 7.6%). [runs/checks.rst](runs/checks.rst) has the breakdown.
- The timing models have the same port arcs in both modes, because holding `scan_en` by case analysis disables no check of the scan flops. Their derates were shown to work as the integration notes say in the open timer only. Every arc through an SRAM would rest on typical-only views, but no port arc passes through one. The abstract LEF obstructs every layer over the block.
- The testbench's check of a write whose address meets a core reset and whose data comes after it writes only `ADAPT_CONFIG`. Late data to the other core registers and to the store window is not tried, although the same slave path serves them.
