==========================================================
Run 07: kit update ECO of the partition, cluster dry run
==========================================================

The late kit update bans every SLVT cell below unit drive and every AOI and
OAI cell of six or more inputs, and raises wire capacitance by 15% on M1 to
M7. It is taken as an ECO on each level's frozen database by
``flow/eco_update.tcl`` (``make partition-update``, ``make cluster-update``),
which writes the ECO'd database, GDS and hand-off views into
``build/LEVEL_update/``. The partition ECO went through its whole sign-off
(``make signoff-partition-update``). The cluster ECO ran once as a dry run
on a cluster layout that is not closed yet, without a sign-off run.

1 ECO stage
===========

The stage reads the frozen ``final.odb`` with the update's set-up from
``flow/tech/setup.py`` and proceeds as follows.

1. Every banned instance is replaced. An SLVT cell below unit drive takes its
   LVT twin, whose footprint and pins are the same, so its wires stay. An
   AOI or OAI of six inputs or more becomes the AO or OA of the same inputs
   and an inverter. AOI321, OAI321 and OAI322 have no such twin and stop the
   stage.
2. The layout is extracted with the update's rules, written as SPEF and read
   back for the slow and fast corners.
3. Only a miss is repaired, and each repair runs only for its own kind:
   slew and capacitance, setup below 0 ps, hold below 5 ps. Fillers are
   removed, global routing runs incrementally, the frozen cells are locked
   around the legalisation, and every net of a new, resized or moved cell
   loses its wires before the detailed route. Nets of any violation left
   after 16 router iterations lose theirs too, and the router runs once
   more. Fillers and supply connections follow.
4. The changes are counted against the frozen cells, and the level's stage
   checks run (constraints, macros, supplies, grid).

The GDS is merged as the level's own. The views are written one corner a
session, each from its own extraction with the update's rules.
``make partition-update-check`` and ``make cluster-update-check`` compare
the frozen and ECO'd DEFs, and fail on more than 5% of the other standard
cells changed, on a banned cell left, on a moved macro or partition, and on
a changed pin or outline (``tests/checks/eco_changes.py``, rejected input
``tests/cases/eco_changed.def`` under ``make check-rejects``).

2 Partition
===========

The frozen partition holds no banned cell, as record 03 found, and meets
every target under the update's extraction. The ECO therefore changed no
cell. Its DEF and netlist are byte-identical to the frozen ones, and only
the views differ. The stage's own timing, in the flow's mode with the
router's extraction, is given below in ps.

======  =====  ===============  ===============
Corner  Check  Frozen, base     ECO, update
======  =====  ===============  ===============
slow    setup  +57.9            +51.8
slow    hold   +23.3            +25.1
fast    setup  +205.4           +201.9
fast    hold   +8.0             +10.8
======  =====  ===============  ===============

The change counts are given below.

.. code-block:: text

   eco: 89 cells banned, 0 instances swapped to a twin, 0 to split into gate and inverter
   eco: 0 slew and capacitance violations
   eco: the frozen design meets timing under the update, no cell repaired
   eco: 15323 frozen cells, 0 added, 0 removed, 0 resized, 0 moved, 0 banned left
   eco: 0 changed, 0.00% of the other standard cells (at most 5.0%)
   eco: 487 pins, 0 changed; outline unchanged (1353 lines)

3 Partition sign-off
====================

``signoff run signoff/tsc_partition_update.toml`` gives each corner the
update's extraction rules. The figures of its first whole run against the
partition's own sign-off on the base kit (run record 02) are given below,
func mode.

==================================  ==========  ==========
Figure                              Base kit    Update
==================================  ==========  ==========
Setup at SS                         +109.2 ps   +93.7 ps
Setup at TT                         +231.3 ps   +221.5 ps
Hold at FF                          +7.4 ps     +10.0 ps
Hold at SS                          +28.9 ps    +32.4 ps
Wire capacitance at SS              17.78 pF    20.45 pF
Worst slew at SS (limit 320 ps)     210 ps      239 ps
Worst load at SS (limit 23.04 fF)   9.55 fF     10.91 fF
Clock latency                       169 ps      175 ps
Clock skew                          23.8 ps     23.6 ps
Port skew (limit 47 ps)             13.9 ps     13.7 ps
Power                               90.83 mW    90.91 mW
Static drop                         0.58%       0.58%
==================================  ==========  ==========

The worst setup path is the one of record 03, from the leaf queue's read
pointer to the leaf macro's write data. The first whole run gave 27 checks
passed, ``frozen`` and ``goals`` open and ``record`` failed.

