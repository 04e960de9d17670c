===================================================
Run 09: both levels closed again on the 52% outline
===================================================

The partition was floorplanned again for the plan's 52% starting
utilization, and both levels were taken from synthesis to a whole sign-off
run on the new outlines, then through the kit update ECO. The layouts are
those of commit ``62dee0a`` (partition) and ``0d25334`` (cluster), and the
ECO stage that of ``897db23``. Later commits merged the generic stage
scripts and fixed the cluster's sign-off sources, and the cluster's stage
outputs up to the routed database were byte-identical after the merge.

1 Partition floorplan
=====================

The die is 127.44 um square (core 125.28 um, 52.1% at the floorplan), with
two-bank columns on the west and east sides, facing pairs at the middle of
both edges and the two-port macros in the inner corners (specification
section 6.1). The first routes did not close at the leaf macro, whose pins
the router could not reach cleanly. The markers lay along its pin edge, and
the pin phase against the 144 nm period of the M4 grid and the M5 tracks
was the only difference from the earlier outline, where the macro routed
clean.

======================================  ===========  =============================
Leaf macro pin edge past 144 nm         Router       Result
======================================  ===========  =============================
120 nm (first floorplan)                462 markers  not closed after 8 rounds
112 nm (clear of the M5 tracks by 8 nm) 364 markers  not closed after 5 rounds
56 nm (the earlier outline's phase)     0            clean
======================================  ===========  =============================

At placement the farthest bank pin is 105.8 um from the stage registers,
and cycles A and C keep 226 ps and 288 ps at the slow corner
(``make partition-cycles``).

2 Hold buffers by class
=======================

``make hold-classes`` counts the hold buffers of a database by the chain
that they stand in: scan when it ends on a scan input, port when it starts
at an input port or its buffer, macro when it ends on a macro pin, and
functional otherwise. The landed design (``dc08c40``, rebuilt) and the new
one are compared below, on the routed database.

===========  ========  =====
Class        Landed    Now
===========  ========  =====
Scan         2,141     64
Port         641       646
Macro        726       642
Functional   105       129
All          3,613     1,481
===========  ========  =====

The scan class came from shift hops between flops behind different clock
gates, which carry the skew of the two branches (a hop of 14.6 ps against
the 15 ps hold margin). The chains now run through the flops of one gate at
a time. A minimum input delay of 30 ps, the channel register's clock to
output at FF, removed most of the port class at the tree stage (656 hold
buffers against 926), but sign-off failed it::

   fail input_delay/func: ctl_buffer, ctl_first, ctl_run and 410 more: [0.03, 0.5] ns
        against the mean clock arrival at SS (min at most 0, max at least 0.5)

The partition's port budgets in ``signoff/tsc_partition.toml`` allow no
minimum above 0, so the inputs keep 0 and the port class stays. Those
budgets are the project's own, not locked limits, so a minimum above 0
needs only a change of the project's configuration (correction made in
release 1.1, run record 12, where the minimum is decided from the measured
channel). The macro class is set by the macros'
50 ps hold time. The partition's sign-off hold is +11.4 ps at FF, against
+7.4 ps on the landed design.

3 Cluster placement
===================

The first placement on the new outline missed setup by 1,259 ps. The worst
paths ran from the channel head to a column's tree registers, which the
placer had spread over 150 to 280 um of the die, and the repairs chained
delay cells on those hops. The landed design, placed again for comparison,
showed the same spread at -140 ps. The column banks are now drawn into the
column gap beside the pins they serve after global placement
(``flow/tsc_cluster/banks.tcl``). A fence was tried first, and the legaliser
failed on 693 cells, because a fence also bars every other cell from the
gaps.

======================================  =========  ===========
Cluster placement                       WNS (ps)   TNS (ps)
======================================  =========  ===========
Landed design, placed again             -140.2     -201.3
New outline, banks free                 -1,259.3   -4,799.3
New outline, banks drawn into the gaps  +13.6      0
======================================  =========  ===========

