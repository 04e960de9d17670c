=====================================================
Run 04: cluster placement, routing and first sign-off
=====================================================

The cluster was taken from synthesis with the partition as a black box to a
routed, filled database and a merged GDS (``make cluster-gds
cluster-hand-off``), and then through one whole run of ``signoff run
signoff/tsc_cluster.toml``.

1 Placement and global route
============================

Synthesis gave 15,018 cells of top-level logic with 5,538 registers. After
placement and repair the top level held 28,689 cells, most of them buffers on
the document buses and the score merge, which cross the 632 um die. Placed
setup slack at the slow corner was -33.7 ps (TNS -47.0 ps), within the
placement bar of -47 ps (5% of the period). The worst path ran from a document bus column register
(``u_doc_path.g_row[0].data_q[617]``) to partition 2's ``doc_data`` pins,
because each column register drives both its partition and the next column.

The first global route overflowed by 12,289 with the row-bus registers
inside the column gaps. Short rows at each gap's mouth in the outer
channels, where the row buses end in their column registers, brought the
overflow to 20 and then 0. The channel report below gives the worst cut of
each channel (M4 and M6 tracks across 11.88 um).

===========  ================  ======================
Channel      Worst M4 + M6     Plan (review R8)
===========  ================  ======================
South        208 of 432 (48%)  about 262
Centre       186 of 432 (43%)  about 215
North        184 of 432 (43%)  about 262
===========  ================  ======================

2 Clock trunk
=============

The trunk starts at the southwest clock pin and runs north in the west strip
and east through the column gaps on BUFx24 repeaters, with the partitions'
clock pins on column drivers and leaf trees on five taps. Balanced on the
router's own extraction, insertion was about 395 ps (mean) at the slow corner
with a spread of 59 ps.

3 First whole sign-off run
==========================

The run failed the checks below. Each is a row of signoff/pending.

.. code-block:: text

   clocks      port_skew 0.176 ns at SS (bar 0.047), port registers of the east strip late
   slack       setup -0.118 ns at SS, u_score_path.done_q to u_status.tiles_q
   slack       hold -0.068 ns at FF, score_tready to u_score_path.out_data_q
   electrical  slew 0.686 ns at g_partition[6].u_partition/score_data[29] (limit 0.32)
   ir          3.32% on VDD, 3.45% on VSS (limit 2.2) at the first column gap's mouth
   crossings   rst_n reaches u_broadcast.head_rst_n as if it were a synchroniser's first stage
   levels      the partition's whole run passed on an earlier GDS

4 Causes
========

The clock and slack failures share one cause. The flow balanced the trunk
and repaired hold on the router's own extraction, which the timer only uses
after a SPEF is written and read back. Without that round trip a 150 um hop
of the trunk costs 25 ps, where sign-off's extraction gives 72 to 121 ps, so
with sign-off's parasitics the cluster registers spread from 476 to 803 ps.
The kit update run (record 03) found the same gap independently: the
database that the flow timed at +71.3 ps setup and +0.3 ps hold reads
-21.2 ps and -45.3 ps once its own SPEF is read.

The crossing failure is structural. Synthesis mapped the test bypass of
``tsc_reset_sync`` (``test_mode ? pin : synchronised``) to an OA222 whose
consensus term joins the pin and the synchronised reset without
``test_mode``, so the case analysis of ``test_mode`` cannot cut the pin's
path.

The drop sits where the column gaps' short M2 rails hang on one pair of M7
straps. The partitions' score outputs drive 150 um hops with small drivers.

5 Next run
==========

The next iteration must balance and repair the cluster on extracted
parasitics (SPEF written and read back, as the partition flow does), widen
the grid at the gap mouths, buffer the partitions' score outputs at the
pins, keep the reset bypass as a plain multiplexer cell, and rebuild the
partition and the cluster from one partition layout for the levels check.
