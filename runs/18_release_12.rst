======================================
Run 18: release run of release 1.2
======================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
``8aac8e1``, with an emptied environment (``PATH`` only), an empty home
folder and its build folder linked to an empty cache folder. It rebuilt
both levels from the RTL to GDS at 833 ps with their spare groups, took
the kit update by ECO on both, ran the sign-off command with its release
bars on all six configurations, proved the planted metal-only ECO on both
kit update layouts, built the hand-off views and ran the project's own
scripts. Every one of its 34 steps passed. It took 3 hours and 1 minute.

1 Databases
===========

The run's databases were compared byte for byte with those of the work-tree
build of run record 17 (flow commit ``f15fc39``). ``final.def`` and
``final.v`` are identical for the partition, the cluster and both kit update
ECOs. Every figure in the six sign-off reports is equal to run record 17's,
except the time that the RTL simulation took.

2 Sign-off
==========

Setup at SS and hold at FF in the func mode, power and drop at SS, as the
sign-off reports of this run give them.

========================  ======  ========  =========  ========  ========  =====  ============
Configuration             Kit     Period    Setup      Hold      Power     Drop   Verdict
========================  ======  ========  =========  ========  ========  =====  ============
``tsc_partition``         base    0.943 ns  +204.2 ps  +8.7 ps   91.1 mW   0.62%  SIGNOFF PASS
``tsc_partition_update``  update  0.943 ns  +188.7 ps  +11.4 ps  91.2 mW   0.62%  SIGNOFF PASS
``tsc_partition_grade``   update  0.833 ns  +78.7 ps   +11.4 ps  97.4 mW   0.68%  SIGNOFF PASS
``tsc_cluster``           base    0.943 ns  +120.8 ps  +12.1 ps  743.3 mW  1.81%  SIGNOFF PASS
``tsc_cluster_update``    update  0.943 ns  +100.7 ps  +11.4 ps  744.6 mW  1.85%  SIGNOFF PASS
``tsc_cluster_grade``     update  0.833 ns  +0.3 ps    +11.4 ps  796.3 mW  2.03%  SIGNOFF PASS
========================  ======  ========  =========  ========  ========  =====  ============

Every report was written with the release bars, and none lists a check as
not run. The comparison with release 1.1, with the cause of each loss, is in
run record 17.

3 Metal-only ECO proof
======================

The planted change of run record 16 was applied again to the kit update
layouts of this run. Its results equal run record 16's.

=======================================  ======================  ======================
Item                                     Partition               Cluster
=======================================  ======================  ======================
Equivalence with the reference           exit 0                  exit 0
Seen to differ from the unpatched        exit 1                  exit 2, points named
``--only frozen``, ``base_layers``       0 changes               0 changes
Cells added, removed, resized, moved     0, 0, 0, 0              0, 0, 0, 0
Nets rerouted                            7                       6
Router violations on the touched nets    0                       0
Setup, hold at 0.943 ns                  +173.1, +11.4 ps        +100.7, +11.4 ps
Setup, hold at 0.833 ns                  +63.1, +11.4 ps         +0.3, +11.4 ps
=======================================  ======================  ======================

4 Steps
=======

