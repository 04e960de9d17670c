=====================================
Run 20: revision B taken metal-only
=====================================

The patch of run record 19 was made on a copy of the kit update ECO's
cluster layout by the metal-only ECO stage (``make revision-b``,
specification 14.4), in ``build/tsc_cluster_revb/`` with stamps of its own.
The figures below come from the work-tree build of flow commit ``b370b22``
in an empty build folder, with revision B's parasitics written again by
commit ``dc474c7`` (section 3), and from sign-off runs on it, each named
where it is used.

1 ECO
=====

The stage mapped the 11 gates onto the spares that the derivation had
predicted, 9 in group g01 and 2 in group g30, at most 38.74 um from the mean
place of the cells that each connects. It cut 2 pins, connected 2, and
routed 25 nets with the 27,660 others held as special wiring. The stage's
log reads:

.. code-block:: text

   metal: 11 gates on spares, 11 nets made, 25 nets to route
   route: 27660 nets held as special wiring, 0 of them without wires, 25 to route
   route: 0 router violations on the touched nets
   route: 0 rule violations within -1.723 1.181 20.671 35.68 um
   route: 0 wiring faults

``make revision-b-touched`` compares the stage's touched-net list with the
rerouted-net goal of both configurations (finding M3). Its first run failed
as it should, because the goal still held the 27 touched nets of an earlier
derivation while the committed patch touches 25:

.. code-block:: text

   CHECK FAIL touched: signoff/tsc_cluster_revb.toml bounds rerouted nets at '27', the stage touched 25

With the goal at 25 it passed for both configurations.

2 Drive and slew
================

Every routed net of the patch was timed at SS on the updated kit's
extraction (``make revision-b-slews``). Each routed load is below the
derivation's estimate or within 0.02 fF of it, because the estimate takes a
spanning tree through the cell centres. The nets with the least margin to
their drive limit are given below.

======================  ==========  =========  ========  ========
Net                     Estimate    Routed     Limit     Slew
======================  ==========  =========  ========  ========
``eco_read_data_q0_7``  10.48 fF    6.24 fF    12.54 fF  156.1 ps
``_08843_``              4.08 fF    3.43 fF     6.22 fF  165.3 ps
``eco_read_data_q0_6``   9.95 fF    5.56 fF    12.32 fF  131.5 ps
``_08845_``              2.90 fF    2.28 fF     6.11 fF  125.5 ps
======================  ==========  =========  ========  ========

The worst slew of the patch, 165.3 ps, stays well inside the 320 ps limit.
The drive table of ``tests/cases/patch_drive_low.rpt``, with a limit of
1 fF on ``eco_read_data_q0_6``, is rejected by the same check.

3 Timing against revision A
===========================

Held wires keep their shapes, but a new wire beside them changes their
coupling, so the ``clk`` paths were measured again (finding L3). The table
gives sign-off's worst slack in the func mode, setup at SS and hold at FF,
from the runs that wrote ``runs/signoff.csv`` (``--record`` with the figure
checks), against the release 1.2 run (run record 18).

=====================================  ==========  ==========  =========  =========
Configurations                         Setup, A    Setup, B    Hold, A    Hold, B
=====================================  ==========  ==========  =========  =========
0.943 ns, ``_update`` and ``_revb``    +100.66 ps  +100.59 ps  +11.43 ps  +11.43 ps
0.833 ns, ``_grade`` and               +0.264 ps   +0.263 ps   +11.43 ps  +11.43 ps
``_revb_grade``                      
=====================================  ==========  ==========  =========  =========

The grade's setup stays above 0, 0.001 ps under revision A's. Power is
744.6 mW at 0.943 ns and 796.3 mW at 0.833 ns, and the drop 1.85% and
2.03%, all equal to revision A's. These come from runs of ``power`` and
``ir`` with ``--record``, made after whole runs of ``tsc_partition_update``
and ``tsc_partition_grade`` had passed. The first figure runs were made
while the partition's reports came from runs of ``power`` and ``ir`` alone.
They noted that the partition's power was only what Liberty states, and
recorded 15.0 and 16.9 mW, which the later runs replaced.

The flat timing of both netlists together (``make revision-b-checks``, and
the same targets on revision A's files) gives the ``clk`` group alone. Both
revisions read the same to the printed 0.1 ps:

==========  =====  ========================  =====================
Period      Mode   Setup at SS, A / B        Hold at FF, A / B
==========  =====  ========================  =====================
0.943 ns    func   +110.3 / +110.3 ps        +11.4 / +11.4 ps
0.943 ns    shift  +5,604.1 / +5,604.1 ps    +11.4 / +11.4 ps
0.833 ns    func   +0.3 / +0.3 ps            +11.4 / +11.4 ps
0.833 ns    shift  +5,604.1 / +5,604.1 ps    +11.4 / +11.4 ps
==========  =====  ========================  =====================

The first flat comparison did not agree. Revision B's fast setup read
250.4 ps against revision A's 219.2 ps on the same score port path, and the
clock trunk nets carried about a quarter less capacitance (22.0 against
30.3 fF on ``clock_trunk_east_1``). Revision B's SPEF had been written by
the router's own extraction, and revision A's by the open extractor, which
``flow/eco_update.tcl`` uses because the router's reads the cluster lighter
than sign-off. ``make revision-b-extract`` now runs the open extractor
(commit ``dc474c7``), and the figures above are from its SPEF. Sign-off
extracts for itself, so its figures were not affected.

4 Own checks
============

``make revision-b-checks`` ran the checks below on revision B's netlist and
layout, each with the partition's kit update ECO files beside it.

============================  ======  ===================================================
Check                         Result  Figure
============================  ======  ===================================================
Reset from X, netlist         pass    0 unknown after power-on, core and APB reset
Reset from X, patched RTL     pass    0 unknown after power-on, core and APB reset
Scan shift                    pass    20 chains through 38,629 flops
Flat timing, 0.943 ns         pass    table above
Flat timing, 0.833 ns         pass    table above
Routed loads of the patch     pass    section 2, worst slew 165.3 ps
Spare check with the map      pass    11 mapped spares rewired, none moved or resized
Drop split, 0.943 ns          pass    0.62% + 1.85% = 2.47% of 3%
Drop split, 0.833 ns          pass    0.729% + 2.148% = 2.88% of 3%, planning power scaled
============================  ======  ===================================================

The spare check also rejects a copy of the layout in which a spare that the
map does not name has one input moved from its tie to a logic net.

5 Spare reach after the patch
=============================

The reach of the spares left free fails the cluster's 80 um target, which
release 1.2 set for the frozen and kit update ECO layouts:

.. code-block:: text

   kind   spares  free  max um  95% um
   nand2      80    78    95.2    66.3
   nor2       80    78    95.4    66.3
   aoi22      80    78    95.8    66.3
   REACH FAIL: tsc_cluster: distance to a free aoi22 spare 95.8 um at input11953, over 80 um (308 cells over)

The three kinds that fail are exactly those that the patch takes from both
g01 and g30. The kinds taken from g01 alone (AO21, OAI22, BUF and the
inverters) keep their reach near 74 um, so the 308 cells are ones whose two
nearest groups are g01 and g30, in the south-west corner beside the APB
block. A group holds one spare of each gate kind but the inverter, so a
patch that needs two gates of one kind there takes both groups' spare of
it. The stage maps each gate to the nearest free spare and cannot be told
to pass a group over. The
miss is finding L4, open until a base-layer change adds spares near the
APB block. ``make revision-b-spare-reach`` is a step of ``make signoff`` of
its own and is expected to fail there.
