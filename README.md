# Eudora-DPD: transmit predistortion block

`dpd` is the transmit digital predistortion datapath of a 5G radio front-end, one copy for each of the chip's sixteen transmit chains. It takes one complex sample every two cycles (552.96 Msps) from crest-factor reduction, forms an odd-order parallel Hammerstein basis, filters it with five short complex FIRs, adds the LO-leakage offset and hands the result to the upconverter. In uplink slots the same tap array fits the postinverse by delayed LMS from snapshots of its own output and of the observation receiver, and writes it to a store of 32 coefficient sets. It is closed flat on ASAP7 at 1,105.92 MHz, with ten SRAM macros and two taps per branch.

![routed block](runs/route_04.png)

## Targets and results

Figures come from run route_04 (layout from commit 2da588e, signed off at commit 11df13b) and its whole sign-off run, at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated, and from run eco_01, the ECO of that layout for the late kit update. Sign-off figures are from the `signoff` command; the others from the project's own checks (`make checks`, runs/checks.rst).

| target | specification | result | from |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, none pending | signoff, whole run |
| core clock | 904.224 ps (1,105.92 MHz) | setup slack +22.0 ps at SS, +192.0 at TT, +234.4 at FF | signoff, slack |
| hold | 8 ps uncertainty, SS and FF | hold slack +31.1 ps at SS, +9.8 at FF | signoff, slack |
| AXI clock | 1,808.45 ps, synchronous | in the figures above | signoff, slack |
| scan shift | 200 MHz, 16 chains | 16 chains of 7,168 flops shift through; shift mode setup +801.4 ps at SS | check-scan, signoff |
| forward throughput | 2 cycles per sample | 2.000 | bench, `test=workload` |
| forward latency | at most 24 cycles | 20 | bench, `test=workload` |
| adaptation rate | 4 cycles per captured sample | 4.000 | bench, `test=workload` |
| outline | rectangle 1.5:1, 52% utilization | die 208.5 x 140.3 um, core 204.4 x 136.1 um, 52.1% at the floorplan | signoff, check-utilization |
| routing layers | M1 to M7 signal, M8 and M9 power | held by the layout check and sign-off routing; global route without overflow | signoff, routing |
| skew | 80 ps, macro clock pins included | 58.1 ps at SS, 48.3 at TT, 43.5 at FF (32.3 ps among registers, sign-off) | check-skew, signoff |
| static IR drop | 2.5% per rail | 0.94% (6.5 mV) at 67.4 mW | signoff, ir |
| SLVT share | at most 32% of instances | 6.0% | check-slvt |
| idle power | at most 15% of full load | 7.7% (1.54 mW against 20.12 mW, cells at SS) | check-idle-power |
| late kit update by ECO | no banned cell, at most 10% of instances changed, every target held | SIGNOFF PASS (29 checks) with the late kit: 19 cells resized (0.04%), none banned, setup +22.6 ps at SS, hold +9.9 ps at FF, area +0.3 um², SLVT 6.06% | eco_01, signoff_eco_01.txt |

SRAM figures rest on the macros' typical-only views, so timing and power through them are estimates.

## Building and testing

The test command, which CI runs first through `.ci/run`:

    signoff run signoff/dpd.toml --only lock,design,bench,mutants,coverage -j 8

CI then runs `make place`, `make equiv`, `make early` and `make check`. `make place` synthesizes the RTL and takes it through floorplan, grid, scan and global placement into `build/place/`, `make equiv` proves the placed netlist equal to the RTL, `make early` runs the sign-off command's constraint checks on the placed layout, and `make check` holds the placement to the floorplan and scan targets. `make route` goes on through clock trees, routing, fill and GDS into `build/route/`. `make latekit` writes the late kit update into a copy of the kit, `make eco` takes it by ECO on the routed database into `build/eco/` ([doc/late_kit.rst](doc/late_kit.rst)), and `make views views-eco` write the hand-off views of both databases into `build/views/` ([doc/integration.rst](doc/integration.rst)). `make signoff` runs all of it: the whole sign-off and the project's own checks (`make checks`) on the routed block, then the ECO, its sign-off (`signoff/dpd_eco.toml`) and checks (`make checks-eco`), and the views. `build/` is a link to a cache folder and is never committed.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout, Verilator, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

## RTL freeze

The RTL is frozen at commit 41d7789. From there on it changes only for a reason from a report, a review or a failing test, named in the commit. Since the freeze it has changed once, in commit 583b23c, for review case R12: after a short AXI reset the AXI slave waits for the core to finish the access that the reset withdrew.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | reference model, top-level testbench, macro simulation models |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | flow settings and hooks: floorplan, grid, scan, placement, clock trees, routing |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and helpers |
| `eco/` | the late kit update and its ECO, and the ECO's bounds check |
| `signoff/` | sign-off configurations of the block and of its ECO, and the locked limits |
| `doc/` | specification, interface, integration notes and hand-off views, late kit update, design review |
| `runs/` | run table, run records, layout pictures, sign-off figures |
| `tests/cases/` | inputs that the project's own checks must refuse |

## Open items

- The static IR drop is fed at the block's own M9 pins with ideal supplies. The chip's bump positions are not known here.
- Mutants: the bars are met with four survivors. Two are clock-gate test enables and reset terms of gate enables, which change only which edges reach idle flops, and one is a hold enable in a tap whose register is only read in the cycle it holds. The fourth, the reset term at the capture gate, is redundant with the reset that the gate's enable flop already takes, so it only changes the first cycle of a reset. None of them can change an output that the bench sees.
- The scan shift and idle power checks simulate the netlist with flop and clock-gate models of their own, because the kit's models race in the two-state simulator. The four-state reset check keeps the kit's models.
- The starting utilization is judged with each scan flop at the size of its plain twin (52.1%), because the core is sized on the synthesized netlist. With the scan flops the floorplan is at 54.0%.
- Idle leakage at SS comes out above full-load leakage (0.48 against 0.33 mW in run route_04), which is not explained.
- The hand-off timing models carry the block's own 5% and 10% derates, have no scan-shift mode, and rest on typical-only SRAM views. The abstract LEF obstructs every layer over the block.
