# grapevine-tsc

grapevine-tsc is the gradient-boosted tree scorer cluster of a search ranking
accelerator, built on the ASAP7 PDK for a 1.06 GHz core clock. One cluster
(`tsc_cluster`) holds eight hardened scoring partitions (`tsc_partition`, 13
SRAM macros each, 104 in all) and a top level of shared logic: the tree
broadcast with its credit link, the document and score streams and the APB3
configuration. Each partition scores one document-tree pair per cycle, so a
tile of 512 documents against T trees takes 4,096 + 64T + 32 cycles.

![Routed cluster](runs/tsc_cluster_routed.png)

**Both levels give SIGNOFF PASS on the base kit and, after the late kit
update's ECO, on the updated kit.** The partition was floorplanned again for
the plan's 52% starting utilization (127.44 um square), and both levels were
closed again on the smaller outlines. The project's own scripts pass on the
frozen and on the ECO'd layouts. Release 1.0 is commit `9503b05`, signed
off by `make signoff SIGNOFF_FLAGS=--release` from a clean checkout (run
record 10).

## Release 1.0

`make signoff SIGNOFF_FLAGS=--release` was run on a clean clone of commit
`9503b05` with an empty home folder (run record 10). It rebuilt both levels
from the RTL to GDS, took the kit update by ECO on both, and gave SIGNOFF
PASS with the release bars on every configuration: `tsc_partition`,
`tsc_partition_update`, `tsc_cluster` and `tsc_cluster_update`. Its
databases were byte-identical to the work tree's, and the project's own
scripts passed on the frozen and the ECO'd layouts. An earlier run at
`03cff6a` failed the cluster's update sign-off, because the cluster's ECO
ran the partition's ECO again with other threads and rewrote its GDS after
its sign-off; `9503b05` fixes the steps.

## Targets and results

The figures come from the release run's sign-off reports (run record 10)
and the work tree's own scripts on the same databases (run record 09).
Slack is sign-off's, extracted, at the slow corner for setup and the fast
corner for hold, in the func mode unless stated.

| Target | Limit | Partition | Cluster |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, 0.943 ns | >= 0 | +98.8 ps | +19.2 ps |
| Hold at FF, 10 ps uncertainty | >= 0 | +11.4 ps | +12.2 ps |
| Modes func and shift (100 MHz), APB 100 MHz asynchronous | met | both pass | both pass (shift hold +12.2 ps) |
| Clock insertion from the cluster `clk` pin | <= 595 ps | 164.8 ps inside the partition | 455.5 ps (sign-off), 503.3 ps (own check, SS) |
| Clock skew | <= 80 ps partition, <= 100 ps cluster | 23.6 ps | 47.3 ps; own check 41.0 ps SS, 55.3 ps FF; port skew 27.9 ps |
| Port budgets (tree, document, score, APB) | 375, 470, 425, 5,000 ps | own budgets, met | met |
| SLVT share of cells | <= 32% | 0.3% | 3.1% |
| Partition shape, starting utilization | near-square, 52% | 127.44 um square, 52.1% | |
| Die area at RTL freeze | 15,400 to 16,600 um2; <= 173,000 um2 | 16,241 um2 | 168,804 um2 |
| Cluster outline and channels | 2:1, <= 12 um | | 581.04 x 290.52 um, 11.88 um |
| Routing layers | M1-M6 / M1-M7, M8-M9 power | M1-M6 | M1-M7, supply pins on M9 |
| Static IR drop at SS, shared 0.8% + 2.2% | 3% | 0.62% | 2.11% |
| Tile interval for 512 documents | <= 64T + 4,200 | | 64T + 4,128 (bench `test=workload`) |
| DRC, LVS, routing | clean | clean | clean |
| Kit update ECO (banned cells, +15% wire capacitance) | no banned cell, <= 5% changed, all targets | no change, SIGNOFF PASS, setup +84.7 ps, hold +14.1 ps | 1 cell added (0.0034%), SIGNOFF PASS, setup +18.8 ps, hold +11.9 ps, skew 61.1 ps, drop 2.12% |
| Power at TT (sign-off) | | 90.8 mW | 739.8 mW |

The requirements estimate the cells; the specification corrects the plan
from the synthesized counts (section 8.3). The table below gives the
estimate, the corrected plan and the measured count.

| Cells | Estimate | Corrected plan | Measured (routed) |
|---|---|---|---|
| Partition | 22,000 | 12,800 | 12,761 |
| Top-level logic | 14,000 | 29,300 | 29,259 |
| Cluster at P = 8 | about 190,000 | about 131,000 | 131,347 |

## Status

Closed: specification, interface and design review (doc/, with the review
findings F1 to F7 of the landed design and P1 to P15 of the 52% floorplan),
the reference model, the RTL of both levels, the self-checking testbench (12
runs, 100% of lines and branches), constraints of both modes, synthesis,
floorplans, power grids, clock trees, routing, GDS and hand-off views of
both levels, sign-off of both levels on both kits, the kit update ECO of
both levels, scan chains with their shift simulation, the four-state reset
simulation, flat timing, the clock and drop-split checks, the strict
equivalence of the partition, and the kit variant check.

Weaknesses that stay:

- The cluster keeps +19.2 ps of setup at SS, and +1.0 ps on the router's own
  extraction under the update (`score_tready` to the score port data).
- The cluster's drop is 2.11% against its share of 2.2%.
- Four of the cluster's 30 mutants survive sign-off's bench (86.7%, bar
  85%). Two are inverted write clocks that only bound checks in `make
  bench-checks` catch; the reasons are in doc/design_review.rst.
- 646 hold buffers sit behind the partition's input ports, since the port
  limits allow no minimum input delay above 0 (run record 09).
- Every figure through an SRAM macro rests on typical-only views and is an
  estimate.
- The ECO'd hand-off views take their SPEF from the router's extraction with
  the update's rules; the ECO stage, flat timing and sign-off read the open
  extraction.

The cluster RTL changed after the freeze at `db34751` for the second
review's cases S2 and S4, the reset bypass, and the regional copies of the
core reset (doc/specification.rst sections 1 and 4.6); the partition RTL is
unchanged.

## Using it

The test command, which CI runs:

    make ci

`make signoff` rebuilds both levels from a clean checkout to GDS, checks
the kit update's set-up against the installed kit, runs the sign-off
command at each level, takes the kit update by ECO on both levels with its
own sign-off, builds the hand-off views, and then runs the project's own
scripts on the frozen and the ECO'd layouts (scan shift, four-state reset,
utilization, SLVT share, clock insertion and skew, drop split, flat timing,
kit update margin, the planted ECO, and every check's bad inputs).
Independent chains run side by side on cores of their own. The release is
`make signoff SIGNOFF_FLAGS=--release`, whose last run is recorded in
runs/10_release.rst. `make help` lists the flow stages.

The project needs the synthesis, place-and-route, simulation and
equivalence tools described in tools/README.rst, the `signoff` command (the
project's sign-off), OpenROAD (layout pictures and the extraction of the
cluster and of the kit update ECO), Yosys, Verilator, KLayout and Python
3.11, all on the machine image.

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
