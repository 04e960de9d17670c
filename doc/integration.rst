=============================
grapevine-tsc integration
=============================

1 Block
=======

The tree scorer cluster ``tsc_cluster`` is a hard block of 581.04 x 290.52 um
on the ASAP7 PDK. It contains eight instances of the hardened scoring
partition ``tsc_partition`` (127.44 um square) in two rows, 104 SRAM macros
inside the partitions, and about 15,000 cells of its own. Its ports and
registers are specified in ``doc/interface.rst``, and its design and
floorplan in ``doc/specification.rst``. Both levels are routed to GDS with
their hand-off views. Both are signed off at 1.06 GHz on the base kit and,
after the kit update ECO, at 1.06 GHz and at the 1.20 GHz grade on the
updated kit (run record 13).

2 Hand-off views
================

Every view is built by ``make`` from a clean checkout into ``build/``, which
is not part of the repository. The table below gives each build of a level
and its state.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - Build
     - Target
     - Files
     - State
   * - Partition, synthesized
     - ``make partition-synth``
     - ``build/tsc_partition/synth.v``
     - Built
   * - Partition, routed
     - ``make partition-gds``
     - ``build/tsc_partition/final.gds``, ``final.v``, ``final.def``
     - Signed off
   * - Cluster, synthesized
     - ``make cluster-synth``
     - ``build/tsc_cluster/synth.v``
     - Built, partitions as black boxes
   * - Cluster, routed
     - ``make cluster-gds``
     - ``build/tsc_cluster/final.gds``, ``final.v``, ``final.def``
     - Signed off
   * - Partition after the kit update ECO
     - ``make partition-update``
     - ``build/tsc_partition_update/``
     - Signed off on the updated kit at 1.06 and 1.20 GHz
   * - Cluster after the kit update ECO
     - ``make cluster-update``
     - ``build/tsc_cluster_update/``
     - Signed off on the updated kit at 1.06 and 1.20 GHz

The constraint files (``constraints/tsc_partition.sdc``,
``constraints/tsc_cluster.sdc``) select their mode from the environment
variable ``SIGNOFF_MODE`` (``func`` or ``shift``). Without it they give the
flow's mode, which is ``func`` with the scan enable left free. They take
the core period in ps from ``CORE_PERIOD`` (943 without it, 833 for the
grade), and the mean clock arrival of section 4 from a Tcl procedure of the
sign-off installation.

2.1 Hand-off sets
-----------------

``make views`` collects the hand-off of each level, frozen and after the kit
update ECO, into ``build/views/LEVEL/`` and ``build/views/LEVEL_update/``
(``make views-partition``, ``views-cluster``, ``views-partition-update`` and
``views-cluster-update`` build one set). A set starts from the level's final
database and fails at once where that database is missing. Views that the
level's own flow wrote after its final database are copied as they stand.
Otherwise every corner is written afresh from the database into the
hand-off folder, one session a corner, so that each Liberty view keeps its
own corner's clock to output. The table below gives the files of one set
(``LEVEL`` is ``tsc_partition`` or ``tsc_cluster``).

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 12 10

   * - View
     - File
     - Written by
     - Corners
     - Estimate
   * - GDS
     - ``LEVEL.gds``
     - the level's GDS merge (``flow/gds.py``, ``flow/tsc_cluster/merge_gds.py``)
     - none
     - no
   * - Abstract
     - ``LEVEL.lef``
     - ``flow/abstract.tcl``, ``flow/tsc_cluster/views.tcl``, ``flow/eco_views.tcl``
     - none
     - no
   * - Gate netlist
     - ``LEVEL.v``
     - the same scripts
     - none
     - no
   * - Timing model
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - the same scripts, one session a corner
     - slow, typical, fast
     - yes
   * - Parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - the same scripts
     - slow, typical, fast
     - no
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``flow/views_sdc.tcl`` with ``SIGNOFF_MODE`` set, one session a mode
     - all
     - no

The kit has one set of extraction rules, so the three SPEF files of a set
hold the same wires. The ECO'd sets take the ECO stage's open extraction
with the updated rules (wire capacitance raised by 15% on M1 to M7), which
sign-off and the flat timing check also read. The constraints are written
as the timing views are, without the input drivers, which belong to the
level above, and after the clock tree. They carry the period at which make
closes the levels, 833 ps; ``make views CLOSURE_PERIOD=943`` writes them
at 1.06 GHz.

