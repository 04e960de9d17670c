=================================================
Run 13: sign-off at both grades and release 1.1
=================================================

Both levels were built again from the RTL at commit ``6485782`` with the
settings of ``make signoff``, and the kit update was taken by ECO on both.
The sign-off command then ran on all six configurations, first from the work
tree to record the figures that the release compares with, then as ``make
signoff SIGNOFF_FLAGS=--release`` on a clean clone.

1 Runs from the work tree
=========================

The partition's three configurations ran whole with ``--record``. The
cluster's ran the checks that give recorded figures (``--only`` with
``size``, ``placement``, ``routing``, ``power``, ``slack``, ``constrained``,
``exceptions`` and, for the grade, ``bench`` and ``ir``), then ``frozen``,
``placement`` and ``goals`` for the ECO's changed share. The figures are
given below.

====================  ========  ==========  =========  ==========  =====  =======
Configuration         Period    Setup (ps)  Hold (ps)  Power (mW)  Drop   Verdict
====================  ========  ==========  =========  ==========  =====  =======
tsc_partition         0.943 ns  +185.4      +11.4      90.9        0.62%  PASS
tsc_partition_update  0.943 ns  +170.4      +14.5      91.0        0.62%  PASS
tsc_partition_grade   0.833 ns  +60.4       +14.5      97.2        0.68%  PASS
tsc_cluster           0.943 ns  +90.5       +9.1       741.1       n/a    partial
tsc_cluster_update    0.943 ns  +119.9      +5.4       742.3       n/a    partial
tsc_cluster_grade     0.833 ns  +9.9        +5.4       793.9       1.81%  partial
====================  ========  ==========  =========  ==========  =====  =======

The cluster's partial runs report ``goals`` as an error where a goal's
figures come from a check that was left out (the scoring overhead needs the
bench, the changed share the frozen comparison); each goal's figure was
recorded by the run that had its checks. The partition's ECO changed no
cell. The cluster's ECO took 46 of the frozen layout's hold pads off paths
short of setup at 833 ps, added 247 cells and resized 9, 1.02% of its
29,353 cells.

The project's flat timing across the hierarchy (``make check-flat-timing``)
read +89.8 ps of setup and +9.4 ps of hold in func on the frozen layouts at
943 ps, and +9.2 ps and +6.4 ps on the ECO'd layouts at 833 ps with the
update's extraction. Its drop split judged the grade with the planning
power scaled by the clock: 0.729% in the partition, 1.910% in the cluster,
2.638% together.

2 Release run
=============

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
``6485782`` with an empty home folder and its build folder linked to an
empty cache folder. It rebuilt both levels from the RTL to GDS at 833 ps,
took the kit update by ECO on both and ran the sign-off command with its
release bars on all six configurations. Its databases were byte-identical
to the work tree's (``final.def`` and ``final.v`` of the partition, the
cluster and the partition's ECO). It took 3 hours and 46 minutes, beside
other work on the machine, and ran every step. The sign-off verdicts are
given below.

========================  ======  ========  =========  ========  ========  =====  ============
Configuration             Kit     Period    Setup      Hold      Power     Drop   Verdict
========================  ======  ========  =========  ========  ========  =====  ============
``tsc_partition``         base    0.943 ns  +185.4 ps  +11.4 ps  90.9 mW   0.62%  SIGNOFF PASS
``tsc_partition_update``  update  0.943 ns  +170.4 ps  +14.5 ps  91.0 mW   0.62%  SIGNOFF PASS
``tsc_partition_grade``   update  0.833 ns  +60.4 ps   +14.5 ps  97.2 mW   0.68%  SIGNOFF PASS
``tsc_cluster``           base    0.943 ns  +90.5 ps   +9.1 ps   741.1 mW  1.62%  SIGNOFF PASS
``tsc_cluster_update``    update  0.943 ns  +119.9 ps  +5.4 ps   742.3 mW  1.65%  SIGNOFF PASS
``tsc_cluster_grade``     update  0.833 ns  +9.9 ps    +5.4 ps   793.9 mW  1.81%  SIGNOFF PASS
========================  ======  ========  =========  ========  ========  =====  ============