.. code-block:: text

   OPEN  frozen   error run: frozen.start is the final layout itself
   OPEN  goals    error eco_changed_pct: this run measured no figure cells_added
   ERROR record   runs/signoff.csv has no row for tsc_partition_update: run once with --record
   SIGNOFF FAIL tsc_partition_update (not signed off): 27 passed; failed: record; open: frozen, goals

The frozen check refuses a final layout that equals its start, which is
what an ECO without a change leaves, and the goal's figures come from that
check. Both stand in signoff/pending as faults of the command, with
``make partition-update-check`` in their place.

The second run, with ``--record``, wrote 13 of the partition's figures into
``runs/signoff.csv``. The RTL of the reset synchroniser had changed in
between (merge ``5020c65``), and its test bypass is now built from kit
cells. The runs that simulate the partition's final netlist inside the
cluster's RTL no longer build, since they find no model for those cells,
so ``gatesim``, ``power`` and ``ir`` failed there. Every other figure
repeated the first run's.

.. code-block:: text

   ERROR gatesim  final/build: the bench does not build: %Error-MODMISSING: rtl/common/tsc_reset_sync.sv:34:3:
                  Cannot find file containing module: 'INVx1_ASAP7_75t_R'
   SIGNOFF FAIL tsc_partition_update (not signed off): 24 passed; failed: gatesim, power, ir; open: frozen, goals

4 Swap and split on a planted copy
==================================

Since neither level holds a banned cell, the replacement step was tried on
a scratch copy of the frozen partition. Three SLVT cells were changed to
``INVxp33_ASAP7_75t_SL`` and the one ``AO331x1`` to ``AOI331xp33``, and the
copy was routed again. The stage then swapped the three to their LVT twins
and split the AOI into ``AO331x1`` and ``INVx1``. Setup at SS stood at
+0.6 ps, so no repair ran, and 11 nets were routed again with no violation
left. One cell was added and four resized (0.01%), with 0 banned left.

5 Cluster dry run
=================

The dry run took the cluster's ``final.odb`` of 04:47 (sha256 ``d895e2ea``),
copied aside as the frozen start, with the partition's ECO views. That
layout is still being closed, and its flow scripts were being changed in
the same tree. It misses setup under the update by 188 ps, which the ECO
brought to 20 ps. The figures of the stage, flow mode with the router's
extraction, are given below in ps.

======  =====  ===============  ===============
Corner  Check  Frozen, update   ECO, update
======  =====  ===============  ===============
slow    setup  -187.9           -19.7
slow    TNS    -4,912.5         -24.7
slow    hold   +26.1            +26.2
fast    setup  +144.4           +141.8
fast    hold   +11.7            +11.9
======  =====  ===============  ===============

No cell was banned. The slew repair resized 107 cells and put 46 buffers
on 37 nets, and the setup repair added 91 buffers and resized 448 cells.
1,317 nets were routed again. The incremental global route left 30
congested gcells, and the detailed route ended clean after 275 s. The
changes are given below.

==========================================  =========  ==========
Count                                       ECO check  Sign-off
==========================================  =========  ==========
Standard cells counted                      28,963     29,101
Added                                       138        138
Resized                                     584        584
Moved                                       92         281
Changed share (at most 5%)                  2.81%      3.45%
Banned left                                 0
Partitions and macros moved                 0
==========================================  =========  ==========

The sign-off column comes from ``--only frozen,placement,goals`` on the dry
run's layout. It counts the placed cells of the ECO'd layout, and its moved
cells include the resized cells that moved, where the ECO check counts the
frozen layout's cells and each changed cell once. A first try that ran the hold repair as well padded 498 endpoints
that already met hold, with 548 buffers and 280 resized cells (6%), so each
repair now runs only for its own miss. A second try that moved the cells
the repairs had nudged back to their frozen places left the router on five
violations for 14 minutes, so they stay where the repairs put them.

6 Failed or unchecked
=====================

The partition's sign-off is not passed. Its three bench-build failures
come from the RTL change above and stand in signoff/pending, and its
frozen and goal items are open as faults of the command.

The partition's ECO changed nothing, so the AOI and OAI split and the
repair round are shown only on the planted copy and on the cluster. The
cluster's ECO'd layout was not signed off, and its figures rest on the
router's extraction of a layout that is not closed. The update's Liberty is
the kit's own, so the banned cells are held only by the stage and
``make partition-update-check``, not by sign-off.