The SRAM macros have typical timing views only. Every Liberty view of both
levels therefore rests on the typical macro models wherever a port's path
starts or ends at a macro, and its slow and fast figures for such arcs are
estimates. The cluster's Liberty views contain the partition's, so they are
estimates as well, and so is every slack of either level that passes a
macro. GDS, LEF, netlist, SPEF and SDC do not depend on the macro timing.

3 Clocks
========

The block has two clocks, asynchronous to each other. Their pins are on the
west edge at the southwest corner, on M4. The table below gives them in each
mode.

=====  ========  =============  ==============  ========================================
Clock  func      shift          Uncertainty     Domain
=====  ========  =============  ==============  ========================================
clk    1.06 GHz  100 MHz        30 ps setup,    Partitions, sequencer, streams, status
       (943 ps)                 10 ps hold
       or 1.20
       GHz (833
       ps)
pclk   100 MHz   100 MHz        30 ps setup,    APB slave and its registers
                                10 ps hold
=====  ========  =============  ==============  ========================================

The insertion delay from the ``clk`` pin must stay at or below 595 ps. It is
planned as about 350 ps in the cluster's trunk, which runs north in the west
strip, east along the centre channel to the middle gap and from there both
ways, 220 ps inside a partition from its clock pin at the centre of its
inner edge, and 25 ps of margin for the kit
update. The skew must stay at or below 100 ps across the cluster and 80 ps
within a partition. Inside a partition the skew is 25.3 ps at the slow
corner (``make check-clock-partition``). Across the cluster the insertion
is 503.3 ps and the skew 41.0 ps at the slow corner, 55.3 ps at the fast
corner (``make check-clock-cluster``, run record 09). The two clocks cross only through the handshakes and
synchronizers of the block, and the constraints bound each crossing to
900 ps of transport delay with no hold check.

4 Ports and budgets
===================

The port budgets of the block are counted from the mean clock arrival at
its port registers, and not from the clock pin. The chip must balance the
block's insertion delay, so that the clock at the port registers is in step
with the clock of the logic outside. The budgets are given in section 1.2
of ``doc/interface.rst``. Each input is timed with a BUFx4_ASAP7_75t_R
driving it and each output with 5 fF of load.

The table below gives the pins that carry no budget and the bound that
replaces it.

=======================  ==========================================================
Pins                     Bound
=======================  ==========================================================
rst_n, presetn in func   900 ps from the pin to the first synchronizer flop, no hold check
rst_n, presetn in shift  4 ns from the pin to every register of its domain, since ``test_mode`` bypasses the synchronizers, no hold check
test_mode                No bound in any mode, since case analysis holds it static in every mode
scan_en                  Constant in func and shift. The flow times its buffer tree in two core cycles, since the tester changes it with the shift clock stopped.
Scan ports in func       4 ns, no hold check
Stream and APB in shift  4 ns, no hold check
=======================  ==========================================================

Inside the block the partition's inputs have 475 ps of input delay for the
tree and control buses, 425 ps for the document bus, 375 ps for the score
requests, 350 ps for the core reset and 500 ps for the test inputs, and its
outputs 450 ps of output delay, all in func and 4 ns in shift, counted from
the mean clock arrival in the same way. Each input budget is the measured
channel from the column register to the partition pin plus the cluster's
clock skew (``make channel-budget``, specification section 11.2).

5 Resets
========

The block has two reset pins, ``rst_n`` for the core and ``presetn`` for the
APB slave. Both are active low and may be asserted and released at any time,
asynchronously to both clocks. Each reset pin must be sampled low by at
least four consecutive rising edges of its own clock, also in test mode.
Each is synchronized by three flops of its own clock and applied
synchronously, because the kit's scan flops have no asynchronous reset.
Assertion and release both take effect three clock edges after the pin, and
the registers are reset at the fourth. The partitions take the core reset
through a register at the head of the centre channel and one in each column
bank, so that every partition leaves reset in the same cycle. The effect of
each reset alone is given in section 7 of ``doc/interface.rst``.

