======================================
Run 21: release run of release 1.3
======================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
``dc474c7``, with an emptied environment (``PATH`` only), an empty home
folder and its build folder linked to an empty cache folder. It rebuilt
both levels from the RTL to GDS, took the kit update by ECO on both, took
revision B metal-only on the kit update ECO's cluster, ran the sign-off
command with its release bars on all eight configurations, proved the
planted metal-only ECO on both levels, built the hand-off views and ran the
project's own scripts. 39 of its 40 steps passed; the one that failed is
the reach of the spares that revision B leaves free (finding L4). It took
2 hours and 34 minutes.

A first release run, on commit ``aa83a9f``, was stopped 35 minutes in
when revision B's parasitics were found to come from the router's own
extraction (run record 20). Commit ``dc474c7`` changes only that recipe.

1 Databases
===========

``final.def`` and ``final.v`` of the partition, the cluster, both kit
update ECOs and revision B are byte-identical to those of the work-tree
build of run records 19 and 20, and so are the patched copy's synthesis and
the derived patch. The release 1.2 layouts are rebuilt unchanged: every
figure of revision A's six configurations equals run record 18's.

2 Sign-off
==========

Setup at SS and hold at FF in the func mode, power and drop at SS, as the
sign-off reports of this run give them. Every report was written with the
release bars, and none lists a check as not run.

==========================  ======  ========  =========  ========  ========  =====  ============
Configuration               Kit     Period    Setup      Hold      Power     Drop   Verdict
==========================  ======  ========  =========  ========  ========  =====  ============
``tsc_partition``           base    0.943 ns  +204.2 ps  +8.7 ps   91.1 mW   0.62%  SIGNOFF PASS
``tsc_partition_update``    update  0.943 ns  +188.7 ps  +11.4 ps  91.2 mW   0.62%  SIGNOFF PASS
``tsc_partition_grade``     update  0.833 ns  +78.7 ps   +11.4 ps  97.4 mW   0.68%  SIGNOFF PASS
``tsc_cluster``             base    0.943 ns  +120.8 ps  +12.1 ps  743.3 mW  1.81%  SIGNOFF PASS
``tsc_cluster_update``      update  0.943 ns  +100.7 ps  +11.4 ps  744.6 mW  1.85%  SIGNOFF PASS
``tsc_cluster_grade``       update  0.833 ns  +0.3 ps    +11.4 ps  796.3 mW  2.03%  SIGNOFF PASS
``tsc_cluster_revb``        update  0.943 ns  +100.6 ps  +11.4 ps  744.6 mW  1.85%  SIGNOFF PASS
``tsc_cluster_revb_grade``  update  0.833 ns  +0.3 ps    +11.4 ps  796.3 mW  2.03%  SIGNOFF PASS
==========================  ======  ========  =========  ========  ========  =====  ============

The worst path of each mode and corner is the same in revision B as in
revision A, and its slack moves by at most 0.07 ps. The lines below are
from the slack items of ``tsc_cluster_grade`` and ``tsc_cluster_revb_grade``:

.. code-block:: text

   setup/func/SS  0.000264 ns (at least 0), u_broadcast.head_tree_data[126]$_DFF_P_/QN to u_broadcast.g_column[3]...
   setup/func/SS  0.000263 ns (at least 0), u_broadcast.head_tree_data[126]$_DFF_P_/QN to u_broadcast.g_column[3]...
   hold/func/FF   0.01143 ns (at least 0), spare_g24_flop_1/QN to spare_g48_flop_0/SI

The table below gives revision B's own items from its two reports.

==========================================  ===============================  ===============================
Item                                        ``tsc_cluster_revb``             ``tsc_cluster_revb_grade``
==========================================  ===============================  ===============================
Cells added, removed, moved, resized        0, 0, 0, 0                       0, 0, 0, 0
Nets rerouted (goal at most 25)             25                               25
Frozen base layers, pins, ports, outline    0 changes                        0 changes
Equivalence with the revised synthesis      5,629 of 5,629 registers proved  5,629 of 5,629 registers proved
Coverage of lines and branches              590 of 590, 204 of 204           590 of 590, 204 of 204
Mutants caught                              26 of 30, 16 of 20               26 of 30, 16 of 20
Worst slew (limit 320 ps)                   314.6 ps at ``remap27457/B2``    314.6 ps at ``remap27457/B2``
==========================================  ===============================  ===============================

The eight surviving mutants are of the same kinds as revision A's, which
the review table answers. The worst slew is revision A's pin, which the
patch does not touch.

3 Own scripts on revision B
===========================

``make revision-b-checks`` passed all eight checks. The ``clk`` group of
the flat timing equals the work tree's of run record 20 (setup +110.3 ps
and +0.3 ps at SS, hold +11.4 ps at FF, at 943 and 833 ps). The drop split
is 2.47% of 3% at 943 ps and 2.88% at the grade, and the patch's greatest
routed load rises 0.02 fF over its estimate. The reach step failed as in
run record 20:

