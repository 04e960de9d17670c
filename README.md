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

**Release 1.4 (commit `56c1a4e`) adds revision C of the cluster, which
keeps STATUS busy set while two tiles share the score egress, taken in the
metal layers alone on revision B's layout.** The patch of three spare gates
and one spare flop was derived by script from the patched RTL and routed
with every other wire held. `make signoff SIGNOFF_FLAGS=--release` on a
clean clone of commit `56c1a4e` gave SIGNOFF PASS with the release bars on
all ten configurations, revision C's two among them, and passed 44 of its
46 steps (run record 23). The steps that failed are the reach of the spares
that revisions B and C leave free, 95.8 um and 101.2 um against the 80 um
target (finding L4), so release 1.4 is not signed off in full.

**Release 1.3 (commit `dc474c7`) adds revision B of the cluster, a change
of its APB register block taken in the metal layers alone on the layout
that is taped out.** REVISION at 0x018 reads 1, and a write to a read-only
register completes with `apb_pslverr`. The patch of 11 spare gates was
derived by script from the patched RTL and routed with every other wire
held. `make signoff SIGNOFF_FLAGS=--release` on a clean clone of commit
`dc474c7` gave SIGNOFF PASS with the release bars on all eight
configurations, revision B's two among them, and passed 39 of its 40 steps
(run record 21). The step that failed is the reach of the spares that
revision B leaves free, 95.8 um against the 80 um target (finding L4), so
release 1.3 is not signed off in full.

**Release 1.2 (commit `8aac8e1`) puts spare cells into the base layers of
both levels and adds a metal-only ECO stage; it is signed off.** Both
levels were rebuilt at 833 ps with 32 and 80 spare groups, the cluster's
clock trunk now runs from the middle of the channel, and the kit update was
taken by ECO again. `make signoff SIGNOFF_FLAGS=--release` on a clean clone
of commit `8aac8e1` passed all 34 steps in one run (run record 18): SIGNOFF
PASS with the release bars on all six configurations, the spare check and
the spare reach, and the planted metal-only ECO proved on both kit update
layouts. Its databases are byte-identical to the work-tree build of run
record 17 (flow commit `f15fc39`, the last commit that changes a layout
stage).

## Release 1.4

Revision C mends STATUS busy, which read 0 while the beats of a tile still
waited once the next tile's drain had begun behind them (interface sections
6.2, 6.4 and 8, specification section 15). The core's status logic counts
the tiles in the egress in two bits, and the new bit stands in a spare flop.
Revision B's RTL, testbench and flow stay as they are, and
`eco/revision_c/` holds the RTL patch, the testbench patch and the design
description of the patched copy, which make builds under
`build/revision_c/` on top of revision B's patches. `flow/eco_derive.py`
derives the metal patch against revision B's netlist, and the metal-only
stage makes it on a copy of revision B's layout in `build/tsc_cluster_revc/`.
REVISION reads 1 in revisions B and C, so software cannot tell them apart
by a register (finding L6), and a driver that waits for every score counts
TILES.

![Revision C's patch](runs/tsc_cluster_revc.png)

The picture shows the four used spares and the 12 rerouted nets in the west
strip (`make revision-c-image`). The table below gives revision C's
targets from the release run at commit `56c1a4e` (run record 23), and the
patch's own figures from the work-tree build of the same databases (run
record 22).

| Target | Limit | Revision C |
|---|---|---|
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0 |
| Nets rerouted | at most the stage's 12 touched nets | 12 |
| Changed registers, each proved | an added register on a spare flop | 2 (`egress_q`, `egress_second_q` on `spare_g30_flop_0`) |
| Patch, spares used | | 3 gates and 1 flop on spares of groups g30 and g54, at most 25.5 um away |
| Worst routed slew of the patch at SS | 320 ps | 255.6 ps |
| Setup at SS, 0.943 ns and 0.833 ns | >= 0 | +100.6 ps, +0.259 ps |
| Least setup and hold through the patch at 0.833 ns | >= 0 | +40.6 ps, +30.4 ps |
| Hold at FF | >= 0 | +11.4 ps |
| Power at SS, 0.943 ns and 0.833 ns | | 744.6 mW, 796.3 mW |
| Static IR drop at SS | 3% | 1.85%, 2.03% at the grade |
| DRC, LVS, equivalence with the patched RTL | clean | clean, match, 5,629 registers proved |
| Coverage, mutants caught | 90%; 85% and 70% | 100%; 26 of 30 and 16 of 20 |
| STATUS busy with two tiles in the drain | 1 until the last beat | 0x0000_000C, then 0x0000_0004 (`stalls` run) |
| Reach of the spares left free | 80 um | 101.2 um, missed (finding L4) |