With ``test_mode`` high the synchronizers are bypassed, and each pin resets
its domain at the next clock edge. At power-up both reset pins must be low
together for at least four ``pclk`` cycles, so that each crossing starts from
a known state on both sides. The core
reset of the cluster's own logic is driven by a copy of the synchronizer's
last stage in each region (the west strip, the east strip and each column's
channel banks), and each copy's tree stays inside its region.

6 Scan chains
=============

The block has 2P + 4 = 20 scan chains, shifted with ``scan_en`` and
``test_mode`` high and both clocks at 100 MHz. Every flop is a scan flop, and
every clock gate passes the clock while ``scan_en`` is high. The chains are
stitched by location after the first placement of each level, so their
lengths change with each layout. The table below gives the lengths of the
current placed layouts.

===========  =======  ========================================  ============
Chains       Clock    Flops                                     Length
===========  =======  ========================================  ============
2p           clk      Partition p, its first chain              2,024
2p + 1       clk      Partition p, its second chain             2,025
16, 17, 18   clk      The cluster's own core flops              1,805 each
19           pclk     The cluster's own APB flops               150
===========  =======  ========================================  ============

Each flop takes its scan input from the inverted output (QN) of the flop
before it, because the kit's scan flops have no true output. A bit shifted
in therefore sits inverted k - 1 times in the flop at position k, and leaves
at ``scan_out`` inverted once for every flop of the chain. A chain of odd
length inverts the stream. The pattern generator must take the order and the
inversions from the final netlist.

The partitions' chains run straight through the cluster to pins on its outer
edges, beside each partition on M5. The cluster's own chains have their pins
on the west edge above the clock and APB pins. No chain ends on the first
flop of a synchronizer.

7 Power
=======

The block has one supply, VDD and VSS. The partition's supply pins are its
M6 straps (0.288 um wide at a pitch of 5.4 um), and the cluster's M7 straps
run over the partitions and connect to them. The cluster's supply pins are
its M9 straps (pairs of 2.2 um every 10.8 um). The chip feeds them
through a regular bump pattern on M9, which sign-off takes as the power
sources. M8 and M9 carry power only. The flow gives M8 and M9 a sheet
resistance of its own, because the kit leaves it at zero, which would stop
the drop analysis.

The static IR drop must stay at or below 3% of 0.63 V at the slow corner,
measured from the bumps. The drops of the two levels add, so the limit is
divided as 0.8% (5.0 mV) in the partition and 2.2% (13.9 mV) in the cluster,
as section 7 of ``doc/specification.rst`` derives. At the 1.20 GHz grade
the partition drops 0.68% and the cluster 1.81% at SS (run record 13), and
``make check-ir`` also judges the grade with the macros' planning power
scaled by the clock.

8 Macros
========

Each partition contains 13 macros of four types. The table below gives them.

==================  ==========================  =====  =====  ============
Macro               Use                         Ports  Count  Size (um)
==================  ==========================  =====  =====  ============
fakeram_256x64      Feature banks               One    8      16.72 x 42
fakeregfile_64x64   Level 6 and level 7 nodes   Two    2      8.36 x 28
fakeregfile_128x64  Leaves                      Two    1      8.36 x 33.6
fakeregfile_32x46   Scores                      Two    2      6.08 x 16.8
==================  ==========================  =====  =====  ============

Every pin of a macro is on its left edge on M4, and the macros block M1 to
M4. Each macro has a ring on M3 and M4 in its halo, under the partition's M5
and M6 straps.

The macros have typical timing views only. The constraints derate their
delays by 10% both ways and, in the partition, their setup checks by 10%,
and every figure that rests on these views is an estimate. The kit's
behavioural models are not used. The feature bank model ORs a write into
the old word, and the two-port models carry a single-port pin list. The
block's own models in ``rtl/macros/`` take the pin names and directions of
the LEF and Liberty views, and the testbench and sign-off simulate with
them.

9 Kit update
============

The late kit update bans the SLVT cells below unit drive and every AOI and
OAI cell with six or more inputs, and raises the wire capacitance of M1 to M7
by 15%. ``make tech VARIANT=update`` writes its technology set-up from the
installed kit into ``build/tech/update``, with the dont-use list and the
layer RC values. ``make partition-update-timing`` times the placed
partition with it.

