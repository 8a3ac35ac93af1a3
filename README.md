# Eudora-DPD: transmit predistortion block

`dpd` is the transmit digital predistortion datapath of a 5G radio front-end, one copy for each of the chip's sixteen transmit chains. It takes one complex sample every two cycles (552.96 Msps) from crest-factor reduction, forms an odd-order parallel Hammerstein basis, filters it with five short complex FIRs, adds the LO-leakage offset and hands the result to the upconverter. In uplink slots the same tap array fits the postinverse by delayed LMS from snapshots of its own output and of the observation receiver, and writes it to a store of 32 coefficient sets. It is closed flat on ASAP7 at 1,105.92 MHz, with ten SRAM macros and two taps per branch. Its derivative `dpd_taps3` is the same RTL at three taps per branch, built on the late kit update, for chains whose amplifiers need the longer memory. From release 1.2 both hold spare cells, and interface version 2 (a count of clipped output samples) is taken on them as a metal-only change. From release 1.3 the faster speed grade `dpd_fast` runs interface version 2 at 1,228.80 MHz (614.40 Msps) in the block's outline, pins and grid.

![dpd cells by unit](runs/respin_01_units.png)

Run respin_01's routed block without wiring (`make unit-image`), units in colour, spares in white, SRAM macros in grey. Run meco_03's pictures of [`dpd_meco`](runs/meco_03_meco_spares.png) and [`dpd_taps3_meco`](runs/meco_03_taps3_meco_spares.png) show the spares that version 2 took.

## Targets and results

Figures are at SS (0.63 V, 100 C) with 5% OCV unless stated. Those of `dpd`, `dpd_eco`, `dpd_taps3` and `dpd_fast` are from the sign-offs and own checks of run [respin_01](runs/respin_01.rst), at commit e67eb93; those of the two metal-only levels from run [meco_03](runs/meco_03.rst), at commit 3c3fa1b, on bases whose routed DEFs are byte for byte respin_01's. Counts of passed checks include the lock check.

| target | specification | `dpd` | `dpd_eco` | `dpd_meco` | `dpd_taps3` | `dpd_taps3_meco` | `dpd_fast` | from |
|---|---|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 28 passed | PASS, 29 passed | PASS, 29 passed | PASS, 28 passed | PASS, 29 passed | PASS, 29 passed | signoff, `--record` |
| setup, func SS, TT, FF | zero or more at 904.224 ps (1,105.92 MHz), 813.802 ps (1,228.80 MHz) for `dpd_fast` | +20.2, +182.0, +231.2 ps | +21.3, +178.4, +229.3 ps | +21.3, +178.2, +229.3 ps | +36.7, +178.6, +226.9 ps | +36.7, +178.5, +226.9 ps | +24.8, +119.7, +161.1 ps at 813.802 ps | signoff, slack |
| setup, shift SS | zero or more at 5 ns | +724.7 ps | +717.9 ps | +716.6 ps | +654.8 ps | +654.7 ps | +691.4 ps | signoff, slack |
| hold, SS, TT, FF | zero or more, 8 ps uncertainty | +24.3, +15.5, +8.9 ps | +24.8, +16.0, +9.3 ps | +25.0, +16.1, +9.4 ps | +29.6, +16.3, +8.9 ps | +29.9, +16.3, +8.9 ps | +30.7, +17.6, +10.0 ps | signoff, slack |
| late kit | no banned cell; an ECO changes at most 10% of instances | installed kit | 1 cell resized (0.00%), none banned | none banned | late kit from synthesis on, none banned | none banned | late kit from synthesis on, none banned | check-eco, check-banned |
| metal-only change | base cells, pins, outline, clock tree held; aim: only M1 to M5 and V1 to V4 |  |  | 0 cells added, removed, resized or moved; 257 nets changed; masks M1 to M5, V1 to V4 |  | 0 cells added, removed, resized or moved; 262 nets changed; masks M1 to M6, V1 to V5 |  | signoff, frozen; `eco/mask_diff.py` |
| forward rate, latency, adaptation | 2 cycles per sample, at most 24 cycles, 4 cycles per sample | 2.000, 20, 4.000 | 2.000, 20, 4.000 | 2.000, 20, 4.000 | 2.000, 20, 4.000 | 2.000, 20, 4.000 | 2.000, 20, 4.000 | bench, `test=workload` |
| testbench | all runs within 40 s; mutants 26 of 30 and 14 of 20; 90% of lines and branches | 0.99 s; 29/30, 18/20; 99.41%, 99.32% | 1.30 s; as `dpd` | 1.61 s; 29/30, 18/20; 99.43%, 99.34% | 1.28 s; 29/30, 16/20; 99.41%, 99.32% | 1.75 s; 29/30, 16/20; 99.43%, 99.34% | 1.62 s; 29/30, 18/20; 99.43%, 99.34% | signoff, bench, mutants, coverage |
| outline | 1.5:1, 52% starting utilization; die at most 29,300 um² (`dpd`) and 32,800 um² (`dpd_taps3`) | 208.502 x 140.341 um (29,261 um²), 52.2% | same | same | 219.240 x 147.493 um (32,336 um²), 52.1% | same | `dpd`'s outline, 52.2%; ports, pins, pin order held to `dpd`'s | signoff, goals; check-utilization |
| routing layers | M1 to M7 signal, M8 and M9 power | held | held | held | held | held | held | signoff, routing |
| skew | 80 ps at SS, TT, FF, macro clock pins included | 65.1, 51.7, 45.4 ps | 65.7, 52.2, 45.9 ps | 65.7, 52.2, 45.9 ps | 58.7, 48.8, 44.0 ps | 58.8, 48.8, 44.0 ps | 56.9, 45.5, 40.1 ps | check-skew |
| static IR drop | 2.5% per rail | VDD 0.94%, VSS 0.79% at 67.7 mW | 0.94%, 0.79% at 67.9 mW | 0.94%, 0.79% at 67.9 mW | 1.09%, 1.08% at 73.7 mW | 1.09%, 1.08% at 73.7 mW | 1.04%, 0.88% at 75.8 mW | signoff, ir |
| SLVT share | at most 32% of instances | 5.9% | 5.9% | 5.9% | 7.1% | 7.1% | 3.6% | check-slvt |
| idle power | at most 15% of full load | 9.0% | 9.0% | 9.0% | 7.5% | 7.5% | 8.7% | check-idle-power |
| scan | 16 chains at 200 MHz, every chain shifts | 7,277 flops, chains of 472 to 486 and 122 | same | same, spares taken stay in their chains | 8,875 flops, chains of 579 to 588 and 122 | same | 7,291 flops, chains of 471 to 486 and 122 | check-scan |
| size | about 50,000 instances (`dpd`); at most 125,000 at synthesis (`dpd_taps3`) | 41,985 synthesized, 48,092 placed | same | 41,985 synthesized (version 2), 48,092 placed | 52,948 synthesized, 61,437 placed | 53,216 synthesized (version 2), 61,437 placed | 41,985 synthesized (version 2), 48,828 placed | signoff, size and placement |
| spare pool | about 2% of the cells, version 2 drawn within reach with at least half left | 52 groups, 988 spares | same | 183 taken (19%), 805 left | 66 groups, 1,254 spares | 182 taken (15%), 1,072 left | 52 groups, 988 spares | `eco/meco.tcl` |