Every worst path of revision C is revision B's. The grade's setup falls
from +0.263 to +0.259 ps on the broadcast hop of finding L3, and every other
timing, power and drop figure above equals revision B's in the same run. Release 1.4 is
rebuilt from its own commit: check out `56c1a4e`, link `build/` to an empty
folder and run `make signoff SIGNOFF_FLAGS=--release`.

## Release 1.3

Revision B changes the cluster's APB register block (interface sections 6.1
to 6.4, specification section 14). Software tells the revisions apart by one
read of 0x018, which errs on revision A and returns 1 on revision B, and
the two revisions differ in metal layers only (integration notes, section
12). Revision A's RTL, testbench and flow stay as they are, and
`eco/revision_b/` holds the RTL patch, the testbench patch and the design
description of the patched copy, which make builds under
`build/revision_b/`. `flow/eco_derive.py` derives the metal patch from the
copy's synthesis, and the metal-only stage makes it on a copy of the kit
update ECO's layout in `build/tsc_cluster_revb/`.

![Revision B's patch](runs/tsc_cluster_revb.png)

The picture shows the used spares and the 25 rerouted nets in the
south-west corner (`make revision-b-image`). The table below gives revision
B's targets from the release run at commit `dc474c7` (run record 21), and
the patch's own figures from the work-tree build of the same databases (run
records 19 and 20).

| Target | Limit | Revision B |
|---|---|---|
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0 |
| Nets rerouted | at most the stage's 25 touched nets | 25 |
| Changed registers, each proved | no new register | 2 (`error_q`, `read_data_q[0]`) |
| Patch, spares used | | 11 gates on 11 spares of groups g01 and g30, at most 38.7 um away |
| Worst routed slew of the patch at SS | 320 ps | 165.3 ps |
| Setup at SS, 0.943 ns and 0.833 ns | >= 0 | +100.6 ps, +0.263 ps |
| Hold at FF | >= 0 | +11.4 ps |
| Power at SS, 0.943 ns and 0.833 ns | | 744.6 mW, 796.3 mW |
| Static IR drop at SS | 3% | 1.85%, 2.03% at the grade |
| DRC, LVS, equivalence with the patched RTL | clean | clean, match, 5,629 registers proved |
| Coverage, mutants caught | 90%; 85% and 70% | 100%; 26 of 30 and 16 of 20 |
| Reach of the spares left free | 80 um | 95.8 um, missed (finding L4) |

The comparison with revision A below takes both from the release run.
Every worst path of revision B is revision A's, and the flat timing of the
`clk` group is equal for both revisions at both periods (run record 20).

| Configuration | Period | Setup A / B | Hold A / B | Power A / B | Drop A / B |
|---|---|---|---|---|---|
| `tsc_cluster_update` / `tsc_cluster_revb` | 0.943 ns | +100.7 / +100.6 ps | +11.4 / +11.4 ps | 744.6 / 744.6 mW | 1.85 / 1.85% |
| `tsc_cluster_grade` / `tsc_cluster_revb_grade` | 0.833 ns | +0.264 / +0.263 ps | +11.4 / +11.4 ps | 796.3 / 796.3 mW | 2.03 / 2.03% |

The release run rebuilt both levels from the RTL, took the kit update and
revision B by ECO, and signed off all eight configurations with the release
bars. Its databases are byte-identical to the work tree's, and revision A's
six reports give the figures of release 1.2. Release 1.3 is rebuilt from its
own commit: check out `dc474c7`, link `build/` to an empty folder and run
`make signoff SIGNOFF_FLAGS=--release`.