The banned cells are on the dont-use list of every stage from the first
synthesis, so the frozen layouts of both levels contain none of them. The
ECO must change at most 5% of the other standard cells of each level.
``make partition-update`` and ``make cluster-update`` take the update as an
ECO on each level's frozen database (``flow/eco_update.tcl``), timed on the
update's own extraction. The partition needs no change. The cluster's ECO
adds one buffer to a document row bus net whose slew exceeded the limit
under the update. In release 1.1 the partition again needs no change, and
the cluster's ECO takes 46 of the frozen layout's hold pads off paths short
of setup at 833 ps and repairs hold and slew again (1.02% of its cells
changed). The hand-off sets are built by ``make views`` (section 2.1).

10 Speed grade
==============

Release 1.1 adds a 1.20 GHz grade of the same layouts on the updated kit,
the kit that is taped out. The grade changes only the core period, to
833 ps at SS 0.63 V 100 C with 5% OCV, 30 ps of setup and 10 ps of hold
uncertainty, hold also at FF. ``pclk`` and the shift clock stay at 100 MHz,
and the port budgets stay in absolute time, so the chip's external delays
are the same at both grades. The clock and port figures at 833 ps are given
below, from the ECO'd layouts on the update's extraction.

=====================================  ======================================
Figure                                 At 833 ps on the updated kit
=====================================  ======================================
Setup, worst at SS                     +9.9 ps (sign-off), +9.2 ps (flat)
Hold, worst at FF                      +5.4 ps (sign-off), +6.4 ps (flat)
Partition's minimum period at its pin  met at 833 ps (sign-off slack check)
Score stream input, cycle left inside  378 ps of the 803 ps after uncertainty
=====================================  ======================================

The score stream's registers hang on the east end of the clock trunk. In
release 1.2 the trunk is fed from the middle of the channel, and those
registers clock near the mean arrival at FF (run record 15). The chip's own
least input delay on ``score_tready`` stays 0.

11 Spare cells
==============

Release 1.2 holds spare cells in the base layers of both levels, so that a
late logic fix can be made in the metal layers alone. Every spare instance
is named ``spare_gNN_KIND_K`` and stands in a group of eleven spare cells
and two tie cells in one row. The table below gives the groups of each
level.

=========  ======  ===========  ====  =================================
Level      Groups  Spare cells  Ties  Spare flops in the scan chains
=========  ======  ===========  ====  =================================
Partition  32      352          64    64, on ``clk``, both chains
Cluster    80      880          160   160, on ``clk``, the core chains
=========  ======  ===========  ====  =================================

The spare flops are part of the scan chains and shift with them, so a
pattern set written for the chains must count them. Their data inputs are
tied low, so they capture 0, except a spare flop that a revision takes into
use (section 13). The spare gates' outputs are open and drive
nothing. A metal-only change is written as a patch and made by the
metal-only ECO stage (specification section 13) on the kit update ECO's
layout, the layout that is taped out.

12 Revision B
=============

Revision B of the cluster differs from revision A in the metal layers
alone. Its base layers, pins, ports, outline and partition layout are those
of the kit update ECO's cluster, so the two revisions share every mask up
to the first via. Revision B adds the register REVISION at 0x018 and
answers a write to a read-only register with ``apb_pslverr`` (interface
sections 6.1, 6.2 and 6.4).

Software tells the revisions apart with one read of 0x018. Revision A
answers with ``apb_pslverr`` and read data 0, and revision B returns 1
without error. A driver that writes TILES, HOLDS or PARTITIONS, which has no
effect in either revision, sees an error in revision B.

The hand-off views of revision B are written beside revision A's by ``make
views``, in ``build/views/tsc_cluster_revb/``.

13 Revision C
=============

Revision C differs from revision B in the metal layers alone, and shares
every base layer, pin, port and the outline with it. STATUS busy stays set
while the next tile's drain has begun behind the last beats of a tile
(interface section 6.4). Its register block is revision B's, and REVISION
reads 1 in both, so software cannot tell the two apart by a register. A
driver that must know that every score has left counts TILES, which serves
on all three revisions.

Revision C takes the spare flop ``spare_g30_flop_0`` into use for the
second egress bit. It keeps its place in its scan chain, but it captures
that bit rather than 0, so a pattern set written for revision B must be
generated again for revision C. Every other spare flop still captures 0.

The hand-off views of revision C are written by ``make views`` in
``build/views/tsc_cluster_revc/``.
