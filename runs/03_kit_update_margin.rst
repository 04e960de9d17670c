=================================================
Run 03: kit update margin on the routed designs
=================================================

The routed partition and cluster were timed again with the wire capacitance
of the late kit update, which raises capacitance per unit length by 15% on
M1 to M7 and leaves resistance unchanged. Both levels were run with ``make
partition-update-timing`` and ``make cluster-update-timing``, and the base
reproduction with ``make partition-update-reproduce`` and ``make
cluster-update-reproduce``. Reports are written to
``build/update/LEVEL/update_timing.rpt``. No cell was changed: this run
measures the margin that the frozen design keeps, ahead of the update's ECO.

1 Set-up
========

``flow/tech/setup.py`` writes the base and update variants into
``build/update/tech/``. The update's extraction rules are compared with the
kit's, value by value, and its layer RC with the base layer RC. The ratios
printed by ``flow/update_timing.py rules`` are given in the table below.

=======================  ===========================  ==================
Layer                    Capacitance ratio            Resistance ratio
=======================  ===========================  ==================
M1 to M7, rules          1.1500 (low and high alike)  1.0000
M8 and M9, rules         1.0000                       1.0000
M1 to M7, layer RC       1.1500                       1.0000
Signal and clock wire    1.1500                       1.0000
=======================  ===========================  ==================

The check fails when any ratio is off by more than 0.001. It rejects the
base rules given as the update's (``make update-timing-rejects``).

2 Timing run
============

Each run reads the level's ``final.odb``, extracts it with the variant's
rules in the place-and-route tool, writes the SPEF and reads it for the slow
and fast corners. The SDC of the level is read with ``SIGNOFF_MODE=func``
and ``clock_tree_built`` set, so clocks are propagated and the SDC's 5%
derates apply. The cluster reads the partition's Liberty view of each corner
from ``build/tsc_partition/views``. The same script with the base set-up
gives the figures before the update.

The databases timed are listed below.

=============  ================================  ==================
Level          Database                          Written
=============  ================================  ==================
tsc_partition  build/tsc_partition/final.odb     00:59, sha 1858bcf6
tsc_cluster    build/tsc_cluster/final.odb       01:41, sha f552e16e
=============  ================================  ==================

3 Base reproduction
===================

The base run in the flow's own mode (``SIGNOFF_MODE`` unset) must match the
last figures that the level's flow printed for its final database within
5 ps. The partition matches its ``eco.log`` to 0.0 ps in all eight figures
(setup and hold, WNS and TNS, at both corners). As a further cross-check,
sign-off's own func timing of the same partition reads +109.2 ps setup at
SS and +7.4 ps hold at FF, against +97.6 and +8.0 ps here. Sign-off
extracts with its own engine.

The cluster does not match, and the check fails as it should. The cluster's
``final.tcl`` reports after an extraction that it never writes and reads
back as SPEF, so the timer there still prices the wires by estimate. The
cluster's own loading procedure, given the SPEF, gives exactly the figures
of this script, as the table below shows.

=======  ======  ==============  ==========================  ===========
Corner   Check   final.log       Own loading with the SPEF   This script
=======  ======  ==============  ==========================  ===========
slow     setup   +71.3           -21.2                       -21.2
slow     hold    +12.7           -25.4                       -25.4
fast     setup   +283.1          +149.7                      +149.7
fast     hold    +0.3            -45.3                       -45.3
=======  ======  ==============  ==========================  ===========

4 Results
=========

The worst slack and total negative slack of each level are given below in
ps, func mode, before and after the update.

=============  ======  ======  =========  =========  ===========  ===========  ======
Level          Corner  Check   Base WNS   Base TNS   Update WNS   Update TNS   Change
=============  ======  ======  =========  =========  ===========  ===========  ======
tsc_partition  slow    setup   +97.6      0.0        +80.4        0.0          -17.2
tsc_partition  slow    hold    +25.0      0.0        +27.2        0.0          +2.2
tsc_partition  fast    setup   +282.2     0.0        +277.4       0.0          -4.8
tsc_partition  fast    hold    +8.0       0.0        +10.8        0.0          +2.8
tsc_cluster    slow    setup   -21.2      -21.2      -54.7        -106.9       -33.5
tsc_cluster    slow    hold    -25.4      -56.1      -31.2        -70.5        -5.8
tsc_cluster    fast    setup   +149.7     0.0        +125.4       0.0          -24.3
tsc_cluster    fast    hold    -45.3      -2173.7    -50.6        -2946.1      -5.3
=============  ======  ======  =========  =========  ===========  ===========  ======

