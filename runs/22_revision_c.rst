=====================================
Run 22: revision C taken metal-only
=====================================

Revision C keeps STATUS busy set while two tiles share the score egress
(specification 15). The RTL patch adds one ``clk`` register, so the patch
derivation learned to put an added register on a spare flop, and the
metal-only stage took the patch on a copy of revision B's layout. The
figures below come from the work-tree build of commit ``d3593b6`` in an
empty build folder, and from the sign-off and own-script runs on it, each
named where it is used.

1 Fault and test
================

``tsc_status`` held a single egress bit, set by the drain start and cleared
by the tile-done event. With the next tile's drain started behind the last
beats of a tile, that tile's last take cleared the bit for both, and busy
read 0 while the second tile's beats waited. The testbench patch runs that
overlap in the ``stalls`` run (specification 15.2). On revision B's RTL:

.. code-block:: text

   MISMATCH [stalls] cycle 29303: busy with 4 beats of tile 4 waiting after tile 3: register 008 read 00000004, expected 0000000c under mask ffffffff
   BENCH FAIL (1 errors)

On revision C's RTL all twelve runs passed in the simulator and ``stalls``
passed in Verilator in under 3 s. The same outcome held at P = 6 and for
every mix of 4 to 16 beats left in the first stop with 1 to 17 in the
second, which were run in a scratch copy only.

2 Derivation
============

The revised synthesis holds one register that revision B's netlist lacks,
``u_status.egress_second_q``. The derivation put it on the free spare flop
nearest the registers around it, ``spare_g50_flop_0``, and the stage's
mapping rule, which follows the patch's gates, took ``spare_g30_flop_0``
instead. The derivation took the stage's choice and derived again, and the
two agreed in the next round.

The first patch read the tile-done flag ``u_score_path.done_q``, which
comes from the east strip, through an AO21 on g30 and a NOR2 on g54 into
the spare flop on g54. The flat timing of revision C at 833 ps failed on it
(``make revision-c-checks``):

.. code-block:: text

   flat: func  slow setup worst    -31.5 ps  total      -31.5 ps
   FLAT FAIL: func slow has negative slack, paths in build/checks/revision_c/period_833/flat/func_slow.rpt

The path left ``done_q`` at 633 ps, reached the west strip at 980 ps and
lost 143 ps in the AO21, which drove 48 um with a slew of 223 ps. The fix
reads a register leaf farther than 200 um from the register that reads it
at the root gate of the new cone only, and lets the search go one level
deeper. The derivation then gave the patch below, with ``done_q`` into the
last gate before the flop.

=====================  ======  ===========================  ======================================
Gate                   Kind    Spare                        Function
=====================  ======  ===========================  ======================================
``egress_q_1``         AO21    ``spare_g54_ao21_0``         new input B of ``egress_q``'s gate
``egress_second_q_1``  AO21    ``spare_g30_ao21_0``         ``~egress_q | egress_q_1``
``egress_second_q_2``  OAI22   ``spare_g30_oai22_0``        ``~(egress_second_q_1 | done_q)``
``egress_second_q``    flop    ``spare_g30_flop_0``         ``egress_second_q``, QN read back
=====================  ======  ===========================  ======================================

Both changed registers were proved over all 7 of their leaves, and the
patched netlist equals the revised synthesis at all 5,566 registers. The
OAI22 takes ``done_q`` on A2 and B2 and its inverse on B1, so its B pair is
always 1 and the gate acts as a NOR2, because g30's NOR2 is revision B's.
The derivation rejects the revised synthesis with the added register
clocked by ``pclk`` (``make revision-c-derive-rejects``):

.. code-block:: text

   derive: register u_status.egress_second_q$_SDFF_PP0_ of the revised synthesis is not in the layout and is clocked by pclk; a spare flop can stand in only for a register clocked by clk ahead of every clock gate

Revision B's patch and report are byte-identical with the changed
derivation.

3 ECO, loads and paths
======================

The stage mapped the four gates onto the predicted spares, routed 12 nets
with the 27,676 others held, and reported no router or rule violation. The
routed loads at SS are within every drive limit. The nets with the least
margin are given below.

=========================  ==========  =========  ========  ========
Net                        Estimate    Routed     Limit     Slew
=========================  ==========  =========  ========  ========
``_15365_``                 4.14 fF     4.13 fF    6.22 fF  189.5 ps
``spare_g30_flop_0_scan``  11.08 fF    15.55 fF   22.00 fF  252.1 ps
``eco_egress_q_1``         12.74 fF    16.16 fF   22.23 fF  255.6 ps
=========================  ==========  =========  ========  ========

