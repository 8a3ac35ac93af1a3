# Eudora-DPD: transmit predistortion block

`dpd` is the transmit digital predistortion datapath of a 5G radio front-end, one copy for each of the chip's sixteen transmit chains. It takes one complex sample every two cycles (552.96 Msps) from crest-factor reduction, forms an odd-order parallel Hammerstein basis, filters it with five short complex FIRs, adds the LO-leakage offset and hands the result to the upconverter. In uplink slots the same tap array fits the postinverse by delayed LMS from snapshots of its own output and of the observation receiver, and writes it to a store of 32 coefficient sets. It is closed flat on ASAP7 at 1,105.92 MHz, with ten SRAM macros and two taps per branch. Its derivative `dpd_taps3` is the same RTL at three taps per branch, built on the late kit update, for chains whose amplifiers need the longer memory. From release 1.2 both hold spare cells, and interface version 2 (a count of clipped output samples) is taken on them as a metal-only change. From release 1.3 the faster speed grade `dpd_fast` runs interface version 2 at 1,228.80 MHz (614.40 Msps) in the block's outline, pins and grid.

![dpd cells by unit](runs/spares_01_units.png)

Run spares_01's routed block without wiring (`make unit-image`), units in colour, spares in white, SRAM macros in grey. Runs [meco_01](runs/meco_01_spares.png) and [meco_02](runs/meco_02_spares.png) show the spares that version 2 took.

## Targets and results

Figures are from the sign-offs and own checks of runs [spares_01](runs/spares_01.rst) (bases), [meco_01](runs/meco_01.rst) and [meco_02](runs/meco_02.rst) (metal-only levels) and [fast_route_03](runs/fast_route_03.rst) (`dpd_fast`), at SS (0.63 V, 100 C) with 5% OCV unless stated. Counts of passed checks include the lock check.

