# Eudora-DPD: transmit predistortion block

`dpd` is the transmit digital predistortion datapath of a 5G radio front-end, one copy for each of the chip's sixteen transmit chains. It takes one complex sample every two cycles (552.96 Msps) from crest-factor reduction, forms an odd-order parallel Hammerstein basis, filters it with five short complex FIRs, adds the LO-leakage offset and hands the result to the upconverter. In uplink slots the same tap array fits the postinverse by delayed LMS from snapshots of its own output and of the observation receiver, and writes it to a store of 32 coefficient sets. It is closed flat on ASAP7 at 1,105.92 MHz, with ten SRAM macros.

![placed block](runs/place_04.png)

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated. The run or check that gave each figure is named; the sign-off command has not yet run on a routed layout, so nothing below is signed off.

| target | specification | result | from |
|---|---|---|---|
| core clock | 904.224 ps (1,105.92 MHz) | +21.0 ps setup slack after placement, ideal clocks | run place_04 |
| AXI clock | 1,808.45 ps, synchronous | included in the figure above | run place_04 |
| scan shift | 200 MHz, 16 chains | 16 chains stitched, shift timing not yet run | run place_04 |
| forward throughput | 2 cycles per sample | 2.000 | bench, `test=workload` |
| forward latency | at most 24 cycles | 20 | bench, `test=workload` |
| adaptation rate | 4 cycles per captured sample | 4.000 | bench, `test=workload` |
| outline | rectangle 1.5:1, 52% utilization | 215.0 x 143.1 um core, 52.1% | run place_04 |
| routing layers | M1 to M7 signal, M8 and M9 power | set in the flow, held by the layout check | run place_04 |
| SLVT share | at most 32% of instances | 7.9% | run place_04 |
| banned cells of the late kit | counted | 0 | run place_04 |
| skew | 80 ps | not yet built | |
| static IR drop | 2.5% per rail | not yet run | |
| idle power | at most 15% of full load | not yet measured | |
| late kit update by ECO | at most 10% of instances changed | not started | |

Place_04 was made from the RTL before the TX port register moved ahead of the accept logic, which added one cycle to the forward path. The placement figures will be renewed from the current RTL.

## Building and testing

The test command, which CI runs through `.ci/run`:

    signoff run signoff/dpd.toml --only lock,design,bench,mutants -j 8

`make place` synthesizes the RTL and takes it through floorplan, grid, scan and global placement into `build/place/`, `make equiv` proves the placed netlist equal to the RTL, `make early` runs the sign-off command's constraint checks on the placed layout, and `make check` holds the placement to the floorplan and scan targets. `build/` is a link to a cache folder and is never committed.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | reference model, top-level testbench, macro simulation models |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | flow settings and hooks: floorplan, grid, scan, placement |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures |
| `tests/cases/` | inputs that the project's own checks must refuse |

## Open items

- Clock trees, routing, GDS and the whole sign-off are not done yet.
- Mutants: the bars are met with four survivors. Two are clock-gate test enables and reset terms of gate enables, which change only which edges reach idle flops, and one is a hold enable in a tap whose register is only read in the cycle it holds. The fourth, the reset term at the capture gate, is redundant with the reset that the gate's enable flop already takes, so it only changes the first cycle of a reset. None of them can change an output that the bench sees.
- Skew, IR drop, idle power, scan shift simulation and the four-state reset simulation of the netlist are not run yet.
