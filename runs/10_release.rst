=======================================
Run 10: make signoff as release 1.0
=======================================

``make signoff SIGNOFF_FLAGS=--release`` was run twice on a clean clone of
the repository, with an empty home folder and the build folder linked to a
cache disk. Each run rebuilt both levels from the RTL to GDS, took the kit
update by ECO on both levels, ran the sign-off command with its release
bars on the four configurations, built the hand-off views and ran the
project's own scripts on the frozen and the ECO'd layouts. Every database
that both runs built was byte-identical to the work tree's of record 09
(``final.def`` and ``final.v`` of the partition, the cluster and the
cluster's ECO).

1 First run
===========

The first run, at commit ``03cff6a``, took 107 minutes. It passed 26 steps
and failed 2, both from one cause. The cluster's ECO stage ran with other
cores and threads than the partition's, and a stage's stamp holds its
command, so ``make cluster-update`` ran the partition's ECO again. That
rewrote the partition's updated GDS (its content equal, its time stamps
new) after the partition's update sign-off had judged it. The cluster's
update sign-off then found no run of the partition on that GDS::

   FAIL  levels       fail tsc_partition: no run of its own has judged this GDS
   FAIL  record       fail power_mw: 13.986, recorded as 741.02 (within 14.8)

The power follows, since the partition counts with its own run's power only
where ``levels`` passes. The drop split on the update (``update-checks``)
failed on the same rewritten GDS. The ECO steps of ``make signoff`` now
take the same cores and threads (commit ``9503b05``).

2 Release run
=============

The release run, at commit ``9503b05``, ran every step. The sign-off
verdicts with the release bars are given below, each compared with the
figures recorded in ``runs/signoff.csv``.

===================================  ============  ==========================================
Configuration                        Verdict       Checks
===================================  ============  ==========================================
signoff/tsc_partition.toml           SIGNOFF PASS  29 passed; frozen, antenna, rebuilt, levels
                                                   and faults not applicable
signoff/tsc_partition_update.toml    SIGNOFF PASS  30 passed; antenna, rebuilt, levels and
                                                   faults not applicable
signoff/tsc_cluster.toml             SIGNOFF PASS  30 passed; frozen, antenna, rebuilt and
                                                   faults not applicable
signoff/tsc_cluster_update.toml      SIGNOFF PASS  31 passed; antenna, rebuilt and faults not
                                                   applicable
===================================  ============  ==========================================

The main figures of the four runs are given below (slack in ps, setup at
SS and hold at FF in func, clock figures at SS).

===========================  =========  =========  ========  =========
Figure                       Partition  Partition  Cluster   Cluster
                                        update               update
===========================  =========  =========  ========  =========
Setup                        +98.8      +84.7      +19.2     +18.8
Hold                         +11.4      +14.1      +12.2     +11.9
Clock latency                164.8      171.1      455.5     472.8
Clock skew                   23.6       24.8       47.3      61.1
Port skew                    9.4        9.8        27.9      35.0
Static drop (%)              0.62       0.62       2.11      2.12
Power (mW)                   90.8       90.9       739.8     741.0
Die (um2)                    16,241     16,241     168,804   168,804
Changed by the ECO (%)                  0                    0.0034
Mutants killed (%)           93.3       93.3       86.7      86.7
DRC violations               0          0          0         0
===========================  =========  =========  ========  =========

The run took 100 minutes and passed all 28 steps. They are given below in
the order in which they ended, with their times in seconds.

===========================  ======  =======  ==========================================
Step                         Result  Seconds  Figure
===========================  ======  =======  ==========================================
kit update variant           pass    13       89 banned cells, capacitance x 1.15 on M1-M7
partition to GDS             pass    60
partition views              pass    10
partition ECO                pass    42       no cell changed
partition ECO check          pass    1        0% changed, no banned cell
cluster to GDS               pass    353
cluster views                pass    22
partition sign-off           pass    1,302    SIGNOFF PASS
partition ECO sign-off       pass    1,662    SIGNOFF PASS
cluster ECO                  pass    227      1 buffer added
cluster ECO check            pass    3        0.0034% changed, no banned cell
cluster ECO sign-off         pass    2,477    SIGNOFF PASS
cluster sign-off             pass    2,753    SIGNOFF PASS
hand-off views               pass    17       four sets, three corners, two modes
planted ECO                  pass    22       4 banned cells replaced
partition scan shift         pass    3        2 chains
cluster scan shift           pass    10       20 chains
reset, four states           pass    28       no control output unknown
utilization and cells        pass    3        52.1%, 131,347 cells
SLVT share                   pass    3        0.3% and 3.1%
partition clock              pass    31       skew 25.3 ps at SS
cluster clock                pass    173      insertion 503.3 ps, skew 41.0 / 55.3 ps
static drop split            pass    2        0.62% + 2.11% = 2.73% of 3%
flat timing                  pass    351      func SS setup +18.6 ps, FF hold +12.2 ps
partition kit update         pass    15       worst setup +79.4 ps
cluster kit update           pass    20       worst setup +1.0 ps
own scripts, update          pass    738      13 scripts on the ECO'd layouts
rejected inputs              pass    44       every own check fails its bad input
===========================  ======  =======  ==========================================

Not covered by the run: the ECO'd hand-off views take their SPEF from the
router's extraction with the update's rules, while the ECO stage, the flat
timing and sign-off read the open extraction. CI was run separately on a
clean clone of ``03cff6a`` and passed 13 of 13 steps in 22 minutes.