| target | specification | `dpd` | `dpd_eco` | `dpd_meco` | `dpd_taps3` | `dpd_taps3_meco` | `dpd_fast` | from |
|---|---|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 28 passed | PASS, 29 passed | PASS, 29 passed | PASS, 28 passed | PASS, 29 passed | PASS, 29 passed | signoff, `--record` |
| setup, func SS, TT, FF | zero or more at 904.224 ps (1,105.92 MHz), 813.802 ps (1,228.80 MHz) for `dpd_fast` | +24.9, +189.8, +233.0 ps | +22.1, +187.9, +231.7 ps | +21.2, +187.9, +231.7 ps | +34.3, +184.5, +230.6 ps | +34.3, +184.9, +230.8 ps | +21.7, +131.1, +168.4 ps at 813.802 ps | signoff, slack |
| setup, shift SS | zero or more at 5 ns | +805.1 ps | +803.3 ps | +803.2 ps | +665.9 ps | +665.9 ps | +695.7 ps | signoff, slack |
| hold, SS, TT, FF | zero or more, 8 ps uncertainty | +31.0, +17.5, +9.6 ps | +31.3, +17.8, +9.8 ps | +31.3, +17.8, +9.8 ps | +25.8, +13.7, +7.6 ps | +25.9, +13.8, +7.6 ps | +33.8, +17.5, +6.6 ps | signoff, slack |
| late kit | no banned cell; an ECO changes at most 10% of instances | installed kit | 1 cell resized (0.00%), none banned | none banned | late kit from synthesis on, none banned | none banned | late kit from synthesis on, none banned | check-eco, check-banned |
| metal-only change | base cells, pins, outline, clock tree held; aim: only M1 to M5 and V1 to V4 | | | 0 cells added, removed, resized or moved; 255 nets rerouted; masks M1 to M5, V1 to V4 | | 0 cells added, removed, resized or moved; 254 nets rerouted; masks M1 to M5, V1 to V4 |  | signoff, frozen; `eco/mask_diff.py` |
| forward rate, latency, adaptation | 2 cycles per sample, at most 24 cycles, 4 cycles per sample | 2.000, 20, 4.000 | 2.000, 20, 4.000 | 2.000, 20, 4.000 | 2.000, 20, 4.000 | 2.000, 20, 4.000 | 2.000, 20, 4.000 | bench, `test=workload` |
| testbench | all runs within 40 s; mutants 26 of 30 and 14 of 20; 90% of lines and branches | 0.96 s; 29/30, 18/20; 99.41%, 99.32% | 0.99 s; as `dpd` | 1.05 s; 29/30, 18/20; 99.43%, 99.34% | 1.17 s; 29/30, 16/20; 99.41%, 99.32% | 1.37 s; 29/30, 16/20; 99.43%, 99.34% | 1.02 s; 29/30, 18/20; 99.43%, 99.34% | signoff, bench, mutants, coverage |
| outline | 1.5:1, 52% starting utilization; die at most 29,300 um² (`dpd`) and 32,800 um² (`dpd_taps3`) | 208.502 x 140.341 um (29,261 um²), 52.1% | same | same | 219.240 x 147.493 um (32,336 um²), 52.2% | same | `dpd`'s outline, 52.2%; ports, pins, pin order held to `dpd`'s | signoff, goals; check-utilization |
| routing layers | M1 to M7 signal, M8 and M9 power | held | held | held | held | held | held | signoff, routing |
| skew | 80 ps at SS, TT, FF, macro clock pins included | 60.4, 51.2, 46.6 ps | 61.5, 52.2, 47.6 ps | 61.5, 52.2, 47.6 ps | 39.6, 31.4, 28.5 ps | 39.6, 31.4, 28.5 ps | 56.9, 47.3, 42.7 ps | check-skew |
| static IR drop | 2.5% per rail | VDD 0.94%, VSS 0.79% at 67.6 mW | 0.94%, 0.79% | 0.94%, 0.79% at 67.7 mW | 1.09%, 1.08% at 74.1 mW | 1.09%, 1.08% at 74.1 mW | 1.04%, 0.88% at 75.9 mW | signoff, ir |
| SLVT share | at most 32% of instances | 5.8% | 5.8% | 5.8% | 7.6% | 7.6% | 3.6% | check-slvt |
| idle power | at most 15% of full load | 8.6% | 8.6% | 8.6% | 8.0% | 8.0% | 8.6% | check-idle-power |
| scan | 16 chains at 200 MHz, every chain shifts | 7,272 flops, chains of 470 to 484 and 122 | same | same, spares taken stay in their chains | 8,870 flops, chains of 577 to 589 and 122 | same | 7,286 flops, chains of 471 to 487 and 122 | check-scan |
| size | about 50,000 instances (`dpd`); at most 125,000 at synthesis (`dpd_taps3`) | 41,826 synthesized, 47,540 placed | same | 41,925 synthesized (version 2), 47,540 placed | 53,039 synthesized, 62,039 placed | 53,183 synthesized (version 2), 62,039 placed | 41,925 synthesized (version 2), 49,780 placed | signoff, size and placement |
| spare pool | about 2% of the cells, version 2 drawn within reach with at least half left | 52 groups, 988 spares | same | 181 taken (18%), 807 left | 66 groups, 1,254 spares | 178 taken (14%), 1,076 left | 52 groups, 988 spares | `eco/meco.tcl` |

SRAM figures rest on the macros' typical-only views, so they are estimates. The derivative's repairs aim 15 ps above its target of zero, and `dpd_eco` keeps its own goal of 20 ps at SS.

## Release 1.3

Release 1.3 holds the five databases of release 1.2 and the faster speed grade `dpd_fast`. Run [rebuild_05](runs/rebuild_05.rst) built it from commit 870c2fc in a clean clone with `make signoff SIGNOFF_FLAGS=--release`. Every database passed its sign-off, checks, proofs and views. The five earlier layouts are byte for byte those of release 1.2, and `dpd_fast`'s is that of the working copy, with the figures above.