Release 1.2 is rebuilt from its own commit: check out `8aac8e1`, link
`build/` to an empty folder and run `make signoff SIGNOFF_FLAGS=--release`.

## Release 1.2

The spare groups, each of eleven spare cells and two tie cells in one row,
are placed after global placement and spread by the farthest-point rule
over the placed logic (specification section 12). The spare flops are
clocked by `clk`, scanned and balanced with the other flops. The metal-only
ECO stage maps a patch onto the nearest free spares of the kit update ECO's
layout and routes only the touched nets, with every other net held as
special wiring (specification section 13). The table below gives the spare
figures of the release run, which equal those of the work-tree build.

| Figure | Partition | Cluster |
|---|---|---|
| Groups, spare cells, ties | 32, 352, 64 | 80, 880, 160 |
| Share of placed cells, taps not counted (counted) | 2.4% (1.97%) | 3.2% (2.30%) |
| Spare reach, maximum and 95th percentile (limit) | 25.0 um, 17.4 um (40 um) | 75.2 um, 37.8 um (80 um) |
| Spares changed by the kit update ECO | 0 | 0 |
| Spare flops in the scan chains | 64 | 160 |
| Cells with spares and ties, without | 14,863, 14,447 | 27,385, 26,345 |
| Planted metal-only ECO: equivalence, base layers, routing | exit 0, unchanged, clean | exit 0, unchanged, clean |

`make signoff SIGNOFF_FLAGS=--release` was run on a clean clone of commit
`8aac8e1` with an emptied environment and an empty home folder (run record
18). It rebuilt both levels from the RTL to GDS, took the kit update by ECO,
signed off all six configurations with the release bars, proved the
planted metal-only ECO on both levels and ran every own script, and each
of its 34 steps passed, the planted kit update ECO of finding H2 among
them. Release 1.2 is rebuilt from its own commit: check out `8aac8e1`, link
`build/` to an empty folder and run `make signoff SIGNOFF_FLAGS=--release`.

The table below compares the sign-off figures of the release 1.2 run with
those of the release 1.1 run; they equal the work-tree runs of run record
17.

| Configuration | Period | Setup 1.1 / 1.2 | Hold 1.1 / 1.2 | Power 1.1 / 1.2 | Drop 1.1 / 1.2 | Verdict 1.2 |
|---|---|---|---|---|---|---|
| `tsc_partition` | 0.943 ns | +185.4 / +204.2 ps | +11.4 / +8.7 ps | 90.9 / 91.1 mW | 0.62% / 0.62% | SIGNOFF PASS |
| `tsc_partition_update` | 0.943 ns | +170.4 / +188.7 ps | +14.5 / +11.4 ps | 91.0 / 91.2 mW | 0.62% / 0.62% | SIGNOFF PASS |
| `tsc_partition_grade` | 0.833 ns | +60.4 / +78.7 ps | +14.5 / +11.4 ps | 97.2 / 97.4 mW | 0.68% / 0.68% | SIGNOFF PASS |
| `tsc_cluster` | 0.943 ns | +90.5 / +120.8 ps | +9.1 / +12.1 ps | 741.1 / 743.3 mW | 1.62% / 1.81% | SIGNOFF PASS |
| `tsc_cluster_update` | 0.943 ns | +119.9 / +100.7 ps | +5.4 / +11.4 ps | 742.3 / 744.6 mW | 1.65% / 1.85% | SIGNOFF PASS |
| `tsc_cluster_grade` | 0.833 ns | +9.9 / +0.3 ps | +5.4 / +11.4 ps | 793.9 / 796.3 mW | 1.81% / 2.03% | SIGNOFF PASS |

Each loss has its cause in run record 17. The grade's setup of the cluster
falls to +0.3 ps on the longest broadcast hop, which had taken time from the
late east taps of the old trunk, while the worst hold at the grade rises
from +5.4 to +11.4 ps and leaves the score port. The cluster's drop rises by about 0.2 points, because
the column drivers of each side now stand together in the gap beside the
middle. The partition's hold falls by about 3 ps on its document bus into
the bank macros, and the kit update ECO changes 1 cell of the cluster
(0.004%) where release 1.1 changed 302.