SRAM figures rest on the macros' typical-only views, so they are estimates. The derivative's repairs aim 15 ps above its target of zero, and `dpd_eco` keeps its own goal of 20 ps at SS.

## Release 1.4

Release 1.4 holds the same six databases, each built again from synthesis after two changes. A `BASIS_SHIFT` write while samples flowed could give branch conj(x|x|²) the old shift in I and the new one in Q. That branch's second half now takes the shift that its first half took, and the testbench tries such a write at eight phases for every branch. `scan_en` was timed in no mode, because both modes held it by case analysis. The shift constraints now time it as an input, and the shift models carry its arcs. Every database keeps the pins of release 1.2, and the metal-only ECO keeps the wiring of nets that only gain pins and routes its long nets on M4 and M5. Run [respin_01](runs/respin_01.rst) built all six in the working copy at commit e67eb93, from an empty build folder, and signed off `dpd`, `dpd_eco`, `dpd_taps3` and `dpd_fast` with their checks, proofs and views. Run [meco_03](runs/meco_03.rst) places each version 2 word flop where it splits its way across the die and takes the run state through a repeater, and signed off both metal-only levels on the same bases. All six levels are signed off. A `make signoff` from a clean checkout has not been completed for this release.

| database | what it is |
|---|---|
| `dpd` | the block with spare cells, installed kit |
| `dpd_eco` | `dpd` after the late kit ECO |
| `dpd_meco` | `dpd_eco` with interface version 2, metal-only (M1 to M5, V1 to V4), the block's production database |
| `dpd_taps3` | the derivative with spare cells, late kit |
| `dpd_taps3_meco` | `dpd_taps3` with interface version 2, metal-only, the derivative's production database |
| `dpd_fast` | interface version 2 at 1,228.80 MHz in `dpd`'s outline and pins, late kit from synthesis on |

Releases 1.0 (commit 9e52a00, run rebuild_02), 1.1 (88976db, rebuild_03), 1.2 (7f38090, [rebuild_04](runs/rebuild_04.rst)) and 1.3 (870c2fc, [rebuild_05](runs/rebuild_05.rst)), now superseded, rebuild the same way from their commits. The [integration notes](doc/integration.rst) say what the chip must do with each database.

## Building and testing

The test command, which CI runs first through `.ci/run`:

    signoff run signoff/dpd.toml --only lock,design,bench,mutants,coverage -j 8

`make signoff` builds and signs off all six databases with their own checks, proofs and views. [Verification](doc/verification.rst) gives the rest of CI and the make targets. Besides `signoff`, the project needs OpenROAD-flow-scripts with ASAP7, OpenROAD, KLayout with its Python module (`PYTHON_EXE`), Verilator and the tools in [Tools](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block and the derivative's wrapper, one module per file, frozen at commit 41d7789 and changed since only as [Verification](doc/verification.rst#the-rtl-under-test) lists |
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
- Every mutant draw meets its bars, and the survivors are argued, none proved. Five survivors of the seed 23 and seed 31 draws are known weaknesses of the testbench, still without their tests ([Verification, Mutant draws](doc/verification.rst#mutant-draws)).
- Release 1.4's sign-offs ran in the working copy only. Its `make signoff` from a clean checkout, about 5 h on this machine with two lanes, has not been completed: one start ended when its machine was replaced and a second was stopped to make room for the metal-only sign-offs of run [meco_03](runs/meco_03.rst).
- IR drop is fed at the M9 pins with ideal supplies, as the bump positions are not known ([integration notes](doc/integration.rst)).
- The own checks simulate with their own flop and clock-gate models, judge utilization with plain-twin flops and read the idle share slightly high ([own checks](runs/checks.rst)).
- The timing models' derates were shown to work in the open timer only ([integration notes](doc/integration.rst)).
- Late write data after a core reset is tried only on `ADAPT_CONFIG`, and the testbench drops a pending adaptation request at an abandon, where the RTL rightly keeps it, so no run writes `ADAPT_START` during a run that is then abandoned ([Verification, Testbench runs](doc/verification.rst#testbench-runs)).