Each cluster report counts its partition with the power of the partition
run that its configuration names: 90.93 mW for ``tsc_cluster``,
91.02 mW for ``tsc_cluster_update`` and 97.24 mW for
``tsc_cluster_grade``, each equal to that run's own. The steps of the run
are given below.

::

   PASS  kit update variant        19.7 s (build/steps/tech-check.log)
   PASS  partition to GDS         144.3 s (build/steps/partition-gds.log)
   PASS  partition views           20.1 s (build/steps/partition-views.log)
   PASS  partition ECO             64.1 s (build/steps/partition-update.log)
   PASS  partition ECO check        1.5 s (build/steps/partition-update-check.log)
   PASS  cluster to GDS           506.6 s (build/steps/cluster-gds.log)
   PASS  cluster views             34.1 s (build/steps/cluster-hand-off.log)
   PASS  partition sign-off      1676.9 s (build/steps/signoff-partition.log)
   PASS  cluster ECO              222.2 s (build/steps/cluster-update.log)
   PASS  cluster ECO check          3.6 s (build/steps/cluster-update-check.log)
   PASS  partition grade         1593.5 s (build/steps/signoff-partition-grade.log)
   PASS  partition ECO sign-off  1599.5 s (build/steps/signoff-partition-update.log)
   PASS  cluster sign-off        5107.5 s (build/steps/signoff-cluster.log)
   PASS  cluster ECO sign-off    5146.6 s (build/steps/signoff-cluster-update.log)
   PASS  cluster grade           7988.6 s (build/steps/signoff-cluster-grade.log)
   PASS  hand-off views            20.8 s (build/steps/views.log)
   FAIL  planted ECO                0.8 s (build/steps/eco-planted.log)
   PASS  partition scan shift       3.3 s (build/steps/scan-sim-partition.log)
   PASS  cluster scan shift        12.5 s (build/steps/scan-sim-cluster.log)
   PASS  reset, four states        32.2 s (build/steps/reset-sim.log)
   PASS  utilization and cells      3.3 s (build/steps/check-utilization.log)
   PASS  SLVT share                 2.6 s (build/steps/check-slvt.log)
   PASS  partition clock           37.8 s (build/steps/check-clock-partition.log)
   PASS  cluster clock            246.3 s (build/steps/check-clock-cluster.log)
   PASS  static drop split          6.4 s (build/steps/check-ir.log)
   PASS  flat timing              521.9 s (build/steps/check-flat-timing.log)
   PASS  partition kit update      15.7 s (build/steps/partition-update-timing.log)
   PASS  cluster kit update        21.8 s (build/steps/cluster-update-timing.log)
   PASS  own scripts, update     1042.9 s (build/steps/update-checks.log)
   PASS  rejected inputs           72.9 s (build/steps/check-rejects.log)
   29 passed, 1 failed

One step failed. The planted ECO widens an AOI32 gate of a copy of the
partition into the banned AOI33 and requires the ECO stage to split it
again, and the partition synthesized at 833 ps holds no AOI32::

   Error: eco_plant.tcl, 133 plant: no AOI32xp33_ASAP7_75t_R with room for AOI33xp33_ASAP7_75t_R

Commit ``dbea8cf`` lets the step take an OAI32 and the banned OAI33 as
well. It was run again from the work tree on the same databases and
passed: the three swapped SLVT cells went back, the OAI33 was split into
OA33 and an inverter (0.01% changed), and the check rejected the planted
copy itself. The change touches only the test fixture, not the design or
its sign-off.

The own scripts on the ECO'd layouts at 833 ps read a clock insertion of
531.1 ps at SS, a skew of 38.4 ps at SS and 68.5 ps at FF across the
cluster, and flat timing of +9.2 ps setup and +6.4 ps hold.

3 Not covered
=============

The cluster's recorded figures were written by runs of the figure checks
(``--only``), not by whole runs; the release run compared with them and
passed. The frozen cluster alone does not meet 833 ps (-30.6 ps in the
flow's final stage), since its hold pads are judged at 943 ps; the grade is
signed off on the ECO'd layout only. A clock tree balanced at both corners,
which would let the score port's registers clock near the mean at FF, was
not tried.