## Release 1.1

`make signoff SIGNOFF_FLAGS=--release` was run on a clean clone of commit
`6485782` with an empty home folder (run record 13). It rebuilt both levels
from the RTL to GDS at 833 ps, took the kit update by ECO on both, and gave
SIGNOFF PASS with the release bars on all six configurations:
`tsc_partition`, `tsc_partition_update` and `tsc_partition_grade`,
`tsc_cluster`, `tsc_cluster_update` and `tsc_cluster_grade`. Its databases
were byte-identical to the work tree's. Each cluster report counts its
partitions with the power of the partition run that its configuration
names. Release 1.1 is rebuilt from its own commit: check out `6485782`,
link `build/` to an empty folder and run `make signoff
SIGNOFF_FLAGS=--release`.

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

The figures come from the release 1.4 run at commit `56c1a4e` (run record
23), whose revision A reports and clock checks equal those of the release
1.2 and 1.3 runs (run records 18 and 21): the 1.06 GHz columns are the frozen layouts on the
base kit, the 1.20 GHz columns the ECO'd layouts on the updated kit. Slack
is sign-off's, extracted, at the slow corner for setup and the fast corner
for hold, in the func mode. Power and drop are at SS, where the targets
stand. Insertion and skew are the project's clock check's, port skew
sign-off's.

| Target | Limit | Partition, 1.06 GHz | Partition, 1.20 GHz | Cluster, 1.06 GHz | Cluster, 1.20 GHz |
|---|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | >= 0 | +204.2 ps at 0.943 ns | +78.7 ps at 0.833 ns | +120.8 ps at 0.943 ns | +0.3 ps at 0.833 ns |
| Hold at FF, 10 ps uncertainty | >= 0 | +8.7 ps | +11.4 ps | +12.1 ps | +11.4 ps |
| Partition's minimum period at its clock pin | <= period | | | met | met at 0.833 ns |
| Modes func and shift (100 MHz), APB 100 MHz asynchronous | met | both pass | both pass | both pass | both pass |
| Clock insertion from the cluster `clk` pin, at SS | <= 595 ps | 191.9 ps inside the partition | 197.5 ps | 531.1 ps | 556.9 ps |
| Clock skew at SS | <= 80 ps partition, <= 100 ps cluster | 13.2 ps | 12.4 ps | 50.8 ps, port skew 12.7 ps | 50.8 ps, port skew 14.8 ps |
| Port budgets (tree, document, score, APB) | 375, 470, 425, 5,000 ps | own budgets from the channel, met | met | met | met |
| Partition shape, starting utilization | near-square, 52% | 127.44 um square, 52.1% | same layout | | |
| Die area | 15,400 to 16,600 um2; <= 173,000 um2 | 16,241 um2 | 16,241 um2 | 168,804 um2 | 168,804 um2 |
| Cluster outline and channels | 2:1, <= 12 um | | | 581.04 x 290.52 um, 11.88 um | same layout |
| Routing layers | M1-M6 / M1-M7, M8-M9 power | M1-M6 | M1-M6 | M1-M7, supply pins on M9 | same |
| Static IR drop at SS, shared 0.8% + 2.2% | 3% | 0.62% | 0.68% | 1.81% | 2.03% |
| Power at SS (sign-off, workload at the period) | | 91.1 mW | 97.4 mW | 743.3 mW | 796.3 mW |
| Tile interval for 512 documents | <= 64T + 4,200 | | | 64T + 4,128 | 64T + 4,128 |
| DRC, LVS, routing | clean | clean | clean | clean | clean |
| Kit update ECO (banned cells, +15% wire capacitance, <= 5% changed) | all targets | | no change | | 0.004% changed (1 buffer added); at 0.943 ns setup +100.7 ps, hold +11.4 ps, drop 1.85% |
| Spare cells, reach | >= 2% of placed cells; 40 um, 80 um | 2.4% (1.97% with taps), 25.0 um | unchanged by the ECO | 3.2% (2.30% with taps), 75.2 um | unchanged by the ECO |

