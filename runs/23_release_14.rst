======================================
Run 23: release run of release 1.4
======================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
``56c1a4e``, with an emptied environment (``PATH`` only), an empty home
folder and its build folder linked to an empty cache folder. It rebuilt
both levels from the RTL to GDS, took the kit update by ECO on both, took
revision B metal-only on the kit update ECO's cluster and revision C
metal-only on revision B's, ran the sign-off command with its release bars
on all ten configurations, proved the planted metal-only ECO on both
levels, built the hand-off views and ran the project's own scripts. 44 of
its 46 steps passed; the two that failed are the reach of the spares that
revisions B and C leave free (finding L4). It took 2 hours and 49 minutes.

1 Databases
===========

``final.def`` and ``final.v`` of the partition, the cluster, both kit
update ECOs and revisions B and C are byte-identical to those of the
work-tree build of run record 22, and so are revision C's synthesis and
derived patch. Every figure of revision A's six configurations and of
revision B's two equals run record 21's.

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
``tsc_cluster_revc``        update  0.943 ns  +100.6 ps  +11.4 ps  744.6 mW  1.85%  SIGNOFF PASS
``tsc_cluster_revc_grade``  update  0.833 ns  +0.3 ps    +11.4 ps  796.3 mW  2.03%  SIGNOFF PASS
==========================  ======  ========  =========  ========  ========  =====  ============

The grade's setup is +0.264 ps in revision A, +0.263 ps in revision B and
+0.259 ps in revision C, on the same broadcast hop (finding L3). Revision
C's reports give the items of run record 22: no cell added, removed, moved
or resized, 12 nets rerouted against a goal of 12, no change in the base
layers, pins, ports or outline against revision B's DEF, 5,629 registers
proved equal to the revised synthesis, 592 of 592 lines and 204 of 204
branches covered, and 26 of 30 and 16 of 20 mutants caught.

3 Own scripts on revisions B and C
==================================

``make revision-b-checks`` and ``make revision-c-checks`` passed all ten
checks each, the path check through the patched nets among them. The flat
``clk`` figures of the two revisions agree within 0.1 ps, as given below.

======  ==========  ===================  ===================  ===================
Period  Revision    Setup at SS          Setup at FF          Hold at FF
======  ==========  ===================  ===================  ===================
943 ps  B / C       +110.3 / +110.3 ps   +219.2 / +219.1 ps   +11.4 / +11.4 ps
833 ps  B / C       +0.3 / +0.3 ps       +109.2 / +109.1 ps   +11.4 / +11.4 ps
======  ==========  ===================  ===================  ===================

Revision B's patch, in the ``pclk`` domain, has at least 4,383 ps of setup
and 38.9 ps of hold through its nets at both periods, and revision C's 40.6
ps and 30.4 ps at 833 ps. Both reach steps failed as in run records 20 and
22:

.. code-block:: text

   REACH FAIL: tsc_cluster: distance to a free aoi22 spare 95.8 um at input11953, over 80 um (308 cells over)
   REACH FAIL: tsc_cluster: distance to a free ao21 spare 101.2 um at input11953, over 80 um (584 cells over)

``check-rejects`` rejected every bad input, the two new ones of revision C
among them:

.. code-block:: text

   derivation rejects build/checks/derive_revision_c/synth_pclk.v
   rejects a 500 ps period: CHECK FAIL: setup slack of -22.606695 ps through spare_g30_flop_0_scan

The hand-off views of revision C were written to
``build/views/tsc_cluster_revc/`` beside those of revisions A and B.

4 Steps
=======