The step table of the run, as ``tests/steps.py`` printed it::

   PASS  kit update variant        16.6 s  (build/steps/tech-check.log)
   PASS  partition to GDS         108.3 s  (build/steps/partition-gds.log)
   PASS  partition views           15.1 s  (build/steps/partition-views.log)
   PASS  partition ECO             61.9 s  (build/steps/partition-update.log)
   PASS  partition ECO check        1.6 s  (build/steps/partition-update-check.log)
   PASS  cluster to GDS           714.5 s  (build/steps/cluster-gds.log)
   PASS  cluster views             30.6 s  (build/steps/cluster-hand-off.log)
   PASS  partition sign-off      1634.1 s  (build/steps/signoff-partition.log)
   PASS  cluster ECO              196.7 s  (build/steps/cluster-update.log)
   PASS  cluster ECO check          3.1 s  (build/steps/cluster-update-check.log)
   PASS  partition ECO sign-off  1577.6 s  (build/steps/signoff-partition-update.log)
   PASS  partition grade         1599.3 s  (build/steps/signoff-partition-grade.log)
   PASS  cluster sign-off        4545.5 s  (build/steps/signoff-cluster.log)
   PASS  cluster ECO sign-off    4576.3 s  (build/steps/signoff-cluster-update.log)
   PASS  cluster grade           4593.5 s  (build/steps/signoff-cluster-grade.log)
   PASS  partition metal ECO      253.6 s  (build/steps/partition-metal-proof.log)
   PASS  cluster metal ECO        531.2 s  (build/steps/cluster-metal-proof.log)
   PASS  hand-off views            24.6 s  (build/steps/views.log)
   PASS  planted ECO               31.2 s  (build/steps/eco-planted.log)
   PASS  partition scan shift       3.9 s  (build/steps/scan-sim-partition.log)
   PASS  cluster scan shift        14.9 s  (build/steps/scan-sim-cluster.log)
   PASS  reset, four states        38.3 s  (build/steps/reset-sim.log)
   PASS  utilization and cells      3.5 s  (build/steps/check-utilization.log)
   PASS  SLVT share                 4.7 s  (build/steps/check-slvt.log)
   PASS  partition clock           35.0 s  (build/steps/check-clock-partition.log)
   PASS  cluster clock            250.8 s  (build/steps/check-clock-cluster.log)
   PASS  static drop split          5.8 s  (build/steps/check-ir.log)
   PASS  flat timing              508.1 s  (build/steps/check-flat-timing.log)
   PASS  spare cells               16.1 s  (build/steps/check-spares.log)
   PASS  spare reach               36.6 s  (build/steps/check-spare-reach.log)
   PASS  partition kit update      16.0 s  (build/steps/partition-update-timing.log)
   PASS  cluster kit update        22.4 s  (build/steps/cluster-update-timing.log)
   PASS  own scripts, update     1062.2 s  (build/steps/update-checks.log)
   PASS  rejected inputs          107.3 s  (build/steps/check-rejects.log)
   34 passed, 0 failed

The planted kit update ECO (finding H2) passed in this run without being run
again: three banned SLVT cells were swapped to their twins and a banned
AOI33 was split into a gate and an inverter (0.01% changed). The spare
check found none of the 1,232 spare cells and 224 ties changed by the kit
update ECO, and the spare reach was 25.0 um in the partition and 75.2 um in
the cluster. The own scripts on the ECO'd layouts ran 13 checks with none
failed; the clock check read an insertion of 556.9 ps at SS and 393.1 ps at
FF, and a skew across the cluster of 50.8 ps at SS and 37.2 ps at FF.
``check-rejects`` rejected every bad input, the five bad kit variants among
them, so the failure of run record 17, which came from a copied build
folder, does not recur in an empty one.

5 Timing views, one corner a session
====================================

The level's Liberty views are written one corner a session
(``flow/abstract.tcl``, ``flow/eco_views.tcl``,
``flow/tsc_cluster/partition_views.tcl``), so that the fast view does not
take the slow corner's clock to output and hide hold misses at the
cluster. The views of this run were read to confirm it: the least and
greatest clock-to-output delay (rising, least load and slew) of the
partition's 134 output arcs are given below.

=====================  ====================  ====================  ====================
View                   Slow                  Typical               Fast
=====================  ====================  ====================  ====================
Partition              222.0 to 283.7 ps     159.8 to 204.9 ps     124.1 to 160.8 ps
Partition, kit update  226.5 to 290.2 ps     163.5 to 209.8 ps     127.4 to 165.0 ps
=====================  ====================  ====================  ====================

6 Not run
=========

DRC, LVS, power and drop were not run on the patched metal-only ECO
layouts, which are proofs on copies and not part of the release; the run
signs them off for slack, electrical and the frozen base layers only.