The requirements estimate the cells; the specification corrects the plan
from the synthesized counts (section 8.3). The table below gives the
estimate, the corrected plan and the measured count of the routed frozen
layouts of release 1.2, with the spare cells and ties and without them.

| Cells | Estimate | Corrected plan | Measured (routed), with spares | Without spares |
|---|---|---|---|---|
| Partition | 22,000 | 12,800 | 14,863 | 14,447 |
| Top-level logic | 14,000 | 29,300 | 27,385 | 26,345 |
| Cluster at P = 8 | about 190,000 | about 131,000 | 146,289 | 141,921 |

## Status

Closed: specification with the 1.20 GHz grade (section 11), the spare cells
(section 12), the metal-only ECO (section 13), revision B (section 14) and
revision C (section 15), interface with all three revisions, design review
(doc/, with the review findings F1 to F13, G1 to G5, H1, H2, K1 to K5, M1 to
M4, L1 to L7 and P1 to P15),
the reference model, the RTL of both levels, the self-checking
testbench (12 runs, 100% of lines and branches), constraints of both modes
and both grades, synthesis, floorplans, power grids, clock trees, routing,
GDS and hand-off views of both levels, spare groups in both levels with
their check and reach, the kit update ECO of both levels, the metal-only
ECO stage proved on both levels, scan chains with their shift simulation,
the four-state reset simulation, a directed bench of a tile's first tree
sent after its documents with its bad input (`make first-tree`, `make
first-tree-rejects`), flat timing, the clock and drop-split checks, the
strict equivalence of the partition, and the kit variant check.
Of revision B: the RTL and testbench patches, the derived metal patch with
its drive check and bad input, the metal-only ECO with no cell changed, its
views, and its own checks but the reach. Of revision C: the same, with the
added register on a spare flop, the far-leaf rule of the derivation, the
path check through every patched net and their bad inputs, and sign-off at
both periods with the release bars.

Open:

- Release 1.4 is not signed off in full: its release run at commit
  `56c1a4e` gave SIGNOFF PASS on all ten configurations and failed two own
  steps, the spare reach of revisions B and C (run record 23).
- Release 1.3 is not signed off in full: its release run at commit
  `dc474c7` gave SIGNOFF PASS on all eight configurations and failed one
  own step, the spare reach of revision B (run record 21).
- L4: the spares left free by revision B reach the cells beside the APB
  block at 95.8 um, and those left by revision C at 101.2 um, against the
  80 um target of the frozen layouts, and `make revision-b-spare-reach` and
  `make revision-c-spare-reach` fail. Both stand in `signoff/pending` and
  stay open until a base-layer change adds spares there.
- L6: REVISION reads 1 in revisions B and C, so software cannot tell from a
  register whether busy holds through overlapping drains. Revision C
  changes the busy state alone, and a driver counts TILES instead.
- L1: the spare flops are clocked by `clk`, so a `pclk` register fix that
  needs state cannot be made in metal without taking a core spare out of
  its chain. Revision B needs none. Open until a base-layer change.
- L2: the partition's spare share is 1.97% counted with tap cells. Open
  until a base-layer change.

Not run: DRC, LVS, power and drop on the planted metal-only ECO layouts,
which are proofs on copies; they are signed off for slack, electrical and
the frozen base layers only.

Weaknesses that stay:

- The cluster's setup at the grade is +0.3 ps at SS, on the longest
  broadcast hop into column 3, which the old trunk's late east taps had
  helped (run record 17). Any metal change must be timed on `clk` paths
  (finding L3); revision B leaves it at +0.263 ps.
- Counted with its tap cells, the partition's spare share is 1.97%, below
  2%; without the taps, which hold no logic, it is 2.4%. The cluster's is
  2.30% with taps and 3.2% without.
- The cluster's spare reach is 75.2 um against 80 um: the centre channel
  has no free row for a group, and its slew buffers between the gaps are
  the farthest cells.
