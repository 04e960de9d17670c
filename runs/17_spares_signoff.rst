=========================================
Run 17: sign-off of release 1.2
=========================================

Both levels were built from the RTL with the spare groups and the clock
trunk of run records 14 and 15, and the kit update was taken by ECO. The
sign-off command then ran whole on all six configurations from the work
tree, with ``--record``, so that ``runs/signoff.csv`` holds their figures.
The flow scripts of the layouts are those of commit ``f15fc39``, and later
commits change no input of a layout stage.

1 Slew of the frozen cluster
============================

The first sign-off of the frozen cluster failed its electrical check on one
pin: the reset bypass net, from one BUFx3 in the middle gap to the column
resets and a far repair buffer, read 476 ps of slew at SS against 320 ps.
The final stage had read 354 ps there and has no slew repair of its own.
It now takes the kit update ECO's strong buffer half way along the route
(``flow/slew_buffers.tcl``). The final stage then leaves no slew miss, and
the kit update ECO adds one buffer, on a net that misses under the update.

2 Results
=========

The table below compares each configuration with the release 1.1 run,
setup at SS and hold at FF in the func mode, power and drop at SS.

========================  ========  ==================  ================  ==================  ==============  ============
Configuration             Period    Setup 1.1 / 1.2     Hold 1.1 / 1.2    Power 1.1 / 1.2     Drop 1.1 / 1.2  Verdict 1.2
========================  ========  ==================  ================  ==================  ==============  ============
``tsc_partition``         0.943 ns  +185.4 / +204.2 ps  +11.4 / +8.7 ps   90.9 / 91.1 mW      0.62 / 0.62%    SIGNOFF PASS
``tsc_partition_update``  0.943 ns  +170.4 / +188.7 ps  +14.5 / +11.4 ps  91.0 / 91.2 mW      0.62 / 0.62%    SIGNOFF PASS
``tsc_partition_grade``   0.833 ns  +60.4 / +78.7 ps    +14.5 / +11.4 ps  97.2 / 97.4 mW      0.68 / 0.68%    SIGNOFF PASS
``tsc_cluster``           0.943 ns  +90.5 / +120.8 ps   +9.1 / +12.1 ps   741.1 / 743.3 mW    1.62 / 1.81%    SIGNOFF PASS
``tsc_cluster_update``    0.943 ns  +119.9 / +100.7 ps  +5.4 / +11.4 ps   742.3 / 744.6 mW    1.65 / 1.85%    SIGNOFF PASS
``tsc_cluster_grade``     0.833 ns  +9.9 / +0.3 ps      +5.4 / +11.4 ps   793.9 / 796.3 mW    1.81 / 2.03%    SIGNOFF PASS
========================  ========  ==================  ================  ==================  ==============  ============

The kit update ECO changes no cell of the partition and adds one buffer to
the cluster (0.004% of its cells, against 1.02% in release 1.1), and the
spare check finds no spare changed. The losses and their causes are given
below.

- Partition hold, 2.7 to 3.1 ps. The worst hold path is still a document
  register into a bank macro's data pin, which the flow pads to its margin
  on its own extraction. The spare groups changed the placement and the
  tree (13.2 ps of skew at SS against 19.6 ps), and the padding fell
  3 ps shorter on that bus.
- Partition power, 0.2 mW. The routed partition holds 14,863 cells
  against 12,676 (run record 14), of which 416 are spare cells and ties.
- Cluster drop, 0.19 to 0.20 points. The trunk fed from the middle puts the
  two column drivers of a side and a trunk node into the gap beside the
  middle (run record 15), and the worst drop now sits at ``clock_column_0``
  in that gap (1.81% at 1.06 GHz). The split of 0.8% and 2.2% still holds.
- Cluster setup on the update at 0.943 ns, 19.2 ps. The worst path is the
  shift mode's reset bound (``rst_n`` to the east reset's bypass, 900 ps),
  through the reset bypass net that the final stage now buffers for slew.
- Cluster setup at the grade, 9.6 ps, to +0.3 ps. The worst path is now the
  longest broadcast hop, from the head registers
  (``u_broadcast.head_tree_data``) to column 3's registers. With the trunk
  fed from the west end, the east taps clocked late and lent that hop time.
  Fed from the middle, they clock with the rest, and the hop keeps 0.3 ps.
  The score port, for which the trunk was changed, no longer holds the
  worst path at either corner.
- Cluster drop at the grade, 0.22 points, to 2.03%, with the same cause as
  at 1.06 GHz. The cluster's share of the split is 2.2%.

3 Own scripts
=============

The project's own scripts ran on the frozen and the ECO'd layouts, the
update's set at 833 ps (``make update-checks``, 13 run, 0 failed). Their
figures are given below.

==================================  ===================================  ===================================
Check                               Frozen layouts, 943 ps               ECO'd layouts, 833 ps
==================================  ===================================  ===================================
Flat timing, func, setup / hold     +116.0 / +10.8 ps                    +0.3 / +11.4 ps
Partition clock, insertion / skew   191.9 / 13.2 ps at SS                197.5 / 12.4 ps at SS
Cluster clock, insertion / skew     531.1 / 50.8 ps at SS, 36.9 at FF    556.9 / 50.8 ps at SS, 37.2 at FF
Drop split, partition / cluster     0.62% / 1.81%                        0.68% / 2.03%, with planning power
                                                                         0.73% / 2.15%, together 2.88%
Spare check                         pass, 0 spares changed               pass
Spare reach, partition / cluster    25.0 / 75.2 um                       25.0 / 75.2 um
Scan shift                          4,113 and 38,629 flops, pass         pass
Four-state reset, SLVT, cells       pass                                 pass
==================================  ===================================  ===================================

The planted kit update ECO (finding H2) now plants its own cells in filler
space: 3 cells swapped to their twins and 1 split, nothing banned left. The
planted metal-only ECO is in run record 16. Every check's bad input was
rejected but one: the variant check passed its bad M8 rules in the work
tree, whose technology set-up had been copied from another build folder and
still named that folder's rules, so the bad copy was never read. Run in an
empty build folder at the same commit, ``make tech-check-rejects`` rejects
all five bad variants.

4 Not run
=========

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout was not run
for release 1.2 in this run, so release 1.2 was not yet released. The
cluster's figures here come from whole runs. The release run was made
later, at commit ``8aac8e1``, and passed (run record 18).
