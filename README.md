# Eudora-DPD: transmit predistortion block

`dpd` is the transmit digital predistortion datapath of a 5G radio front-end, one copy for each of the chip's sixteen transmit chains. It takes one complex sample every two cycles (552.96 Msps) from crest-factor reduction, forms an odd-order parallel Hammerstein basis, filters it with five short complex FIRs, adds the LO-leakage offset and hands the result to the upconverter. In uplink slots the same tap array fits the postinverse by delayed LMS from snapshots of its own output and of the observation receiver, and writes it to a store of 32 coefficient sets. It is closed flat on ASAP7 at 1,105.92 MHz, with ten SRAM macros and two taps per branch.

![routed block](runs/route_03.png)

## Targets and results

Figures come from run route_03 (commit 917a0dc, RTL frozen at 41d7789) and its whole sign-off run, at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated. Sign-off figures are from the `signoff` command; the others from the project's own checks (`make checks`, runs/checks.rst).

| target | specification | result | from |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, none pending | signoff, whole run |
| core clock | 904.224 ps (1,105.92 MHz) | setup slack +29.9 ps at SS, +149.3 at TT, +208.2 at FF | signoff, slack |
| hold | 8 ps uncertainty, SS and FF | hold slack +33.6 ps at SS, +10.3 at FF | signoff, slack |
| AXI clock | 1,808.45 ps, synchronous | in the figures above | signoff, slack |
| scan shift | 200 MHz, 16 chains | 16 chains of 7,168 flops shift through; shift mode timed by sign-off | check-scan, signoff |
| forward throughput | 2 cycles per sample | 2.000 | bench, `test=workload` |
| forward latency | at most 24 cycles | 20 | bench, `test=workload` |
| adaptation rate | 4 cycles per captured sample | 4.000 | bench, `test=workload` |
| outline | rectangle 1.5:1, 52% utilization | core 204.4 x 136.1 um, 52.1% at the floorplan | signoff, check-utilization |
| routing layers | M1 to M7 signal, M8 and M9 power | held by the layout check and sign-off routing | signoff, routing |
| skew | 80 ps, macro clock pins included | 65.2 ps at SS, 50.2 at TT, 42.8 at FF (34.7 ps among registers, sign-off) | check-skew, signoff |
| static IR drop | 2.5% per rail | 0.93% (6.5 mV) at 67.5 mW | signoff, ir |
| SLVT share | at most 32% of instances | 7.9% | check-slvt |
| idle power | at most 15% of full load | 8.1% (1.64 mW against 20.2 mW, cells at SS) | check-idle-power |
| cells the late kit bans | counted | 0 of 47,137 | check-banned |
| late kit update by ECO | at most 10% of instances changed | not started | |

SRAM figures rest on the macros' typical-only views, so timing and power through them are estimates.

## Building and testing

The test command, which CI runs first through `.ci/run`:

    signoff run signoff/dpd.toml --only lock,design,bench,mutants,coverage -j 8

CI then runs `make place`, `make equiv`, `make early` and `make check`. `make place` synthesizes the RTL and takes it through floorplan, grid, scan and global placement into `build/place/`, `make equiv` proves the placed netlist equal to the RTL, `make early` runs the sign-off command's constraint checks on the placed layout, and `make check` holds the placement to the floorplan and scan targets. `make route` goes on through clock trees, routing, fill and GDS into `build/route/`, and `make signoff` runs the whole sign-off and the project's own checks (`make checks`). `build/` is a link to a cache folder and is never committed.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout, Verilator, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

## RTL freeze

The RTL is frozen at commit 41d7789. From there on it changes only for a reason from a report, a review or a failing test, named in the commit.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | reference model, top-level testbench, macro simulation models |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | flow settings and hooks: floorplan, grid, scan, placement, clock trees, routing |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures, sign-off figures |
| `tests/cases/` | inputs that the project's own checks must refuse |

## Open items

- The late kit update by ECO, its sign-off configuration and the hand-off views are not started.
- Global routing ends with 15 gcell edges one track over the adjusted capacity, each with free tracks, at macro edges and over the store macros, and detailed routing then finishes with no violation. The flow's rule is no overflow before detailed routing, so this stays open.
- The static IR drop is fed at the block's own M9 pins with ideal supplies. The chip's bump positions are not known here.
- Mutants: the bars are met with four survivors. Two are clock-gate test enables and reset terms of gate enables, which change only which edges reach idle flops, and one is a hold enable in a tap whose register is only read in the cycle it holds. The fourth, the reset term at the capture gate, is redundant with the reset that the gate's enable flop already takes, so it only changes the first cycle of a reset. None of them can change an output that the bench sees.
- The scan shift and idle power checks simulate the netlist with flop and clock-gate models of their own, because the kit's models race in the two-state simulator. The four-state reset check keeps the kit's models.
- The starting utilization is judged with each scan flop at the size of its plain twin (52.1%), because the core is sized on the synthesized netlist. With the scan flops the floorplan is at 54.0%.
