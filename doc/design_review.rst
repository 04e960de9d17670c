===========================
grapevine-tsc design review
===========================

The plan was reviewed against the requirements before any design work. Each
finding was shown with a concrete failing case, and the plan was then fixed.
The table below gives every finding, its severity, the fix or the reason for
none, and the test or run that covers it. Bench runs are named by their
plusargs, and the specification is ``doc/specification.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Every two-port macro writes one 64-bit word a cycle, but beats that
       carried eight 16-bit slots of one level needed two writes each from
       beat 8 on. The leaf macro is read in every cycle and has exactly 64
       free write cycles a tree, so 32 late leaf beats needing 64 writes
       forced about 22 hold cycles a tree (86 cycles a tree, 12,700 cycles at
       T = 100 against 10,600).
     - High
     - Each beat carries one node word and one leaf word (specification 2.2).
       Each partition has an eight-word leaf queue, and credits aim the
       landing at t + 13, so the store may answer up to five cycles late
       (specification 3.4 and 4.3).
     - test=workload at full rate with zero hold cycles and the measured
       tile interval. test=credit_late with delay 5 (no hold cycles) and
       delay 9 (hold cycles counted, scores exact).
   * - R2
     - With 570 ps of insertion, ``doc_tready`` launched at 470 ps or later
       appears to miss 943 - 470 - 30 ps.
     - Not a fault
     - Not a fault. The port budgets count from the mean clock arrival at
       the port registers, as for a block whose insertion the chip
       balances. The 595 ps insertion limit and port registers near the mean
       arrival still bind.
     - Sign-off clock and slack checks of the cluster, and the project's
       insertion delay script.
   * - R3
     - The reference array has the root at node 0 and the leaves at 255 to
       510. A store that sends it unshifted into slots that reserve slot 0
       scores a one-split tree wrongly.
     - Medium
     - Node i travels in node slot i + 1, and the leaves in their own slots
       (specification 2.2).
     - The model's self-test (a one-split tree with documents below, equal to
       and above the threshold, a padded depth-1 tree, and an unshifted array
       that the check rejects). test=odd_trees with the same trees at the
       cluster ports, and test=random (seeds 1 and 2) with padded trees of
       random depth.
   * - R4
     - With the buffer chosen by the tree number within a tile, T = 1 puts
       the first tree of two tiles in one buffer, which frees only when that
       tree starts, so the second tile never starts. T = 3 fails the same
       way.
     - Medium
     - The buffer is chosen by the tree count since the core reset
       (specification 3.4).
     - test=odd_trees with T = 1 and T = 3 over at least three tiles.
   * - R5
     - With PARTITIONS = 6 a tile is 3,072 document beats and 192 score beats
       where fixed counts of 4,096 and 256 were planned. Two rows of three
       miss the 2:1 outline, and 512 documents take more than 64T + 4,200
       cycles from T = 3.
     - Medium
     - Every count follows from P. Only P = 8 meets the throughput target,
       and the floorplan is drawn again if P is set to 6 (specification 6.2
       and 8.2).
     - Elaboration and a short bench run at PARTITIONS = 6 (make target
       p6). The choice of P is recorded with the first cell count.
   * - R6
     - A feature bank is 16.72 x 42 um with all pins on its long edge, so
       four a side need 168 um in a 140 um partition, and a crossbar
       distance of 50 um cannot be reached.
     - Medium to high
     - Three banks a side and a facing pair at the outer edge, with the
       farthest pin about 95 um from the crossbar. The cycle A and C budgets
       are taken from the placed design (specification 6.1 and 8.1).
     - Timing of cycles A and C at the slow corner after the first
       placement.
   * - R7
     - The targets stand at 0.63 V. A grid that just meets 3% at the typical
       corner reads about 3.5% at the slow corner, because the fixed macro
       power draws more current at the lower supply.
     - Medium
     - Power and drop are judged at the slow corner, with 0.8% (5.0 mV) in
       the partition and 2.2% (13.9 mV) in the cluster (specification 7).
     - Sign-off power and ir checks at both levels.
   * - R8
     - A register stage at the middle of the centre channel sent each beat
       back west to columns 0 and 1, so the channel carried the broadcast in
       both directions plus the score merge, about 341 of 437 M4 and M6
       tracks.
     - Medium
     - One eastbound bus with a register bank at each column, about 215
       tracks (specification 4.2 and 6.3).
     - Global-route congestion of the cluster over the centre channel.
   * - R9
     - Software programs T = 500 and enable, then ``rst_n`` alone is pulsed in
       the middle of a tile. The core copy returns to its defaults and no
       handshake follows, so ``doc_tready`` stays low for good, or the copy
       is X after reset.
     - High
     - When the core reset ends, the core asks for a fresh configuration copy
       and starts no tile until it has arrived (specification 4.6).
     - test=reset_core, with ``rst_n`` alone in mid-traffic, then tiles with
       the programmed T and no APB write in between, and an access in the
       first cycle after the reset ends. test=reset_apb for ``presetn``
       alone. The four-state reset simulation.
   * - R10
     - A tile of 4,097 beats, or a core reset while the document source
       keeps sending, shifts every later tile by one beat and mixes
       neighbouring documents. The tree link fails the same way after a
       resume in the middle of a tree.
     - Medium
     - After a misplaced last flag or a reset of one domain, beats are
       dropped through the next ``doc_tlast`` or ``tree_last``, and the
       following beat is beat 0 (``doc/interface.rst`` sections 2 and 3).
     - test=framing with a misplaced ``doc_tlast`` and a misplaced
       ``tree_last``, followed by traffic that must score exactly, and the
       error flags read and cleared over APB. test=reset_core for the drops
       after a reset.

The runs test=random (seeds 1 and 2), test=stalls and test=registers cover
the function in general and are not tied to one finding.
