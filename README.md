# grapevine-tsc

grapevine-tsc is the gradient-boosted tree scorer cluster of a search ranking
accelerator, built on the ASAP7 PDK. One cluster (`tsc_cluster`) holds eight
hardened scoring partitions (`tsc_partition`, 13 SRAM macros each, 104 in
all) and a top level of shared logic: the tree broadcast with its credit
link, the document and score streams and the APB3 configuration. Each
partition scores one document-tree pair per cycle, so a tile of 512
documents against T trees takes 4,096 + 64T + 32 cycles. The layouts are
closed for a 1.20 GHz grade and signed off at 1.06 GHz as well.

![Routed cluster](runs/tsc_cluster_routed.png)

**Release 1.1 closes both levels for a 1.20 GHz grade (0.833 ns) on the
same outlines.** The one layout of each level, after the late kit update's
ECO, is signed off on the updated kit at 1.06 GHz and at 1.20 GHz, and the
frozen layout at 1.06 GHz on the base kit. All six sign-off
configurations give SIGNOFF PASS with the release bars (run record 13), and
the project's own scripts pass; one own step, the planted ECO, failed in the
release run on a test fixture and passes from commit `dbea8cf`.

## Release 1.1

`make signoff SIGNOFF_FLAGS=--release` was run on a clean clone of commit
`6485782` with an empty home folder (run record 13). It rebuilt both levels
from the RTL to GDS at 833 ps, took the kit update by ECO on both, and gave
SIGNOFF PASS with the release bars on all six configurations:
`tsc_partition`, `tsc_partition_update` and `tsc_partition_grade`,
`tsc_cluster`, `tsc_cluster_update` and `tsc_cluster_grade`. Its databases
were byte-identical to the work tree's. Each cluster report counts its
partitions with the power of the partition run that its configuration
names.

One own step failed: the planted ECO, which swaps banned cells into a copy
of the partition to exercise the ECO's replacement, looked for an AOI32 gate
to widen into the banned AOI33, and the partition synthesized at 833 ps
holds none. Commit `dbea8cf` lets it take an OAI32 and the banned OAI33 as
well; that step was run again from the work tree on the same databases and
passed (3 cells swapped back, the OAI33 split into OA33 and an inverter).
The design and its sign-off are unchanged by it.

| Configuration | Kit | Period | Setup | Hold | Power | Drop | Verdict |
|---|---|---|---|---|---|---|---|
| `tsc_partition` | base | 0.943 ns | +185.4 ps | +11.4 ps | 90.9 mW | 0.62% | SIGNOFF PASS |
| `tsc_partition_update` | update | 0.943 ns | +170.4 ps | +14.5 ps | 91.0 mW | 0.62% | SIGNOFF PASS |
| `tsc_partition_grade` | update | 0.833 ns | +60.4 ps | +14.5 ps | 97.2 mW | 0.68% | SIGNOFF PASS |
| `tsc_cluster` | base | 0.943 ns | +90.5 ps | +9.1 ps | 741.1 mW | 1.62% | SIGNOFF PASS |
| `tsc_cluster_update` | update | 0.943 ns | +119.9 ps | +5.4 ps | 742.3 mW | 1.65% | SIGNOFF PASS |
| `tsc_cluster_grade` | update | 0.833 ns | +9.9 ps | +5.4 ps | 793.9 mW | 1.81% | SIGNOFF PASS |

## Release 1.0