.. code-block:: text

   REACH FAIL: tsc_cluster: distance to a free aoi22 spare 95.8 um at input11953, over 80 um (308 cells over)

``check-rejects`` rejected every bad input, the three of revision B among
them:

.. code-block:: text

   derive: no free spare of kind ao21 for a gate of u_apb_regs.read_data_q[0]$_DFF_P_: all 80 spares of this kind are in use
   rejects build/checks/revision_b/rejects/rewired.def: SPARES FAIL: tsc_cluster: spare_g00_ao21_0 pin A1 on _00001_, was spare_g00_tie_1_lo
   rejects tests/cases/patch_drive_low.rpt: LOADS FAIL: eco_read_data_q0_6 routed load 5.56 fF over its drive limit 1.00 fF

The planted metal-only ECO of the cluster and revision B were built in one
build folder, each in its own, and both passed (finding M2). The hand-off
views of revision B (GDS, LEF, netlist, SPEF and Liberty of three corners,
SDC of both modes) were written to ``build/views/tsc_cluster_revb/`` beside
revision A's.

4 Steps
=======

The step table of the run, as ``tests/steps.py`` printed it::

   PASS  kit update variant         9.6 s  (build/steps/tech-check.log)
   PASS  partition to GDS          66.9 s  (build/steps/partition-gds.log)
   PASS  partition views            9.8 s  (build/steps/partition-views.log)
   PASS  partition ECO             39.8 s  (build/steps/partition-update.log)
   PASS  partition ECO check        1.0 s  (build/steps/partition-update-check.log)
   PASS  cluster to GDS           429.6 s  (build/steps/cluster-gds.log)
   PASS  cluster views             17.1 s  (build/steps/cluster-hand-off.log)
   PASS  partition sign-off      1103.6 s  (build/steps/signoff-partition.log)
   PASS  cluster ECO              144.0 s  (build/steps/cluster-update.log)
   PASS  cluster ECO check          2.2 s  (build/steps/cluster-update-check.log)
   PASS  partition ECO sign-off  1001.2 s  (build/steps/signoff-partition-update.log)
   PASS  partition grade         1035.3 s  (build/steps/signoff-partition-grade.log)
   PASS  revision B ECO           270.3 s  (build/steps/revision-b.log)
   PASS  cluster sign-off        2884.1 s  (build/steps/signoff-cluster.log)
   PASS  cluster ECO sign-off    2905.4 s  (build/steps/signoff-cluster-update.log)
   PASS  cluster grade           2916.8 s  (build/steps/signoff-cluster-grade.log)
   PASS  partition metal ECO      150.6 s  (build/steps/partition-metal-proof.log)
   PASS  cluster metal ECO        350.4 s  (build/steps/cluster-metal-proof.log)
   PASS  hand-off views            37.4 s  (build/steps/views.log)
   PASS  planted ECO               40.9 s  (build/steps/eco-planted.log)
   PASS  partition scan shift       3.2 s  (build/steps/scan-sim-partition.log)
   PASS  cluster scan shift         6.9 s  (build/steps/scan-sim-cluster.log)
   PASS  reset, four states        21.7 s  (build/steps/reset-sim.log)
   PASS  utilization and cells      3.0 s  (build/steps/check-utilization.log)
   PASS  SLVT share                 2.0 s  (build/steps/check-slvt.log)
   PASS  revision B electrical    116.8 s  (build/steps/revision-b-electrical.log)
   PASS  partition clock           27.2 s  (build/steps/check-clock-partition.log)
   PASS  cluster clock            178.1 s  (build/steps/check-clock-cluster.log)
   PASS  static drop split          3.1 s  (build/steps/check-ir.log)
   PASS  flat timing              329.6 s  (build/steps/check-flat-timing.log)
   PASS  spare cells               10.0 s  (build/steps/check-spares.log)
   PASS  spare reach               17.9 s  (build/steps/check-spare-reach.log)
   PASS  partition kit update      12.5 s  (build/steps/partition-update-timing.log)
   PASS  cluster kit update        16.6 s  (build/steps/cluster-update-timing.log)
   PASS  own scripts, update      553.3 s  (build/steps/update-checks.log)
   PASS  revision B sign-off     2177.2 s  (build/steps/signoff-cluster-revb.log)
   PASS  revision B grade        2599.9 s  (build/steps/signoff-cluster-revb-grade.log)
   PASS  own scripts, revision B   893.8 s  (build/steps/revision-b-checks.log)
   FAIL  spare reach, revision B     8.2 s  (build/steps/revision-b-spare-reach.log)
   PASS  rejected inputs          199.0 s  (build/steps/check-rejects.log)

5 Not run
=========

DRC, LVS, power and drop were not run on the planted metal-only ECO
layouts, which are proofs on copies. The test-mode APB reset has no
revision B checks in the testbench, and the first access after ``rst_n``
cannot be placed in an exact cycle (specification 14.2).