- A metal-only patch names nets and instances of one synthesized netlist;
  a new synthesis can rename them, so a patch is written against the
  netlist that it is applied to. The stage maps each gate to the nearest
  free spare and does not look at timing.
- The frozen cluster meets 1.06 GHz only: its hold pads are judged at
  943 ps, and the kit update's ECO takes those on paths short of setup at
  833 ps off again. The grade is signed off on the ECO'd layout.
- Four of the cluster's 30 mutants survive sign-off's bench (86.7%, bar
  85%). Two are inverted write clocks that only bound checks in `make
  bench-checks` catch; the reasons are in doc/design_review.rst.
- The cluster testbench does not see a tile's first tree start before
  its last beat has landed. The directed bench in `make first-tree` does,
  by the start cycle and by HOLDS, and `make ci` runs it, but sign-off's
  bench and mutant steps run the cluster testbench alone (specification
  section 9).
- The partition's least input delay stays 0, so about 670 hold buffers sit
  behind its input ports (run record 12); a 10 ps minimum removed 55 of
  them.
- Every figure through an SRAM macro rests on typical-only views and is an
  estimate.
- Revision B's testbench patch has three weaknesses (specification 14.2):
  its checks of an unchanged value and of a good write have not been seen
  to catch a fault, the first access after `rst_n` is not placed in an
  exact cycle, and the APB reset in test mode has no revision B checks.
- The patch derivation compares 214 registers with more than 20 leaves on
  random patterns only. Sign-off's equivalence check proves every register
  of revision B's layout against the revised synthesis.
- The metal-only stage maps each gate to the nearest free spare and cannot
  be told to pass a group over, so a patch cannot spare the reach of a
  region (finding L4).
- The patch derivation counts gates and does not time them. Only a leaf
  farther than 200 um from its register is held to the root gate of its
  cone (finding L5), and the path check through the patched nets at both
  periods stands behind it. Revision C's least setup slack through its
  patch is 40.6 ps at 833 ps.
- Revision C's testbench check cannot see the second tile's drain start and
  waits a fixed 300 cycles for it, holds one setting and one seed, and does
  not check the cycle in which busy falls (specification 15.2).
- Revision C's spare flop `spare_g30_flop_0` captures the second egress bit,
  so a scan pattern set for revision B must be generated again (finding
  L7).

## Using it

The test command, which CI runs:

    make ci

`make signoff` rebuilds both levels from a clean checkout to GDS, closing
them at 833 ps, checks the kit update's set-up against the installed kit,
runs the sign-off command on the frozen layouts at 1.06 GHz, takes the kit
update by ECO on both levels and signs the ECO'd layouts off at 1.06 GHz
and at the 1.20 GHz grade, proves the planted metal-only ECO on both ECO'd
levels, takes revision B and then revision C metal-only and signs each off
at both periods,
builds the hand-off views, and then runs the project's own scripts
on the frozen and the ECO'd layouts (scan shift, four-state reset,
utilization, SLVT share, clock insertion and skew, drop split at both
grades, flat timing, kit update margin, the planted ECO, the spare cells
that the ECO must keep and their reach, the own checks of revisions B and
C, and every check's bad inputs).
Independent chains run side by side on cores of their own. The release is
`make signoff SIGNOFF_FLAGS=--release`, whose last run is recorded in
runs/23_release_14.rst; `GRADE_SIGNOFF_FLAGS` sets the grade
configurations' flags apart. `make help` lists the flow stages, and
`CLOSURE_PERIOD` the period at which the flow closes. A metal-only change
is made by `make partition-metal-eco` or `make cluster-metal-eco` with
`METAL_PATCH_tsc_partition` or `METAL_PATCH_tsc_cluster` naming the patch
(specification section 13). `make revision-b` builds revision B from the
patches in `eco/revision_b/` (specification section 14), `make revision-c`
builds revision C on it from the patches in `eco/revision_c/`
(specification section 15), and `make ci` runs the bench of both patched
copies.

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
| eco/ | patches and design descriptions of revisions B and C |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout pictures, recorded figures |
| tests/ | landing checks, the project's own scripts, bound invariant checks, a directed bench |
