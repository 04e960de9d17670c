=====================================
Run 14: spare cells in both levels
=====================================

Both levels were built again from the RTL at 833 ps with the spare groups of
specification section 12, then taken through the kit update ECO. Figures
are the flow's own at the stage named, and the own checks' on the routed
layouts.

1 Placement
===========

The first build placed each group at the free row span nearest its target
cell and counted the farthest-point distances from the targets. The stage
reported every cell of the cluster within 41.5 um of a group, but a target
in the centre channel, where the pin rows are kept free for the partitions'
output buffers, had pushed its group 60 um away into a gap, and the routed
reach read 75.8 um. The rule now counts from where each group lands and
takes no cell as a target twice. The stage then reports the real bound.

=========  ======  ===========  ====  ===================  ====================
Level      Groups  Spare cells  Ties  Bound at placement   Routed reach, 95th
=========  ======  ===========  ====  ===================  ====================
Partition  32      352          64    19.4 um              25.0 um, 17.4 um
Cluster    80      880          160   67.6 um              75.2 um, 37.8 um
=========  ======  ===========  ====  ===================  ====================

The cluster's farthest cells are slew buffers in the centre channel between
the column gaps, which has no free row for a group. Its reach keeps 4.8 um
to the 80 um target.

The spare flops first took the scan enable from the port's own net. The
partition's global placement then read -102 ps of setup on the enable's
500 ps budget, with 64 more pins on the port net. Taken from the leaf of the
enable's tree at the nearest flop, the figure was -7.8 ps at global
placement and was met after the tree.

2 Partition
===========

The partition closes at 833 ps with the spares. Its tree spreads 9.6 ps at
SS over 4,131 sinks, the 64 spare flops among them, against 38.9 ps in
release 1.1. The setup repair at placement resized cells and, unlike in
release 1.1, removed none of the global placer's 2,114 timing buffers, so
the routed partition holds 14,863 cells (2,349 um2) against 12,676
(2,198 um2), taps and fill not counted (``make check-utilization``). Of
these, 416 are spare cells and ties.

=============================  ==========  =========  ==========  ============
Partition, flow at 833 ps      Setup (ps)  Hold (ps)  Cells       Placed util.
=============================  ==========  =========  ==========  ============
Release 1.1                    +23.0       +13.4      12,676      56.4%
Spares, first placement rule   +20.5       +7.4       13,417      56.8%
Spares, final placement rule   +29.9       +10.8      14,863      57.4%
=============================  ==========  =========  ==========  ============

The kit update ECO changes no cell of the partition. The scan shift
simulation passes through both chains with 4,113 flops.

3 Cluster
=========

With the release 1.1 clock trunk, the first cluster with spares closed at
the final stage with -67.8 ps of setup at 833 ps and -36.3 ps of hold at FF,
both on the score port. The reference pin of the port budgets, the register
nearest the mean arrival, was now a spare flop 8.7 ps earlier at FF, and
the east tap's tree was one level deeper. The kit update ECO left -46.3 ps
of hold on ``score_tready``. The trunk fed from the middle of the channel
(run record 15) was taken, and with it the cluster closes. The table below
gives the flow's figures (the ECO's with the update's extraction).

===================================  ==========  =========  ============
Cluster at 833 ps                    Setup (ps)  Hold (ps)  ECO changes
===================================  ==========  =========  ============
Release 1.1, frozen                  -30.6       +9.8       n/a
Release 1.1, kit update ECO          -0.5        +6.1       302
Spares, release 1.1 trunk, frozen    -67.8       -36.3      n/a
Same, kit update ECO                 -2.1        -46.3      639
Spares, trunk from the middle        +2.6        +12.1      n/a
Same, kit update ECO                 +0.1        +11.4      2
Slew repair at the final stage       +2.6        +12.1      n/a
Same, kit update ECO                 +0.1        +11.4      1
===================================  ==========  =========  ============

The last two rows are the layouts that are signed off (run record 17).

The kit update ECO's hold repair first buffered the scan inputs of two spare
flops, and the spare check failed. dont_touch on the spare flops does not
keep the repair off their pins, so the stage now takes such buffers off
again and leaves the hops to sign-off. The spare check then passes with 880
spare cells and 160 ties unchanged. The scan shift simulation passes
through all 20 chains with 38,629 flops.

4 Not run here
==============

Sign-off of both levels is in run record 17. The release run from a clean
checkout was not made in this run.