The step table of the run, as ``tests/steps.py`` printed it::

   PASS  kit update variant         8.6 s  (build/steps/tech-check.log)
   PASS  partition to GDS          56.4 s  (build/steps/partition-gds.log)
   PASS  partition views            8.9 s  (build/steps/partition-views.log)
   PASS  partition ECO             29.7 s  (build/steps/partition-update.log)
   PASS  partition ECO check        0.7 s  (build/steps/partition-update-check.log)
   PASS  cluster to GDS           320.3 s  (build/steps/cluster-gds.log)
   PASS  cluster views             11.3 s  (build/steps/cluster-hand-off.log)
   PASS  partition sign-off       869.4 s  (build/steps/signoff-partition.log)
   PASS  cluster ECO               83.2 s  (build/steps/cluster-update.log)
   PASS  cluster ECO check          1.1 s  (build/steps/cluster-update-check.log)
   PASS  partition grade          685.0 s  (build/steps/signoff-partition-grade.log)
   PASS  partition ECO sign-off   700.4 s  (build/steps/signoff-partition-update.log)
   PASS  revision B ECO           175.4 s  (build/steps/revision-b.log)
   PASS  revision C ECO           140.1 s  (build/steps/revision-c.log)
   PASS  cluster sign-off        2252.2 s  (build/steps/signoff-cluster.log)
   PASS  cluster ECO sign-off    2312.2 s  (build/steps/signoff-cluster-update.log)
   PASS  cluster grade           2315.8 s  (build/steps/signoff-cluster-grade.log)
   PASS  partition metal ECO      140.4 s  (build/steps/partition-metal-proof.log)
   PASS  cluster metal ECO        309.3 s  (build/steps/cluster-metal-proof.log)
   PASS  hand-off views            50.3 s  (build/steps/views.log)
   PASS  planted ECO               30.7 s  (build/steps/eco-planted.log)
   PASS  partition scan shift       2.2 s  (build/steps/scan-sim-partition.log)
   PASS  revision B electrical     86.3 s  (build/steps/revision-b-electrical.log)
   PASS  cluster scan shift         7.6 s  (build/steps/scan-sim-cluster.log)
   PASS  reset, four states        19.3 s  (build/steps/reset-sim.log)
   PASS  utilization and cells      2.8 s  (build/steps/check-utilization.log)
   PASS  SLVT share                 2.0 s  (build/steps/check-slvt.log)
   PASS  partition clock           31.8 s  (build/steps/check-clock-partition.log)
   PASS  cluster clock            146.9 s  (build/steps/check-clock-cluster.log)
   PASS  static drop split          2.2 s  (build/steps/check-ir.log)
   PASS  flat timing              257.1 s  (build/steps/check-flat-timing.log)
   PASS  spare cells                6.3 s  (build/steps/check-spares.log)
   PASS  spare reach               12.8 s  (build/steps/check-spare-reach.log)
   PASS  partition kit update      11.0 s  (build/steps/partition-update-timing.log)
   PASS  cluster kit update        16.0 s  (build/steps/cluster-update-timing.log)
   PASS  own scripts, update      456.7 s  (build/steps/update-checks.log)
   PASS  revision B sign-off     1862.0 s  (build/steps/signoff-cluster-revb.log)
   PASS  revision B grade        2220.6 s  (build/steps/signoff-cluster-revb-grade.log)
   PASS  revision C electrical     87.5 s  (build/steps/revision-c-electrical.log)
   PASS  own scripts, revision B  1049.5 s  (build/steps/revision-b-checks.log)
   PASS  revision C sign-off     1833.9 s  (build/steps/signoff-cluster-revc.log)
   PASS  revision C grade        2197.4 s  (build/steps/signoff-cluster-revc-grade.log)
   PASS  own scripts, revision C   973.2 s  (build/steps/revision-c-checks.log)
   FAIL  spare reach, revision B     5.9 s  (build/steps/revision-b-spare-reach.log)
   FAIL  spare reach, revision C     5.9 s  (build/steps/revision-c-spare-reach.log)
   PASS  rejected inputs          279.7 s  (build/steps/check-rejects.log)

5 Continuous integration
========================

``.ci/run`` on a clean clone of commit ``828a02d``, with ``PATH`` only and
an empty home folder, passed all 15 steps, revision C's function step among
them, beside this release run at the lowest priority. On a clean clone of
commit ``52cb71a``, with the machine otherwise idle, it passed all 15 steps
in 704 s, revision C's function step in 36 s.
