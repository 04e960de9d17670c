# grapevine-tsc

grapevine-tsc is a gradient-boosted tree scorer cluster for a search ranking
accelerator, built on the ASAP7 kit for a 1.06 GHz core clock. One cluster
holds eight hardened scoring partitions (`tsc_partition`, 13 SRAM macros
each) and a top level of shared logic (`tsc_cluster`): tree broadcast,
document and score streams, APB configuration. Each partition scores one
document-tree pair per cycle, so a tile of 512 documents against T trees
takes 4,096 + 64T + 32 cycles.

![Placed cluster](flow/tsc_cluster/placed.png)

The design is **not signed off**. Both levels are placed; routing, GDS and
the whole sign-off runs are in progress (see Status).

## Targets and results

The figures below come from commit `HEAD` of this README's last edit and the
runs named in the right-hand column; runs/ records each run.

| Target | Limit | Partition | Cluster | Run |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0.943 ns | WNS +76 ps placed | WNS -33.7 ps placed | placement of each level |
| Hold, 10 ps uncertainty, FF | >= 0 | not yet timed | not yet timed | |
| Clock insertion from cluster `clk` | <= 595 ps | | not built | |
| Clock skew | <= 80 ps partition, <= 100 ps cluster | | not built | |
| Port budgets (tree, document, score, APB) | 375, 470, 425, 5,000 ps | | constrained, placed WNS above | sign-off early check |
| SLVT share of cells | <= 32% | 0.1% | 4.2% | placement |
| Partition shape and starting utilization | near-square, 52% | 138.24 um square, 42.5% | | floorplan |
| Cluster outline, channels | 2:1, <= 12 um | | 632.88 x 316.44 um, 11.88 um | floorplan |
| Routing layers | M1-M6 / M1-M7, M8-M9 power | M1-M6 | M1-M7 | settings |
| Static IR drop, slow corner | 0.8% + 2.2% | not yet run | not yet run | |
| Tile interval, 512 documents | <= 64T + 4,200 | | 64T + 4,128 at T = 8 | bench `test=workload` |
| Cells | about 190,000 planned | 11,472 placed (9,268 synthesized) | 28,689 own placed | synthesis, placement |
| SRAM macros | 104 | 13 | 104 | |

## Status

Closed: specification and reference model, RTL of both levels, the
self-checking testbench (11 runs, Verilator and the simulator), placement of
both levels on designed floorplans within 47 ps of the clock.

Open: clock trees, routing, GDS, hand-off views, the whole sign-off runs, scan
shift and four-state reset simulations, flat timing, the late kit update ECO.
Misses stand in signoff/pending with their figures.

## Using it

The test command, which CI runs:

    make ci

Other entry points are listed by `make help`. The flow stages are:
technology set-up (`make tech`), synthesis, floorplan, scan, power grid,
global and detailed placement per level (`make partition-place`,
`make cluster-place`), pictures and views.

Tools the project needs: the commercial-style synthesis, place-and-route,
simulation and equivalence tools described in tools/README.rst, the
`signoff` command (the project's sign-off), OpenROAD, Yosys, Verilator,
KLayout and Python 3.11, all installed on the machine image.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog of both levels, SRAM wrappers, macro simulation models |
| tb/ | self-checking cluster testbench |
| model/ | Python reference model and its self-test |
| constraints/ | SDC of each level, modes func and shift |
| flow/ | stage scripts, technology set-up, floorplans, checks |
| tools/ | tool-specific make include, synthesis script, versions |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and records |
| tests/ | landing checks and the project's own scripts |