| database | what it is | since |
|---|---|---|
| `dpd` | the block with spare cells, installed kit | release 1.2 |
| `dpd_eco` | `dpd` after the late kit ECO | release 1.2 |
| `dpd_meco` | `dpd_eco` with interface version 2, metal-only (M1 to M5, V1 to V4), the block's production database | release 1.2 |
| `dpd_taps3` | the derivative with spare cells, late kit | release 1.2 |
| `dpd_taps3_meco` | `dpd_taps3` with interface version 2, metal-only, the derivative's production database | release 1.2 |
| `dpd_fast` | interface version 2 at 1,228.80 MHz in `dpd`'s outline and pins, late kit from synthesis on | release 1.3 |

Releases 1.0 (commit 9e52a00, run rebuild_02), 1.1 (88976db, rebuild_03) and 1.2 (7f38090, [rebuild_04](runs/rebuild_04.rst)), now superseded, rebuild the same way from their commits. The [integration notes](doc/integration.rst) say what the chip must do with each database.

## Building and testing

The test command, which CI runs first through `.ci/run`:

    signoff run signoff/dpd.toml --only lock,design,bench,mutants,coverage -j 8

`make signoff` builds and signs off all six databases with their own checks, proofs and views. [Verification](doc/verification.rst) gives the rest of CI and the make targets. Besides `signoff`, the project needs OpenROAD-flow-scripts with ASAP7, OpenROAD, KLayout with its Python module (`PYTHON_EXE`), Verilator and the tools in [Tools](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block and the derivative's wrapper, one module per file, frozen at commit 41d7789 |
| `tb/` | reference model, testbench, macro simulation models |
| `constraints/` | SDC of the modes `func` and `shift`, and the faster grade's files that set its period and read them |
| `flow/` | flow settings and scripts, from floorplan to hand-off views |
| `tools/` | everything that names the tools, the synthesis script among them |
| `scripts/` | own checks, path reports, pictures, release excerpts and GDS compare |
| `eco/` | late kit update and its ECO, interface version 2 as patches (`eco/v2/`), the metal-only ECO |
| `signoff/` | sign-off configurations of the six levels, and the locked limits |
| `doc/` | [specification](doc/specification.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst), [late kit update](doc/late_kit.rst), [design review](doc/design_review.rst), [verification](doc/verification.rst) |
| `runs/` | [run table](runs/runs.rst), run records, pictures, sign-off figures, [own checks](runs/checks.rst) |
| `tests/cases/` | inputs that the own checks and the metal-only ECO must refuse |

## Open items

- The `rtl` check is no full proof on its own; the routed netlists are proved by the equivalence tool instead ([Verification, Equivalence proofs](doc/verification.rst#equivalence-proofs)).
- The metal-only ECO reaches 50 um for spares, since 40 um found too few for the 177-cell patch ([meco_01](runs/meco_01.rst)).
- Spare groups hold 17 gates, not a dozen, with more NOR2 and XOR cells for the first change ([spares_01](runs/spares_01.rst)).
- The lock check does not apply in a clean checkout ([rebuild_05](runs/rebuild_05.rst)).
- Each DRC draw covers a fifth of the die ([Verification, DRC draws](doc/verification.rst#drc-draws)).
- The derivative keeps 10% of M6 in reserve at global route, not 15% ([taps3_route_02](runs/taps3_route_02.rst)).
- Every mutant draw meets its bars, and the survivors are argued, none proved. Five survivors of the seed 23 and seed 31 draws are known weaknesses of the locked testbench, to get tests after this release ([Verification, Mutant draws](doc/verification.rst#mutant-draws)).
- The release run takes 5 h 10 min on the current machine; a third lane for `dpd_fast` would save about an hour ([rebuild_05](runs/rebuild_05.rst)).
- IR drop is fed at the M9 pins with ideal supplies, as the bump positions are not known ([integration notes](doc/integration.rst)).
- The own checks simulate with their own flop and clock-gate models, judge utilization with plain-twin flops and read the idle share slightly high ([own checks](runs/checks.rst)).
- The timing models' derates were shown to work in the open timer only ([integration notes](doc/integration.rst)).
- Late write data after a core reset is tried only on `ADAPT_CONFIG` ([Verification, Testbench runs](doc/verification.rst#testbench-runs)).