Release 1.0 is commit `9503b05`, signed off by `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout at 1.06 GHz on both kits
(run record 10). It is rebuilt from its own commit: check out `9503b05`,
link `build/` to an empty folder and run `make signoff
SIGNOFF_FLAGS=--release`. Its flow closes at 943 ps and has no grade
configurations.

## Targets and results

The figures come from the sign-off reports of the release 1.1 run (run
record 13): the 1.06 GHz columns are the frozen layouts on the base kit,
the 1.20 GHz columns the ECO'd layouts on the updated kit. Slack is
sign-off's, extracted, at the slow corner for setup and the fast corner for
hold, in the func mode. Power and drop are at SS, where the targets stand.

| Target | Limit | Partition, 1.06 GHz | Partition, 1.20 GHz | Cluster, 1.06 GHz | Cluster, 1.20 GHz |
|---|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | >= 0 | +185.4 ps at 0.943 ns | +60.4 ps at 0.833 ns | +90.5 ps at 0.943 ns | +9.9 ps at 0.833 ns |
| Hold at FF, 10 ps uncertainty | >= 0 | +11.4 ps | +14.5 ps | +9.1 ps | +5.4 ps |
| Partition's minimum period at its clock pin | <= period | | | met | met at 0.833 ns |
| Modes func and shift (100 MHz), APB 100 MHz asynchronous | met | both pass | both pass | both pass | both pass |
| Clock insertion from the cluster `clk` pin | <= 595 ps | 177.3 ps inside the partition | 183.6 ps | 463.6 ps | 480.9 ps |
| Clock skew | <= 80 ps partition, <= 100 ps cluster | 19.6 ps | 19.8 ps | 51.3 ps, port skew 25.5 ps | 64.6 ps, port skew 31.8 ps |
| Port budgets (tree, document, score, APB) | 375, 470, 425, 5,000 ps | own budgets from the channel, met | met | met | met |
| Partition shape, starting utilization | near-square, 52% | 127.44 um square, 52.1% | same layout | | |
| Die area | 15,400 to 16,600 um2; <= 173,000 um2 | 16,241 um2 | 16,241 um2 | 168,804 um2 | 168,804 um2 |
| Cluster outline and channels | 2:1, <= 12 um | | | 581.04 x 290.52 um, 11.88 um | same layout |
| Routing layers | M1-M6 / M1-M7, M8-M9 power | M1-M6 | M1-M6 | M1-M7, supply pins on M9 | same |
| Static IR drop at SS, shared 0.8% + 2.2% | 3% | 0.62% | 0.68% | 1.62% | 1.81% |
| Power at SS (sign-off, workload at the period) | | 90.9 mW | 97.2 mW | 741.1 mW | 793.9 mW |
| Tile interval for 512 documents | <= 64T + 4,200 | | | 64T + 4,128 | 64T + 4,128 |
| DRC, LVS, routing | clean | clean | clean | clean | clean |
| Kit update ECO (banned cells, +15% wire capacitance, <= 5% changed) | all targets | | no change | | 1.02% changed (247 added, 46 removed, 9 resized); at 0.943 ns setup +119.9 ps, hold +5.4 ps, drop 1.65% |

The requirements estimate the cells; the specification corrects the plan
from the synthesized counts (section 8.3). The table below gives the
estimate, the corrected plan and the measured count of the routed frozen
layouts.

| Cells | Estimate | Corrected plan | Measured (routed) |
|---|---|---|---|
| Partition | 22,000 | 12,800 | 12,676 |
| Top-level logic | 14,000 | 29,300 | 29,345 |
| Cluster at P = 8 | about 190,000 | about 131,000 | 130,753 |

## Status

Closed: specification with the 1.20 GHz grade (section 11), interface,
design review (doc/, with the review findings F1 to F13, G1 to G5 and P1 to
P15), the reference model, the RTL of both levels, the self-checking
testbench (12 runs, 100% of lines and branches), constraints of both modes
and both grades, synthesis, floorplans, power grids, clock trees, routing,
GDS and hand-off views of both levels, the kit update ECO of both levels,
scan chains with their shift simulation, the four-state reset simulation,
flat timing, the clock and drop-split checks, the strict equivalence of the
partition, and the kit variant check.

Weaknesses that stay:

- The cluster's setup at the grade is +9.9 ps at SS and its hold +5.4 ps at
  FF, both on the score stream's port registers (`score_tready` and the
  stream master). Those registers hang on the east end of the clock trunk
  and clock about 60 ps after the mean at FF, so `score_tready` needs hold
  delay that costs twice as much setup at SS. A clock tree balanced at both
  corners was not tried.
- The frozen cluster meets 1.06 GHz only: its hold pads are judged at
  943 ps, and the kit update's ECO takes those on paths short of setup at
  833 ps off again. The grade is signed off on the ECO'd layout.
- Four of the cluster's 30 mutants survive sign-off's bench (86.7%, bar
  85%). Two are inverted write clocks that only bound checks in `make
  bench-checks` catch; the reasons are in doc/design_review.rst.
- The partition's least input delay stays 0, so 674 hold buffers sit behind
  its input ports (run record 12); a 10 ps minimum removed 55 of them.
- Every figure through an SRAM macro rests on typical-only views and is an
  estimate.
- The cluster's recorded sign-off figures were written by runs of the
  figure checks (`--only`), not by whole runs; the release run compared
  with them.

## Using it

The test command, which CI runs:

    make ci

`make signoff` rebuilds both levels from a clean checkout to GDS, closing
them at 833 ps, checks the kit update's set-up against the installed kit,
runs the sign-off command on the frozen layouts at 1.06 GHz, takes the kit
update by ECO on both levels and signs the ECO'd layouts off at 1.06 GHz
and at the 1.20 GHz grade, builds the hand-off views, and then runs the
project's own scripts on the frozen and the ECO'd layouts (scan shift,
four-state reset, utilization, SLVT share, clock insertion and skew, drop
split at both grades, flat timing, kit update margin, the planted ECO, the
spare cells that the ECO must keep and their reach, and every check's bad
inputs). Independent chains run side by side on cores of their own. The
release is `make signoff SIGNOFF_FLAGS=--release`, whose last run is
recorded in runs/13_grade_signoff.rst; `GRADE_SIGNOFF_FLAGS` sets the grade
configurations' flags apart. `make help` lists the flow stages, and
`CLOSURE_PERIOD` the period at which the flow closes.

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