The partition keeps 80 ps of setup margin at SS under the update. The
cluster misses setup and hold already on the base kit once its wires are
extracted, and the update deepens both.

The paths that the plan names are given below, setup at SS and hold at FF,
in ps.

=============  ======================  ==========  ============  =========  ===========
Level          Path group              Base setup  Update setup  Base hold  Update hold
=============  ======================  ==========  ============  =========  ===========
tsc_partition  broadcast pins          +159.1      +152.1        +13.9      +13.8
tsc_partition  broadcast registers     +193.2      +160.7        +15.2      +15.5
tsc_partition  crossbar cycle A        +173.5      +137.1        +30.1      +32.5
tsc_partition  crossbar cycle C        +210.0      +173.6        +63.6      +65.8
tsc_partition  score read pins         +206.6      +199.8        +22.4      +22.8
tsc_partition  score merge outputs     +224.7      +216.5        +35.6      +36.2
tsc_cluster    broadcast channel hop   +261.3      +218.2        +11.9      +10.8
tsc_cluster    broadcast to pins       +174.6      +139.5        +82.7      +87.1
tsc_cluster    score requests          +147.4      +101.9        +123.2     +132.0
tsc_cluster    score merge inputs      +217.2      +176.1        +2.9       -1.2
tsc_cluster    score merge chain       +219.3      +200.7        +15.8      +16.2
=============  ======================  ==========  ============  =========  ===========

The crossbar paths lose the most in the partition (36 ps each way), and the
channel hop and score paths lose 35 to 46 ps in the cluster. All of them
keep more than 100 ps of setup slack. The merge inputs from the partitions
fall 1.2 ps short of hold under the update. The capturing merge register
hangs on tap 3, further down the trunk than the launching partition's
column driver, so the added trunk capacitance delays its clock by 23 ps and
the launch by only 14 ps.

5 Worst paths
=============

The worst setup endpoints of the update run at SS are listed below.

.. code-block:: text

   tsc_partition
   worst: 1        80.4  u_tree_loader.read_pointer[1]$_DFF_P_/QN   u_leaves.u_macro/wdata_in[45]
   worst: 2        82.4  u_tree_loader.read_pointer[1]$_DFF_P_/QN   u_leaves.u_macro/wdata_in[53]
   worst: 6        91.7  u_tree_loader.read_pointer[2]$_DFF_P_/QN   u_leaves.u_macro/wdata_in[42]

   tsc_cluster
   worst: 1       -54.7  u_score_path.out_valid_q$_DFF_P_/QN        score_tvalid
   worst: 2       -27.1  u_score_path.done_q$_SDFF_PP0_/QN          u_status.tiles_q[31]$_DFF_P_/D
   worst: 5        -3.2  u_score_path.done_q$_SDFF_PP0_/QN          u_status.tiles_q[30]$_DFF_P_/D
   worst: 6         2.8  rst_n                                      score_tvalid

All ten of the partition end at the leaf macro's write data, from the leaf
queue's read pointer. In the cluster, the score output valid misses its
output budget (-21.2 ps on the base kit), and the TILES counter's increment
from the score path's done flag misses from the update on. The worst hold
endpoints at FF are the score path's registers behind ``score_tready``
(-45.3 ps base, -50.6 ps update), an input path that the cluster's final
hold step leaves out since it skips port paths.

6 Banned cells
==============

The netlists were searched for every cell that setup.py puts on the update's
list (89 cells, SLVT below unit drive and AOI or OAI with six or more
inputs). The counts are given below.

=============  =========  =========================  ======================
Level          Instances  SLVT below unit drive      AOI/OAI, 6 inputs up
=============  =========  =========================  ======================
tsc_partition  58,691     0                          0
tsc_cluster    124,596    0                          0
=============  =========  =========================  ======================

The instance counts include fillers, taps and decaps. The filler
``FILLERxp5_ASAP7_75t_SL`` reads as an SLVT cell below unit drive by its
name (30 in the partition, 249 in the cluster), but it has no Liberty view
and no drive, so the list leaves it out. A netlist with one
``INVxp33_ASAP7_75t_SL`` is rejected by the count.

7 Failed or unchecked
=====================

The cluster base reproduction fails for the cause given in section 3, and
the cluster misses setup and hold on extracted wires before any update.
Its figures are for the database of 01:41, while its flow was still being
changed.

The cluster run uses the partition's base views, so the partition's side of
each pin path does not see the update. In the partition's own run those
pin paths lose 7 to 8 ps.

Not run: the shift mode, the typical corner, clock skew and insertion under
the update, slew and capacitance limits, and sign-off's own extraction with
the scaled rules.
