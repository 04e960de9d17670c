==================================================
Run 08: whole sign-off of both levels and updates
==================================================

After the closure of record 06 and one constraint change, each level was
taken through a whole sign-off run from the work tree. The cluster's layout
is that of commit ``b1fe7b9``, built by ``make cluster-gds
cluster-hand-off`` from synthesis, and the partition's is the signed-off
layout of record 02, which no later change touched. The bench used is the
one of the second review's cases (12 runs, ``doc/design_review.rst`` S1 to
S4).

1 Constraint change
===================

The last closure run (record 06, run 16) missed shift-mode setup by 83 ps on
the path from ``rst_n`` through the reset synchroniser's test bypass to the
score port's registers. The SDC bounded every path from the reset pins by
900 ps, a bound written to keep a synchroniser's first stage near its pin.
In shift mode ``test_mode`` selects the bypass, so that bound held the whole
reset tree of the domain across the die. In shift mode the reset pins now
take the 4 ns shift budget that the other idle inputs already have, and func
and the flow keep the 900 ps bound. The flow's result is the same apart
from the shift-mode sizing session, which found nothing left to size.

2 Results
=========

The runs and their verdicts are listed below.

==========================================  =============  ==================================
Run                                         Verdict        Folder
==========================================  =============  ==================================
signoff/tsc_partition.toml                  SIGNOFF PASS   build/signoff/tsc_partition
signoff/tsc_partition_update.toml           SIGNOFF PASS   build/signoff/tsc_partition_update
signoff/tsc_cluster.toml (with --record)    SIGNOFF PASS   build/signoff/tsc_cluster
signoff/tsc_cluster_update.toml             FAIL, stopped  build/signoff/tsc_cluster_update
==========================================  =============  ==================================

The cluster's main figures from its run are given below.

.. code-block:: text

   SIGNOFF PASS tsc_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup  func  SS  +9.3 ps    TT +142.0 ps   FF +210.3 ps
   hold   func  SS +17.3 ps    TT  +14.8 ps   FF  +13.0 ps
   setup  shift SS +673.3 ps   hold shift SS  +10.2 ps
   clock latency 480.0 ps at SS, skew 50.2 ps, port skew 28.6 ps, clock slew 28.3 ps
   ir_drop_pct 1.86 (11.7 mV), power 740.7 mW, drc_violations 0, router_violations 0
   placed_cells 28,228, cell area 3,924.9 um2, wire 838,981 um, mutants 86.7% (control 85%)

The project's own scripts were run on the same layouts with the results
below.

=======================  =====================  =============================================
Script                   Result                 Figures
=======================  =====================  =============================================
check-clock-cluster      pass                   insertion 533.7 ps SS, skew 51.2 ps SS, 66.4 ps FF
check-flat-timing        pass                   func SS setup +10.8, hold +5.7; FF hold +8.0 ps
check-ir                 pass                   0.58% + 1.86% against 0.8% + 2.2%
check-slvt               pass                   0.8% partition, 3.4% cluster
scan-sim-cluster         pass                   20 chains, 37,952 flops, 64 bits each
reset-sim                pass                   no unknown output after each reset
check-utilization        fail                   42.8% partition start, 150,708 cells in all
=======================  =====================  =============================================

3 Cluster kit update ECO
========================

The first ``make cluster-update`` on this layout did not close. Under the
update's extraction the layout read -43.7 ps of setup at SS and two slew or
capacitance misses. The stage's repair_design then inserted 1,788 buffers
and resized 1,268 cells for those two misses, and the setup and hold
repairs added 464 and 1,180 buffers more. The router stopped with 2,511
violations around (320, 149) um in the middle column gap, where the core
reset synchroniser and its repeaters sit, and the extraction refused the
963 shorts.

The stage now mends a few slew misses by sizing in the setup repair, which
no longer buffers, and runs repair_design only above 20 misses (commit
``c7b645e``). The second run changed the cells below and routed with no
violation.

==============================  =================  =================
Figure                          First run          Second run
==============================  =================  =================
Cells added                     3,448 (log)        1,174
Cells resized                   2,716 (log)        37
Changed share (limit 5%)        not counted        4.29%
Router violations               2,511              0
Setup at SS, stage's timing     not reached        -3.8 ps, 1 endpoint
Hold at FF, stage's timing      not reached        +14.6 ps
==============================  =================  =================

The stage times on the router's extraction, which read the spaced trunk
lighter than sign-off does (record 06), so its setup figure is only a
guide.

The cluster's update sign-off was started on the second run's layout and
stopped once two checks had failed, before DRC. Its failing items are given
below.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst remap20870/A2 0.3229 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.03286 ns, u_core_reset.reset_q$_DFF_P_/QN to
         u_score_path.out_valid_q$_SDFF_PP0_/D; 1 of 14442 endpoints miss

The failing path is the synchronised core reset from the middle gap to the
score port's registers in the east strip, which keeps +9.3 ps on the base
kit. The setup repair without buffering could not mend it. The next round
lets the setup repair buffer that net while repair_design stays off.
Lock, placement, size, structure, design, parasitics, coverage, corners,
crossings, grid, equivalence, bench and RTL passed before the stop.

4 Not run
=========

``make signoff`` was not repeated from a clean checkout on these commits.
Each level was rebuilt from the work tree by its make targets, whose stages
are redone when the content of their inputs changes. ``make
cluster-update-timing`` (the margin run of record 03) and ``make
check-rejects`` were not rerun on the new layout.
