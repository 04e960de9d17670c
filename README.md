# grapevine-tsc

grapevine-tsc is the gradient-boosted tree scorer cluster of a search ranking
accelerator, built on the ASAP7 PDK for a 1.06 GHz core clock. One cluster
(`tsc_cluster`) holds eight hardened scoring partitions (`tsc_partition`, 13
SRAM macros each, 104 in all) and a top level of shared logic: the tree
broadcast with its credit link, the document and score streams and the APB3
configuration. Each partition scores one document-tree pair per cycle, so a
tile of 512 documents against T trees takes 4,096 + 64T + 32 cycles.

![Routed cluster](runs/tsc_cluster_routed.png)

**Both levels give SIGNOFF PASS on the base kit.** The partition and the
cluster pass every check of the sign-off command, and the project's own
scripts pass except the partition's starting utilization and the cell total
against the plan's estimate. The late kit update is taken by ECO: the
partition needs no change and signs off on the updated kit. The cluster's
ECO routes clean with 4.29% of its cells changed, but its update sign-off
misses setup by 32.9 ps on one reset path and slew by 3 ps on one pin. Open
items stand in signoff/pending.

## Targets and results

The figures come from whole sign-off runs of the work tree (run record
08): the cluster's at commit `76f162f` on its layout of `b1fe7b9`, the
partition's at `8f07e7c` and its update's at `76f162f`, both on the
partition layout of record 02, which later commits left unchanged. The own
scripts ran on the same layouts. Slack is sign-off's, extracted, at the slow corner for setup and the
fast corner for hold, in the func mode unless stated.

| Target | Limit | Partition | Cluster |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, 0.943 ns | >= 0 | +109 ps | +9.3 ps |
| Hold at FF, 10 ps uncertainty | >= 0 | +7.4 ps | +13.0 ps |
| Modes func and shift (100 MHz), APB 100 MHz asynchronous | met | both pass | both pass (shift hold +10.2 ps) |
| Clock insertion from the cluster `clk` pin | <= 595 ps | 169 ps inside the partition | 533.7 ps at SS |
| Clock skew | <= 80 ps partition, <= 100 ps cluster | 23.8 ps | 51.2 ps SS, 66.4 ps FF; port skew 28.6 ps |
| Port budgets (tree, document, score, APB) | 375, 470, 425, 5,000 ps | own budgets, met | met |
| SLVT share of cells | <= 32% | 0.8% | 3.4% |
| Partition shape, starting utilization | near-square, 52% | 140.4 um square, **42.8%** | |
| Cluster outline and channels | 2:1, <= 12 um | | 632.88 x 316.44 um, 11.88 um |
| Routing layers | M1-M6 / M1-M7, M8-M9 power | M1-M6 | M1-M7, supply pins on M9 |
| Static IR drop at SS, shared 0.8% + 2.2% | 3% | 0.58% | 1.86% |
| Tile interval for 512 documents | <= 64T + 4,200 | | 64T + 4,128 (bench `test=workload`) |
| DRC, LVS, routing | clean | clean | clean |
| Kit update ECO (banned cells, +15% wire capacitance) | no banned cell, <= 5% changed, all targets | no change needed, SIGNOFF PASS (setup +93.7 ps, hold +10.0 ps) | 4.29% changed, no banned cell; **setup -32.9 ps**, **slew 0.3229 ns** on one pin |
| Cells | about 190,000 planned | 9,255 synthesized, 15,310 placed | 15,066 own synthesized, 28,228 placed; **150,708** in all |

Bold figures miss their limit. Every miss stands in signoff/pending with its
figure and cause.

## Status

Closed: specification, interface and design review (doc/, with the second
review's cases S1 to S4), the reference model, the RTL of both levels, the
self-checking testbench (12 runs, 100% of lines and branches, mutants above
both bars), constraints of both modes, synthesis, floorplans, power grids,
clock trees, routing, GDS and hand-off views of both levels, sign-off of
both levels, scan chains with their shift simulation, the four-state reset
simulation, flat timing, the clock and drop-split checks, and the
partition's kit update ECO with its sign-off on the updated kit.

Open: the cluster's kit update ECO, which routes clean but misses setup by
32.9 ps on the synchronised core reset to the score port's registers and
slew by 3 ps on one pin under the update (run record 08); the partition's starting utilization
(42.8% against 52%); and the cell total (150,708 against the plan's estimate
of about 190,000). The cluster's setup margin at the slow corner is thin
(+9.3 ps).

The cluster RTL changed after the freeze at `db34751` for the second
review's cases S2 and S4, the reset bypass that synthesis had merged into a
consensus gate, and a reset gate that crossed the die; the partition RTL is
unchanged (doc/specification.rst section 1).

## Using it

The test command, which CI runs:

    make ci

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command at each level, takes the kit update by ECO on both levels
with its own sign-off, and then runs the project's own scripts (scan shift,
four-state reset, utilization, SLVT share, clock insertion and skew, drop
split, flat timing, kit update margin). Its last run from a clean clone was
at `8828e06` (runs/05_make_signoff.rst); the figures above come from the
work tree's make targets and sign-off runs, not from a clean clone. `make
help` lists the flow stages.

The project needs the synthesis, place-and-route, simulation and
equivalence tools described in tools/README.rst, the `signoff` command (the
project's sign-off), OpenROAD (layout pictures and the cluster's
extraction), Yosys, Verilator, KLayout and Python 3.11, all on the machine
image.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog of both levels, SRAM wrappers, macro simulation models |
| tb/ | self-checking cluster testbench |
| model/ | Python reference model and its self-test |
| constraints/ | SDC of each level, modes func and shift |
| flow/ | stage scripts, technology set-up, floorplans, clock trunk, checks |
| tools/ | tool-specific make includes, synthesis script, versions |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout pictures, recorded figures |
| tests/ | landing checks, the project's own scripts, bound invariant checks |
