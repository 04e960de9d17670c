# grapevine-tsc

grapevine-tsc is the gradient-boosted tree scorer cluster of a search ranking
accelerator, built on the ASAP7 PDK for a 1.06 GHz core clock. One cluster
(`tsc_cluster`) holds eight hardened scoring partitions (`tsc_partition`, 13
SRAM macros each, 104 in all) and a top level of shared logic: the tree
broadcast with its credit link, the document and score streams and the APB3
configuration. Each partition scores one document-tree pair per cycle, so a
tile of 512 documents against T trees takes 4,096 + 64T + 32 cycles.

![Routed cluster](runs/tsc_cluster_routed.png)

**The design is not signed off.** The partition gives SIGNOFF PASS. The
cluster is routed to GDS and fails seven checks of its first whole sign-off
run, listed in signoff/pending. The RTL is frozen at commit `db34751`.

## Targets and results

The partition's figures come from its whole sign-off run at commit
`788e8ea` (SIGNOFF PASS, repeated from a clean checkout at `8828e06`). The
cluster's figures come from its first whole sign-off run on the layout of
commit `4915492`. Both runs are recorded in runs/ (records 02 and 04), and
slack is sign-off's, extracted, in the func mode.

| Target | Limit | Partition | Cluster |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, 0.943 ns | >= 0 | +109 ps | **-118 ps** |
| Hold at FF, 10 ps uncertainty | >= 0 | +7.4 ps | **-68 ps** |
| Modes func and shift (100 MHz), APB 100 MHz asynchronous | met | both pass | shift hold **-61 ps** |
| Clock insertion from the cluster `clk` pin | <= 595 ps | 169 ps inside the partition | **476 to 803 ps** at SS |
| Clock skew | <= 80 ps partition, <= 100 ps cluster | 23.8 ps | **310 ps**, port skew 176 ps |
| Port budgets (tree, document, score, APB) | 375, 470, 425, 5,000 ps | own budgets, met | constrained, part of the slack above |
| SLVT share of cells | <= 32% | 0.6% | 4.2% |
| Partition shape, starting utilization | near-square, 52% | 140.4 um square, **42.8%** | |
| Cluster outline and channels | 2:1, <= 12 um | | 632.88 x 316.44 um, 11.88 um |
| Routing layers | M1-M6 / M1-M7, M8-M9 power | M1-M6 | M1-M7, supply pins on M9 |
| Static IR drop at SS, shared 0.8% + 2.2% | 3% | 0.58% | **3.45%** |
| Tile interval for 512 documents | <= 64T + 4,200 | | 64T + 4,128 (bench `test=workload`) |
| DRC, LVS, routing | clean | clean | clean |
| Kit update ECO (banned cells, +15% wire capacitance) | no banned cell, all targets | none banned; +80 ps setup with +15% | none banned; not closed |
| Cells | about 190,000 planned | 9,255 synthesized, 15,310 placed | 15,009 own synthesized, 27,228 placed; about 150,000 in all |

Bold figures miss their limit. Every miss stands in signoff/pending with its
figure and cause.

## Status

Closed: specification, interface and design review (doc/), the reference
model, the RTL of both levels, the self-checking testbench (11 runs, 100% of
lines and branches, mutants above both bars), constraints of both modes,
synthesis, floorplans, power grids, clock trees, routing, GDS and hand-off
views of both levels, sign-off of the partition, scan chains with their
shift simulation, the four-state reset simulation, and the kit update margin
run.

Open, in order: the cluster's clock balance against sign-off's extraction
(it causes the skew, insertion and slack misses), the drop at the column
gaps, the drivers of the partitions' score outputs, the reset bypass that
synthesis merged into a consensus gate, the partition's starting
utilization, and the kit update ECO itself. runs/04_cluster.rst gives the
causes and the next run.

## Using it

The test command, which CI runs:

    make ci

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command at each level and then the project's own scripts (scan
shift, four-state reset, utilization, SLVT share, clock insertion and skew,
drop split, flat timing, kit update margin). Its run from a clean clone of
`8828e06` reproduced both levels' figures exactly, with 13 steps passed and
5 failed (runs/05_make_signoff.rst). `make help` lists the flow stages.

The project needs the synthesis, place-and-route, simulation and
equivalence tools described in tools/README.rst, the `signoff` command (the
project's sign-off), OpenROAD, Yosys, Verilator, KLayout and Python 3.11, all
on the machine image.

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