The cluster then routed clean, with the flow's final stage at +28.2 ps of
setup at SS and +12.2 ps of hold at FF on the open extraction.

4 Sign-off
==========

Each level had a whole sign-off run from the work tree. The verdicts are
given below.

=========================================  ==============================  ======================================
Configuration                              Verdict                         Figures
=========================================  ==============================  ======================================
signoff/tsc_partition.toml, 30 ps minimum  FAIL (sdc, record)              setup +63.4 ps, hold +11.3 ps
signoff/tsc_partition.toml                 SIGNOFF PASS                    setup +98.8 ps, hold +11.4 ps
signoff/tsc_partition_update.toml          SIGNOFF PASS                    setup +84.7 ps, hold +14.1 ps
signoff/tsc_cluster.toml                   FAIL (ir), 28 checks passed     setup +19.2 ps, hold +12.2 ps
signoff/tsc_cluster_update.toml            stopped after slack and         timing and electrical passed
                                           electrical passed
=========================================  ==============================  ======================================

The cluster's ``ir`` check failed on its supply sources, which still stood
on the earlier 316 um outline::

   power.sources: ['M9', 8.6, 305.2] lies on no wire of VDD

The sources were written again from the new DEF (``flow/tsc_cluster/bumps.py``),
and the whole runs of record 10 give the drop. The cluster's other figures
from this run are given below.

.. code-block:: text

   setup  func  SS +19.2 ps    TT +182.4 ps   FF +242.4 ps
   hold   func  SS +26.6 ps    TT  +19.0 ps   FF  +12.2 ps
   setup  shift SS +673.6 ps   hold shift FF  +12.2 ps
   clock latency 455.5 ps at SS, skew 47.3 ps, port skew 27.9 ps, clock slew 26.4 ps
   power 739.8 mW, drc_violations 0, cell area 3,968.1 um2, wire 722,990 um
   mutants 86.7% (control 80%), tile overhead 4,128 cycles

5 Kit update ECO
================

The ECO stage now times the update on the open extractor's SPEF with the
update's rules, as sign-off does. The partition needed no change (+59.8 ps
of setup and +14.1 ps of hold in the stage). The cluster met timing under
the update (+29.9 ps and +11.8 ps) and kept one slew miss, on a document
row bus net of about 180 um whose far half runs in the north channel, where
there are no rows.

======================================  ========================  =========
Slew repair at rebuffer20735/A          Slew at SS (limit 320)    Cells
======================================  ========================  =========
none (sizing only)                      343.7 ps                  0 changed
BUFx6f beside the driver                332.9 ps                  1 added
BUFx6f at the route's corner on a row   passes                    1 added
======================================  ========================  =========

The cluster's ECO changes one of 29,267 cells and leaves no banned cell
(``make cluster-update-check``). The replacement of banned cells was shown
on a planted copy of the partition (``make eco-planted``): three banned
SLVT twins were swapped back and a six-input AOI33 split into AO33 and an
inverter, with 0.01% changed and the route clean.

6 Own scripts
=============

The project's own scripts were run on the layouts of section 4.

=====================  ======  =============================================
Script                 Result  Figure
=====================  ======  =============================================
check-utilization      pass    52.1% start, 131,347 cells in all
check-slvt             pass    0.3% and 3.1%
check-clock-partition  pass    skew 25.3 ps at SS
check-clock-cluster    pass    insertion 503.3 ps, skew 41.0 ps SS, 55.3 ps FF
check-flat-timing      pass    func SS setup +18.6 ps, FF hold +12.2 ps
scan-sim-partition     pass    2 chains, 4,049 flops
scan-sim-cluster       pass    20 chains, 37,957 flops
reset-sim              pass    no control output unknown
=====================  ======  =============================================

``check-ir`` was not run on this set, since the cluster's drop was not
measured. The kit update margin scripts (``partition-update-timing``,
``cluster-update-timing``) and ``check-rejects`` were not run here.