Three routed loads exceed their estimates by 3.4 to 5.3 fF, where the
router left the spanning tree of the estimate. The worst slew of the patch
is 255.6 ps, against the 320 ps limit.

The new path check times every patched net at SS and FF at both periods
(``revision-b-paths``, which revision C's checks run with its own files).
The least setup slack through the patch at 833 ps is 40.6 ps, on the
tile-done buffer net ``net26228`` to ``u_status.tiles_q[31]``; the spare
flop's input has 111.4 ps. The least hold slack is 30.4 ps. At a 500 ps
period the check fails as it should (``make revision-c-paths-rejects``).
On revision B's layout the same check passes at both periods.

4 Sign-off
==========

Both revision C configurations were run with the release bars. Every check
passed but the record, which had no rows for them:

.. code-block:: text

   error run: runs/signoff.csv has no row for tsc_cluster_revc: run once with --record, and commit it
   SIGNOFF FAIL tsc_cluster_revc (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The rows were then written by a run of each with ``--record``, after the
partition's two runs. The figures of both are given below with revision
B's of release 1.3, setup at SS and hold at FF in the func mode, power and
drop at SS.

==========================  ========  ===================  ===================  ==============  ============
Configuration               Period    Setup, B / C         Hold, B / C          Power, C        Drop, C
==========================  ========  ===================  ===================  ==============  ============
``tsc_cluster_revc``        0.943 ns  +100.6 / +100.6 ps   +11.4 / +11.4 ps     744.6 mW        1.85%
``tsc_cluster_revc_grade``  0.833 ns  +0.263 / +0.259 ps   +11.4 / +11.4 ps     796.3 mW        2.03%
==========================  ========  ===================  ===================  ==============  ============

Both record runs gave SIGNOFF PASS with 30 checks passed. The worst path
of each mode and corner is revision B's, and the grade's setup moves by
0.004 ps on the broadcast hop of finding L3:

.. code-block:: text

   setup/func/SS 0.000259 ns (at least 0), u_broadcast.head_tree_data[126]$_DFF_P_/QN to u_broadcast.g_column[3].column_tree_data[126]$_DFF_P_/D
   hold/func/FF 0.01143 ns (at least 0), spare_g24_flop_1/QN to spare_g48_flop_0/SI
   equiv/registers  5629 of 5629 registers' next states proved equal to the synthesised netlist
   goals/nets_rerouted  12 (at most 12)
   frozen/base_layers  0 changes
   mutants/all  86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   mutants/control  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   coverage/lines  100 % (at least 90), 592 of 592 covered
   electrical/slew/func/SS  0 pins over; worst remap27457/B2 0.3146 ns (at most 0.32)

The equivalence check matched the spare flop to the revised synthesis's
``egress_second_q`` by its function, as it matches renamed registers, and
proved all 5,629 registers. The worst slew in the electrical check is
revision A's pin ``remap27457/B2``, which the patch does not touch. The
lines are from the grade's report; the 943 ps report gives the same for
all but slack, power and drop.

5 Own scripts and spare reach
=============================

Revision C's own scripts are revision B's with revision C's files: reset
from X on the netlist and on the patched RTL, scan shift, flat timing at
both periods, routed loads, paths through the patch at both periods, the
spare check against the stage's map and the drop split. The flat ``clk``
figures are given below.

======  ==============  ==============  ==============  ==============
Period  Setup at SS     Hold at SS      Setup at FF     Hold at FF
======  ==============  ==============  ==============  ==============
943 ps  +110.3 ps       +33.0 ps        +219.1 ps       +11.4 ps
833 ps  +0.3 ps         +33.0 ps        +109.1 ps       +11.4 ps
======  ==============  ==============  ==============  ==============

The spares left free reach 101.2 um against the 80 um target, with 584
cells over, where revision B's reach 95.8 um (finding L4). Revision C takes
the AO21 of g30 and g54, which were the nearest free AO21 of the cells
beside the APB block, and the reach of that kind sets the figure:

.. code-block:: text

   REACH FAIL: tsc_cluster: distance to a free ao21 spare 101.2 um at input11953, over 80 um (584 cells over)

6 Not run or not checked
========================

The testbench cannot see the second tile's drain start, and waits a fixed
300 cycles for it. The cycle in which busy falls after the last take is
not checked. DRC, LVS, power and drop were judged by sign-off only, and no
test of the scan patterns with the spare flop in use was run beyond the
shift simulation through every chain.
