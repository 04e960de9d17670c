===========================
grapevine-tsc specification
===========================

1 Design
========

The tree scorer cluster (``tsc_cluster``) scores a tile of documents against
an ensemble of T gradient-boosted trees of depth up to 8. It contains
``PARTITIONS`` copies of one hardened scoring partition (``tsc_partition``)
and top-level logic. The parameter is 8 by default and may be 6
or 8. Each partition holds 64 documents of the tile, so a tile holds 64P
documents, 512 at P = 8.

Scoring is tree-major. Trees arrive from the model store on a 128-bit credit
link, 64 beats a tree, and are broadcast to the back buffers of every
partition. Every partition evaluates one document-tree pair per cycle, in
lockstep with the others, and adds each leaf into a 32-bit score. Documents
enter on a 256-bit AXI4-Stream port, scores leave on a 64-bit AXI4-Stream
port once the tile's last tree has been applied, and software configures the
cluster over APB3. The ports, registers and transfer rules are specified in
``doc/interface.rst``.

The core clock ``clk`` runs at 1.06 GHz (0.943 ns) and the APB clock
``pclk`` at 100 MHz, asynchronous to it. Each domain has its own reset,
synchronized inside the cluster and applied synchronously, because the kit's
scan flops have no asynchronous reset. The design is built on the ASAP7 PDK
and closed at the slow corner (SS, 0.63 V, 100 C) with on-chip variation, and
hold is also checked at the fast corner.

The RTL was frozen at commit ``db34751`` (the last RTL change moved the
internal invariant checks out of the RTL into bound check modules). From then
on an RTL change needs a reason from a report, a review or a failing test,
named in its commit. The cluster's RTL has changed since for three such
reasons: the second review's cases S2 and S4 (``doc/design_review.rst``), the
crossing failure of the reset bypass in the first cluster sign-off run, and
a reset gate that crossed the die to the score port. The partition's RTL is
unchanged. The die outlines follow from the floorplan targets in
section 6: the partition die is 127.44 um square at the 52% starting
utilization, with the feature banks in columns of two, and the cluster die
is 581.04 x 290.52 um, exactly 2:1. The regional copies of the core reset
(section 4.6) were added after the freeze for the late kit update.

2 Data formats
==============

2.1 Trees
---------

A tree is described in the full binary tree array of "Scalable Inference of
Decision Tree Ensembles" (section IV.A). The root is node 0, node i has
children 2i+1 and 2i+2, the internal nodes are 0 to 254, and the leaves are
nodes 255 to 510. An internal node holds a feature index (8 bits) and a
threshold bin (8 bits). The walk goes to the right child when the document's
bin for that feature is greater than the threshold, so a bin equal to the
threshold goes left. A leaf is a 16-bit two's complement value.

A tree shallower than 8 is padded as in "Random Forest Architectures on FPGA
for Multiple Applications" (section 3.1). A leaf above the last level becomes
a node whose two subtrees repeat its value down to the leaves. The word of a
padding node does not change the result, because both of its subtrees end in
the same leaf value, so any word may be sent. The reference model sends 0.

2.2 Tree beats
--------------

The link carries node i in node slot h = i + 1. The root is then slot 1, the
children of slot h are slots 2h and 2h + 1, level L holds slots 2^L to
2^(L+1) - 1, and every level starts on a 64-bit word. Node slot 0 is reserved
and carries zero. Leaf k (node 255 + k) travels in leaf slot k, and the walk
of section 2.1 ends in slot 256 + k after eight levels.

A tree is sent as 64 beats of 128 bits, because every two-port macro writes
one 64-bit word a cycle. Beat b carries node slots 4b to 4b + 3 in bits
[63:0] and leaf slots 4b to 4b + 3 in bits [127:64]. Slot 4b + k takes bits
[16k+15:16k] of its half, and a node word holds the feature in bits [15:8]
and the threshold in bits [7:0]. The levels fall on beats as the table below
shows.

=========  ============  =============
Level      Node slots    Beats
=========  ============  =============
0 and 1    1 to 3        0
2          4 to 7        1
3          8 to 15       2 and 3
4          16 to 31      4 to 7
5          32 to 63      8 to 15
6          64 to 127     16 to 31
7          128 to 255    32 to 63
=========  ============  =============

Both children of a level 6 or level 7 node, and both leaves under a level 7
node, lie in one 64-bit word. This lets a stage fetch the pair one level
early and pick the child with the compare result.

2.3 Documents
-------------

A document is 256 feature bins of 8 bits. Beat i of a tile (0 to 512P - 1)
carries the same 8-byte word of four documents, because a feature bank
accepts one 64-bit word a cycle. With g = i / 32 and w = i mod 32, lane j
(bits [64j+63:64j]) holds document 4g + j, and byte k of a lane holds
feature 8w + k. Partition p takes beats 512p to 512p + 511, which are its
documents 64p to 64p + 63.

Within the partition, local document l = d mod 64 is stored in feature bank
l mod 8 at word (l / 8) x 32 + w, byte k holding feature 8w + k. Each of the
eight banks therefore holds eight documents, and a beat writes four banks.

2.4 Scores
----------

The score of a document is the sum of the T sign-extended leaves that it
reaches, as a 32-bit two's complement value modulo 2^32. The sum cannot
wrap, because 65,535 trees of at most 32,768 in magnitude stay below 2^31.
Score beat i carries document 2i + 1 in bits [63:32] and document 2i in bits
[31:0]. A tile gives 32P score beats, partition 0 first.

The reference model (``model/tsc_model.py``) implements these formats and
gives the beats and exact scores of any tile. Its self-test runs with
``python3 -m unittest discover -s model``.

3 Partition
===========

3.1 Units
---------

The partition contains the units below.

========================  ==========================================================
Unit                      Function
========================  ==========================================================
tsc_feature_bank (x8)     256x64 single-port bank, byte select and 8-bit output register
tsc_doc_loader            Writes each document beat into four banks in one cycle
tsc_crossbar              Steers stage addresses to banks and bank bytes to stages on a fixed rotation
tsc_level_stage (x8)      Node select, bank address, compare, child index and the next level's node pair
tsc_node_prefetch (x3)    Reads the level 6, level 7 and leaf macros one level early
tsc_node_buffer           Front and back flop buffers of levels 0 to 5 (2 x 63 x 16 bits)
tsc_tree_loader           Writes broadcast beats into the back buffers and the leaf queue
tsc_leaf_stage            Leaf select from the prefetched leaf pair
tsc_score_accumulator     Read, add and write of 32-bit scores in two 32x46 banks, and score reads
tsc_partition_control     Document counters, tree tokens, buffer of each level, clock enables, bank rotation
========================  ==========================================================

Every input is registered at the partition's pins before any logic, and the
score outputs come straight from flops. The partition takes no decision of
its own about when to score. It follows the control word that the sequencer
sends, so all partitions stay in the same state. The pin register takes the
partition's reset directly, and the rest of the partition is reset one
cycle later.

The partition contains 63 clock gates, each a ``tsc_clock_gate``. The table
below lists them with their enables.

=====================================  =====  ===================================================
Gated registers                        Count  Enable
=====================================  =====  ===================================================
Node buffer word (four slots)          32     A beat writes that word of that buffer
Leaf queue entry                       8      A beat is written into that entry
Feature bank, its select and output    8      Run cycle or document write
Level stage                            8      Run cycle with a document in cycle A, B or C of the level
Node and leaf prefetch                 3      Same enable as the stage of the level above
Score banks                            1      Run cycle or score read
Accumulator steps                      1      Run cycle with a document in the accumulator, or reset
Leaf stage                             1      Run cycle with a leaf to select
Control state                          1      Run cycle or reset
=====================================  =====  ===================================================

A hold therefore stops the stages, the banks and the accumulator by their
clocks. The gates of the feature banks and score banks keep their read data
on the macro outputs through a hold.

3.2 Level pipeline
------------------

Documents enter level 0 in the order l = 0 to 63, one a cycle, for each tree.
Every level takes exactly three cycles.

In cycle A the stage selects its node from a pair of nodes that was selected
for it one cycle earlier, using the compare bit of the level above. The
pair holds both children of the parent node, so cycle A is a 2:1 select. At
level 0 the pair is the two buffers' roots, selected by the tree's buffer.
The stage sends the word address (l / 8, feature[7:3]) through the crossbar
to bank l mod 8, and the bank registers feature[2:0].

In cycle B the bank is read, the bank selects the byte by the registered
feature[2:0], and an 8-bit register at the bank takes it. Only eight bits
per bank cross the partition for that reason.

In cycle C the stage takes the byte from the crossbar, compares it with the
threshold and registers the child index. The index carries the tree's buffer
in its top bit, so every document carries its buffer down the levels. In the
same cycle, and in parallel with the compare, the stage selects the pair of
children of its current node from the next level's buffer and registers it.
For levels 1 to 5 the pair comes from the flop buffers. For levels 6 and 7
and for the leaves it comes from ``tsc_node_prefetch``, which reads the
macro word with both children in cycle A of the level above, selects the
pair in cycle B and keeps it in a register through a hold, because the
macro takes no read while the pipeline holds.

In run cycle c the stage of level L reads bank (c - 1 - 3L) mod 8 in cycle B.
Because 3 and 8 have no common factor, 3L differs modulo 8 for the eight
levels, so the stages always read eight different banks and no arbitration
is needed. A tree enters level 0 only in a run cycle whose count since reset
is a multiple of 8. Document l is then in cycle B of level L in run cycle
t + l + 3L + 1, and the rotation gives it bank (t + l) mod 8 = l mod 8,
which is the bank that holds it. The crossbar is an AND-OR select on a
one-hot rotation of eight bits.

After level 7 the leaf goes to the accumulator, which reads the score, adds
the sign-extended leaf and writes the sum back. The first tree of a tile
writes the leaf without the add. Even documents are held in score bank 0 and
odd documents in bank 1, at address l / 2, and bits [45:32] of both banks are
written as zero.

3.3 Schedule of one tree
------------------------

Take a tree that enters level 0 in run cycle t. The events of document l fall
in the run cycles below. A run cycle is a cycle in which the pipeline
advances, and a hold stops the count.

==========================================  ==================
Event (document l)                          Run cycle
==========================================  ==================
Level L, cycle A                            t + l + 3L
Level L, cycle B (bank read)                t + l + 3L + 1
Level L, cycle C (compare)                  t + l + 3L + 2
Level L pair from the flops (L = 1 to 5)    t + l + 3L - 1
Level 6 node pair read captured             t + l + 15
Level 7 node pair read captured             t + l + 18
Leaf pair read captured                     t + l + 21
Score read captured (not for a first tree)  t + l + 23
Score write captured                        t + l + 26
==========================================  ==================

The last feature bank read of a tree is therefore captured at the end of run
cycle t + 85 and its last score write at the end of t + 89. A score word is
read again by the next tree 61 run cycles after its write, so the two ports
of a score bank never meet on one address.

3.4 Tree buffers and the landing window
---------------------------------------

Every level holds two trees. Tree n, counted from the core reset and not from
the start of a tile, is in buffer n mod 2. An odd tree count per tile then
needs no special case. Levels 0 to 5 are flops. Level 6 is a 64x64 two-port
macro (16 words a tree), level 7 a 64x64 (32 words a tree) and the leaves a
128x64 (64 words a tree). A level reads its front buffer while the tree
loader writes the back buffer, so a macro never reads and writes one buffer
in the same cycle.

Level L changes to tree n + 1 three cycles after level L - 1 does, and the
buffer that held tree n - 1 is then free for tree n + 1. With tree n at
level 0 in cycle t, level L of tree n + 1 may be written from t + 3L, the
level 6 and level 7 macros from t + 15 and t + 18 (they are read one level
early), and the leaf macro from t + 21. The leaf macro is read in every
cycle, so its free half takes exactly one write a cycle from t + 21 to
t + 84. A queue of eight leaf words holds the leaf words that land earlier.
It writes its head word whenever that word's buffer half is not the half
that level 7 reads, and both halves are free after the reset until level 7
takes its first tree.

With beat b of tree n + 1 landing at x + b, every deadline is met for x from
t + 13 to t + 18. The lower end is set by the queue, because leaf word b waits
t + 21 - x cycles and the queue holds eight. The upper end is set by the last
level 7 word (beat 63), which must be written by t + 81 so that document 0 of
tree n + 1 can read it in run cycle t + 82.

4 Cluster
=========

4.1 Units
---------

The top-level logic contains the units below.

=======================  ==============================================================
Unit                     Function
=======================  ==============================================================
tsc_sequencer            Tile phases, tree starts, hold decisions and the control word
tsc_seq_ingress          Tree link input register, framing check, drops and beat tags
tsc_seq_credit           Credit return queue and a copy of the store's credit count
tsc_seq_leaf             Copy of the partitions' leaf queue occupancy
tsc_broadcast            Register tree that carries beats, control and reset to every partition
tsc_doc_path             AXI4-Stream slave with look-ahead ready, framing check, and one document bus per row
tsc_score_path           Score read requests, column-by-column merge, skid FIFO and AXI4-Stream master
tsc_apb_regs             APB3 slave, configuration registers and error flags
tsc_status               Tile and hold counters, busy, error events and the presence of a configuration copy
tsc_cdc_handshake        Four-phase request and acknowledge crossing with held data
tsc_sync                 Two-flop synchronizer
tsc_reset_sync           Reset synchronizer of each domain, with the test bypass
tsc_reset_copy           Regional copy of the core reset synchronizer's last stage
tsc_clock_gate           Wrapper of the kit's integrated clock gate with test enable
SRAM wrappers            One per macro type
=======================  ==============================================================

4.2 Broadcast
-------------

The partitions are followers. The sequencer alone decides each cycle's beat,
tree tokens and hold, and sends them as one control word through the same
register pipeline as the beats. No ready signal is combined across
partitions, so the partitions cannot drift apart, and the sequencer knows
each partition's state from the schedule that it sent.

A tree beat passes the registers in the table below. Every partition sees the
same depth, so a beat on the port in cycle q lands in all partitions in
cycle q + 5 and is held in the sixth register.

=====  =================================================
Stage  Register
=====  =================================================
1      West edge input register
2      Sequencer output (beat and control word)
3      Head of the centre channel
4      Register bank of the partition's column
5      Partition pin register
6      Back buffer, node macro or leaf queue (the beat lands)
=====  =================================================

One eastbound bus runs from the channel head to the column banks, so no
broadcast wire runs back west in the channel. Partition p belongs to column
p mod (P / 2). The partitions' reset passes a register at the channel head
and one in each column bank, so every partition leaves reset in the same
cycle. The column banks are equal by design and must be kept apart by
synthesis.

4.3 Credits and hold
--------------------

The cluster returns one credit per beat, in beat order, timed so that a beat
sent in the cycle after its credit lands at the lower end of the window of
section 3.4 (x = t + 13). A credit leaves the cluster six cycles before the
beat that it pays for lands (one cycle in the model store and five register
stages of section 4.2), so the credit of beat b of tree n + 1 is driven in
cycle t + 7 + b. It travels with the control word of run index 10 + b, so a
hold delays it with the pipeline. The upper end of the window (t + 18) is
what leaves the store its five cycles of slack. Because the sequencer
starts the next tree at index 64, the start takes over the last ten credits
of the previous schedule, and one credit leaves in every run cycle.

The sequencer keeps its own copy of the store's credit count and tags every
beat with its index and buffer. It holds the whole scoring pipeline (every
stage, bank read, macro read and the accumulator) whenever a beat would be
late, by the rules of section 2.3 of ``doc/interface.rst``. Three of those
rules go beyond the landing window. The first tree of a tile starts only
when it is whole, because its tile may wait long before SCORE. After a
discarded tree the next tree's first beats are not waited for at indices 18
to 20. At index 20, level 7 takes the running tree's leaf half, so the
sequencer follows the leaf queue of the partitions in ``tsc_seq_leaf`` and
holds until the tree's last leaf word has left or is at the head. Discarded
leaf words stay in the queue and would otherwise delay that word past its
read.

Tree beats, document writes and score reads continue during a hold. The bank
rotation counts run cycles only, so it stays intact across a hold. Hold
cycles are counted for software.

4.4 Tile phases
---------------

A tile passes through LOAD, SCORE and drain. LOAD writes the tile's 512P
document beats into the banks. SCORE applies the T trees. The drain reads
the tile's 32P score beats out while the next tile is in LOAD.

The tile boundary is the cycle in which the sequencer decides the control word
of run index 85 of the previous tile's last tree (cycle t_T + 81), or after
the core reset the first cycle with a configuration copy present. From there
the sequencer opens the LOAD in every cycle in which the core's
configuration copy has enable set and T above zero, and keeps the latest
such T. The LOAD opens at the port in cycle t_T + 83 of the last tree, so
the first document write falls two cycles after that tree's last bank read
at t_T + 85. The tile takes that T when its beat 0 has passed the framing
check, and the LOAD then stays open until the tile's last beat has reached
the pins of partition P - 1. ``doc_tready`` closes after the tile's last
beat. Because T is taken at beat 0 and not at the boundary, software can
read the scores of a tile and change T before it sends the next one.

SCORE starts when the last document beat has been written in every
partition, the first tree of the tile is whole, the previous tile's drain
has presented its last read to the partitions, and the run count is a
multiple of 8. The start reaches the partitions at least five cycles after
the last beat is at the pins of partition P - 1. Trees stream on across
tiles, so the first tree of a tile is normally in its buffer before the
tile's LOAD ends.

The drain starts in cycle t_T + 90, one cycle after the last score write of
the last tree. The timing of these events at the ports is given in section 5
of ``doc/interface.rst``.

4.5 Document and score paths
----------------------------

The document path registers each beat at the west edge and drives one
document bus per partition row. Row 0 (partitions 0 to P/2 - 1) uses the
south channel and row 1 (P/2 to P - 1) the north channel, with a register
stage per column. A beat accepted at the port in cycle h is at the pins of
partition p in cycle h + 3 + column(p). ``doc_tready`` comes from a flop
that takes the framing state after the beat in the port register and then
the beat at the port, so the port closes after a tile's last beat without a
skid register. The framing check sits behind the port register, and an
erroring beat is never forwarded.

Score reads leave the west strip eastwards with a register per column.
Responses merge eastwards column by column (the OR of the column's two
partitions with the registered merge from the west), so every partition has
the same round trip of 4 + C cycles from the request head to the FIFO. A
skid FIFO of 16 entries and the AXI4-Stream master sit in the east strip.
Read requests are issued against 16 credits from the FIFO, and a credit
returns C cycles after its entry leaves, so the loop of 7 + 2C cycles fits
the FIFO and the drain runs at full rate. ``score_tlast`` is restored by
counting the beats written into the FIFO.

4.6 Configuration, status and resets
------------------------------------

Configuration crosses from ``pclk`` to ``clk`` through a four-phase handshake
with held data, which runs continuously and carries enable and T together.
The request follows the inverted synchronized acknowledge, so a new copy
starts as soon as the previous handshake has returned to zero, and a reset
of either side alone restarts it. A tile takes T from the core's copy when
its beat 0 is accepted. A write sets STATUS config_pending, which clears once
a copy captured after the write has been acknowledged by the core. Status crosses back the same way in a word of 68 bits (the two
error events, config_loaded, busy, HOLDS and TILES). An error event is held
in the core as a pending bit until a status copy has taken it, and the APB
side sets its flag when that copy arrives. The events therefore need no
toggle synchronizers of their own.

The core reset ``rst_n`` passes three flops of ``clk`` in ``u_core_reset``,
which sits in the middle column gap. The third stage is repeated in every
region of the core logic, each copy taking the second stage, so that all
copies release on the same edge and no reset path crosses the die in one
cycle. The copies are listed in the table below.

=============================  ============================================================
Copy                           Registers reset
=============================  ============================================================
``u_west_reset``               Sequencer, channel head, document and score request heads,
                               status, both handshakes, ``tree_credit`` and ``doc_tready``
``u_east_reset``               Skid FIFO and stream master, ``score_tvalid``
``g_column_reset[c].u_reset``  Document row-bus banks and score request, merge and credit
                               registers of column c
``u_core_reset``               Partition reset chain (channel head, then each column bank)
=============================  ============================================================

Each copy is placed among the registers that it resets, in the west strip,
the east strip or the column gap west of its column at the centre channel.
The stream handshake outputs are gated by their region's copy. Every copy
is a scan flop with the same test bypass as the synchronizer
(``tsc_reset_copy``), so in test mode the pin resets every region at the
next clock edge. The copies were added after the RTL freeze, because the
single synchronised reset reached the score port's registers in the east
strip in one cycle from the middle gap and missed setup by 32.9 ps under
the late kit update (run record 08). The latency of every port is
unchanged.

When the core reset ends, the core waits for a fresh configuration copy and
starts no tile until it has arrived, so a core reset alone keeps the
programmed T and enable. The copy is present one cycle after it lands. The
behaviour at the ports for each reset is given in ``doc/interface.rst``.

4.7 Scan and clock gating
-------------------------

The design has full scan. Each partition has two chains, and the cluster has
three chains of its own ``clk`` flops and one of its ``pclk`` flops, so there
are 2P + 4 chains (20 at P = 8). In the RTL the partitions' chains are wired
straight through to the cluster ports, and every chain is stitched in the
layout by location. Every clock gate is the kit's ICGx1_ASAP7_75t_R behind
``tsc_clock_gate``, with its test enable driven by ``scan_en``, so every flop
behind a gate shifts in scan mode. The clock gates of the partition are
listed in section 3.1, and the cluster has none. In test mode the reset
synchronizers are bypassed so that the pins control the resets.

5 Memories
==========

Each partition contains 13 macros, and the cluster contains 104. The table
below gives their use and size.

================  ==================  =====  ==========  ============  ==========
Use               Macro               Count  Words used  Size (um)     Area (um2)
================  ==================  =====  ==========  ============  ==========
Feature banks     fakeram_256x64      8      256         16.72 x 42    702.2
Level 6 nodes     fakeregfile_64x64   1      32 of 64    8.36 x 28     234.1
Level 7 nodes     fakeregfile_64x64   1      64          8.36 x 28     234.1
Leaves            fakeregfile_128x64  1      128         8.36 x 33.6   280.9
Scores            fakeregfile_32x46   2      32          6.08 x 16.8   102.1
================  ==================  =====  ==========  ============  ==========

The score banks use bits [31:0] of their 46-bit words.

The feature banks are single port, and the others have one write and one
read port on the same clock. All pins of every macro are on its left edge on
M4, and the macros block M1 to M4. The macros have typical timing views only.
Clock to read data is 218 ps, and setup and hold are 50 ps on every input.
Timing takes a 10% derate on them, and every figure that rests on these views
is an estimate.

The kit's behavioural models are not used. The feature bank model ORs a
write into the old word, and the two-port models carry a single-port pin
list. The project's own models in ``rtl/macros/`` take the pin names and
directions of the LEF and Liberty views. Read data is registered on the read
clock edge, a write takes effect on the write clock edge under a per-bit
mask, a read of the address being written in the same cycle returns the old
word, and an X on an enable or an address gives X on the read data. Read
data is held while the read enable is low, but the design does not rely on
it. Each macro is instantiated only through its wrapper in ``rtl/sram/``.

6 Floorplan and clocking
========================

6.1 Partition
-------------

The partition is sized by its starting utilization of 52%, taken over the
macros (6,571 um2 from their LEF sizes) and the cells (1,600 um2 at
synthesis). The core is therefore 125.28 um square (15,695 um2, 464 rows of
0.27 um), and a margin of 1.08 um gives a die of 127.44 um square (16,241
um2). The die side is a whole multiple of 2.16 um, the common multiple of
the row height and of the 0.432 um column grid of section 6.2, so that every
partition lands on the cluster's rows and M5 tracks. The floorplan derives
the side from the netlist in the same way and reports 52.1%.

The feature banks are 42 um tall with all pins on one long edge. Three in a
column would need 126 um plus their gaps, more than the core, so the banks
stand in columns of two. The table below gives the arrangement, with the
pin edge of every macro facing the logic beside it.

=======================  ==============  ===========  ==============================================
Macros                   Place           Orientation  Reason
=======================  ==============  ===========  ==============================================
Banks 0 and 1            West column     MY           pin edge faces east into the centre
Banks 4 and 5            East column     R0           pin edge faces west into the centre
Banks 7 and 6            Outer edge      MY, R0       facing pair across a 12 um lane at the middle
Banks 2 and 3            Inner edge      MY, R0       facing pair across a 12 um lane at the middle
Level 6 and 7 nodes      Northwest       MY, R0       facing across a 10 um lane, under the tree pins
Leaf and score banks     Northeast       MY, R0       leaf faces the two stacked score banks across
                                                      a 10 um lane, under the score pins
=======================  ==============  ===========  ==============================================

The two banks of a column stand 1.62 um apart (the 1.5 um halo rounded up
to whole rows), so a column is 85.62 um tall. The northeast stack of score
banks (two of 16.8 um and a gap) stands on the east column with one halo,
and its top at 123.72 um sets the pin strip along the inner edge to
2.64 um. The inner pair, the node macros and the leaf macro share that top.
The level stages, the crossbar and the node buffers sit in the cross-shaped
area between the four bank groups, 35 um tall between the pairs and 20 um
wide beside them. The leaf macro's pin edge stands 56 nm past a multiple of
144 nm, the common period along x of the M4 grid (36 nm) and the M5 tracks
(48 nm), because the router found no clean access to its pins at two other
phases.

The farthest bank pin is 105.8 um of wire from the stage registers (bank 0,
the southwest corner), against 126 um on the earlier outline of three-bank
columns. The placed partition (``make partition-cycles``) gives the budgets
of cycles A and C at that bank in the table below, at the slow corner with
the clock period of 943 ps.

=======  ===========================================  ========  ======
Cycle    Path                                         Arrival   Slack
=======  ===========================================  ========  ======
A        stage register, crossbar, bank address pin   632 ps    226 ps
C        bank byte register, compare, stage register  589 ps    288 ps
=======  ===========================================  ========  ======

The inner edge (north in R0) carries the tree, control, score, scan and
clock pins, on M5. From west to east these are the tree control and node
word (78 pins over the node macros, 3.1 to 39.5 um), the scan and test pins
(40.5 to 57.7 um), the clock pin at the centre (63.72 um), the leaf word
(64 pins, 87.9 to 110.1 um) and the score port (71 pins over the leaf and
score banks, 111.1 to 125.4 um). The outer edge carries the 266 document
pins (data, beat index and valid), 133 on each side of the outer pair
(20.8 to 39.5 um and 87.9 to 106.6 um, about three M5 tracks apart). Signals use
M1 to M6, and the power grid ends in M6 straps, which are the partition's
supply pins.

6.2 Cluster
-----------

The partitions stand in two rows of four. P0 to P3 form the south row in R0
and P4 to P7 the north row, mirrored about the x axis, so that every inner
edge faces the centre channel. Three horizontal channels (south, centre and
north) run the full width, and the columns stand apart by a gap. A west
strip holds the tree and document ingress, the sequencer and the APB logic,
and an east strip holds the score egress. The channels keep no cell rows
between the strips, so that no rail via closes a channel track, and the
channel registers stand in the column gaps and the strips. The figure below
shows the arrangement.

.. code-block:: text

   +------+-------------------------------------------------+----+
   |      |  north channel: document bus of row 1           |    |
   |      |  P4 (MX)  |  P5 (MX)  |  P6 (MX)  |  P7 (MX)    |    |
   | west |  centre channel: tree broadcast, control,       |east|
   | strip|  score requests and merge, clock trunk          |    |
   |      |  P0 (R0)  |  P1 (R0)  |  P2 (R0)  |  P3 (R0)    |    |
   |      |  south channel: document bus of row 0           |    |
   +------+-------------------------------------------------+----+
   SW corner: clk, pclk, rst_n, presetn, APB
   West edge: tree link and document stream     East edge: scores

The widths are whole multiples of the row height and of the M5 track pitch,
so that every partition lands with its M5 pins on the cluster's tracks. The
table below gives them and the outline that follows.

======================  ==========  ===========================================
Item                    Size (um)   Derivation
======================  ==========  ===========================================
Partition die           127.44      Section 6.1
Channel                 11.88       44 rows
Column gap              11.664      27 x 0.432
West strip              24.192      56 x 0.432
East strip              12.096      28 x 0.432
Outline width           581.04      24.192 + 4 x 127.44 + 3 x 11.664 + 12.096
Outline height          290.52      3 x 11.88 + 2 x 127.44
======================  ==========  ===========================================

The outline is exactly 2:1 and takes 168,804 um2, within the 173,000 um2
planned at the RTL freeze. The top-level logic (15,222 cells at synthesis,
2,270 um2) takes about 6% of the 38,900 um2 outside the partitions, so the
channels are sized by their wires and not by their cells. The tree and
document links enter on the west edge, the scores leave on the east edge,
and the clock, reset and APB pins are at the southwest corner, on M4. The
partitions' scan pins are on the outer edges beside their partitions, on
M5. The cluster routes signals on M1 to M7. M8 and M9 carry power only, and
the supply pins are on M9. If P is set to 6, the floorplan is drawn again
for the same 2:1 outline before placement.

6.3 Channels
------------

The partitions block M1 to M6, so every east-west wire of the cluster runs in
a channel, on the horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch). A
channel of 11.88 um has 247 M4 tracks and 185 M6 tracks, 432 in all. The
planned demand is given in the table below.

=======  ==========================================================  =========  =====
Channel  Wires                                                       Count      Share
=======  ==========================================================  =========  =====
South    Document bus of row 0 (256 data, beat index, valid)         about 266  62%
North    Document bus of row 1                                       about 266  62%
Centre   Tree beat, control word, score requests and merge, resets   about 215  50%
=======  ==========================================================  =========  =====

The centre channel's count is made of the tree beat (136 wires with its beat
index, buffer and valid), the control word (4), the score requests (6), the
score merge (65), and the reset and test controls.

The global route of the cluster (``make cluster-global-route``, run record
09) measured the use in the table below, at the worst cut across each
channel.

=======  ==================  =====
Channel  M4 and M6 tracks    Share
=======  ==================  =====
South    176 of 432          41%
Centre   199 of 432          46%
North    175 of 432          41%
=======  ==================  =====

The longest broadcast hop, from the channel head in the west strip to the
last column's register bank in the gap west of that column, is about 430 um
and is given one full cycle.

6.4 Clock
---------

The clock pin is at the southwest corner. A trunk of large buffers on M7 and
M6 runs north in the west strip to the centre channel (about 145 um) and then
east along it without a load to the middle column gap, from where it spreads
east and west. Each node of the trunk drives a tap for the cluster's flops
nearby (in the west strip, the column gaps and the east strip), and the
column drivers, which feed the clock pins of a column's two partitions,
stand one gap from the middle on their side. Both ends of the channel are
then four trunk hops from the clock pin and every column three. The tree
builder balances the taps against each partition's own insertion delay.

The insertion budget of 595 ps from the ``clk`` pin is split into about
350 ps for the trunk of about 640 um, 220 ps inside the partition from its
clock pin to the farthest flop or macro, and 25 ps of margin for the wire
capacitance of the late kit update. The skew budget is 80 ps within a
partition and 100 ps across the cluster, which leaves 20 ps for the mismatch
between column taps and the cluster's own flops. The cluster's port budgets
count from the mean clock arrival at the port registers, so the insertion
delay is balanced at the chip level and is not charged against them.

The trunk and column nets are routed at six times the least spacing, which
halves the coupling to the channel buses beside them, and the trunk, column
and tap buffers are SLVT. The routed layout is extracted with the kit's
rules and every branch is balanced on that extraction to the latest branch
without pad buffers. The cluster on the 52% outline measures 503.3 ps of
insertion and 41.0 ps of skew at the slow corner, and 55.3 ps of skew at
the fast corner (``make check-clock-cluster``, run record 09). Inside the
partition the skew is 25.3 ps at the slow corner.

The core reset synchroniser sits in the middle column gap below the centre
channel, fed from the ``rst_n`` pin by repeaters, so that each regional copy
of its last stage (section 4.6) is within one register hop of it. Each
column's channel register banks stand in the column gaps beside the pins
they serve: the tree broadcast and the document row banks west of the
column, by the partitions' tree and document pins, and the score request,
merge and credit stages east of it, under the score pins. The placement
draws them there after global placement. Each partition's output pins face a short row
of cells in the centre channel, where one buffer for each output takes the
long wire, so that no partition output drives a channel hop.

7 Power
=======

Power and static IR drop are judged at the slow corner (0.63 V), where the
targets stand. The planning power of the macros is 4 mW for a single-port
and 2 mW for a two-port macro, which is 42 mW per partition (8 x 4 + 5 x 2)
and 336 mW for the cluster. At 0.63 V the macros alone draw 67 mA per
partition and 533 mA in the cluster. The power of the logic is taken from
the activity of the testbench's sustained workload run.

Each partition has M1 and M2 rails, M5 and M6 straps, and rings on M3 and
M4 around its macros. The cluster joins the partitions' M6 pins with M7
straps and carries an M8 and M9 mesh, fed from a regular bump pattern on M9 that is given to the sign-off
analysis as the power sources. Section 11.3 gives the grid as sized for the
1.20 GHz grade.

The drops of the two levels add, so the 3% limit (18.9 mV) is divided
between them. The partition takes 0.8% (5.0 mV) and the cluster 2.2%
(13.9 mV). The cluster gets the larger share because it carries the current
of all eight partitions from the bumps through M9, M8 and M7, while a
partition's current flows only a short way to the M6 straps above it. For the macro current alone
this allows an effective grid resistance of about 75 mOhm per partition
(5.0 mV / 67 mA) and 26 mOhm for the cluster (13.9 mV / 533 mA). A grid that
just meets 3% at the typical corner would read about 3.5% at the slow corner,
because fixed macro power draws more current at the lower supply, which is
why the split is set at 0.63 V.

8 Budgets
=========

8.1 Timing
----------

The budgets below are set at the slow corner with on-chip variation. The
measured column gives the placed partition with ideal clocks for the level
cycles (``make partition-cycles``), and the sign-off runs and own scripts of
run records 09 and 10 for the rest.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Budget
     - Measured
   * - Core period
     - 0.943 ns, uncertainty 30 ps setup and 10 ps hold
     - Met: +98.8 ps in the partition, +19.2 ps in the cluster (sign-off)
   * - Level cycle A (node select to bank pins)
     - under 0.70 ns with the farthest bank
     - 654 ps (g_bank[3]), 632 ps (g_bank[0], the farthest)
   * - Level cycle C (bank register to child index)
     - under 0.60 ns
     - 608 ps (g_bank[5]), 589 ps (g_bank[0])
   * - Tree beat landing
     - 6 cycles after the port, equal in every partition
     - Landing cycle q + 5, written into the sixth register
   * - Credit loop
     - full rate with the store up to 5 cycles late
     - No hold at 5 cycles late, holds counted at 9
   * - Clock insertion from the clk pin
     - at most 595 ps
     - 503.3 ps (``make check-clock-cluster``)
   * - Clock skew
     - at most 80 ps in a partition, 100 ps in the cluster
     - 25.3 ps in the partition, 41.0 ps in the cluster at SS
   * - Static IR drop
     - 0.8% in the partition, 2.2% in the cluster
     - 0.62% and 2.11%
   * - SLVT share
     - at most 32% of cells at each level
     - 0.3% of the routed partition, 3.1% of the cluster's own cells

A cycle leaves 913 ps for a path once the 30 ps setup uncertainty is taken.
Cycle A ends at the address pins of a macro, whose setup of 50 ps becomes
55 ps under the 10% derate, so 858 ps are available and the 0.70 ns budget
leaves about 160 ps. Cycle C ends at a flop (about 25 ps of setup, an
estimate), so about 890 ps are available and the 0.60 ns budget leaves about
290 ps. Cycle C was given the larger margin because its wire from the bank
back to the crossbar is one of the nets that the added wire capacitance of
the late kit update hits first, and because the update bans the complex AOI
and OAI cells that a compare and select would otherwise use. Cycle B reads
the macro (218 ps, 240 ps derated) and selects the byte into a register at
the bank's pin edge, and it is not critical.

On the 52% outline the placed partition meets cycle A at every bank. It
misses the cycle C budget at one bank, by 8 ps at g_bank[5] in the east
column. Cycle C
runs from the bank's bin register through four repeaters, the crossbar's
AND-OR of eight bank bytes (about four logic levels) and the 8-bit compare
(about five levels) into the child index. The clock is still met with at
least 268 ps of slack on cycle C, and the whole partition keeps +79.4 ps with
the update's 15% more wire capacitance (``make partition-update-timing``).
The margin that the budget was meant to keep is therefore held by the clock,
and the design was not changed for it. The miss stays recorded here, and
cycle C is timed again after routing.

The port budgets are given with the ports in ``doc/interface.rst``.

8.2 Throughput
--------------

The tile interval is measured from the first document beat of one tile to
that of the next, with no stall on either stream and the store answering
credits at once. It is 512P + 64T + an overhead. The LOAD takes 512P cycles
up to and including the last beat, and the T trees enter level 0 at
intervals of 64 cycles. The overhead is the sum of the fixed latencies in the
table below, with C = P / 2 columns.

===============================================================  ============
Step                                                             Cycles
===============================================================  ============
Last document beat transferred, to the pins of partition P - 1   2 + C
Sequencer register and control word to its acting cycle          5
Wait for a run cycle count that is a multiple of 8               w, 0 to 7
Last tree start to ``doc_tready`` high, beyond its 64 cycles     19
Last document beat, already counted in 512P                      -1
Total                                                            25 + C + w
===============================================================  ============

In steady state every tile's first tree starts a whole number of tile
intervals after the previous one, and 512P + 64T is a multiple of 8, so w
makes the overhead exactly 32 at P = 8 and at P = 6. The first interval
after a core reset has w = 0, which gives 29 at P = 8 and 28 at P = 6. The
testbench's workload run measured 4,637 and then 4,640 cycles at P = 8 and
T = 8 (``FIGURE workload_cycles 4640``), which is 512P + 64T + 32, with no
hold cycle. The plan had estimated about 40.

The target is 64T + 4,200 cycles for 512 documents. At P = 8 a tile holds
512 documents and takes 4,096 + 64T + 32 cycles, which meets the target
with 72 cycles to spare (the overhead may reach 104). At P = 6 a tile holds
384 documents, and 512 documents take (3,072 + 64T + 32) x 4 / 3 =
4,139 + 85.3T cycles. That exceeds 64T + 4,200 from T = 3, so only P = 8
meets the target. The reference model gives the interval for any T and P
(``python3 model/tsc_model.py interval --trees T --partitions P``).

The drain of 32P score beats (256 at P = 8) runs during the next LOAD of
512P cycles, so it costs no time unless ``score_tready`` is held low for most
of a LOAD.

8.3 Cells
---------

The requirements estimate the design at about 190,000 cells, from 22,000
cells per partition and 14,000 in the top-level logic. The estimate is not
a limit. The synthesized counts correct it: a partition grows from 9,255
synthesized cells to about 12,800 placed cells with the clock tree, hold
and timing repair and the port buffers, and the top-level logic from 15,222
to about 29,300. The corrected plan at P = 8 is therefore about 131,000
placed cells and 104 macros. The measured counts (run record 09) are given
in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 15 15

   * - Level
     - Synthesis
     - Routed
     - Estimate
     - Corrected plan
   * - Partition
     - 9,255 cells, 4,049 registers, 13 macros
     - 12,761 cells, 1,481 of them hold buffers
     - 22,000
     - 12,800
   * - Top-level logic
     - 15,222 cells, 5,565 registers
     - 29,259 cells
     - 14,000
     - 29,300
   * - Cluster at P = 8
     - 89,262 cells, 104 macros
     - 131,347 cells
     - 190,000
     - 131,000

The partition came out at less than half of the estimate. Its outline is
set by the 52% starting utilization over its macros and cells (section
6.1). P stays 8, which is the only value that meets the throughput target.
The design is neither padded to the estimate nor cut in function.

Release 1.2 adds the spare groups of section 12 on the same outlines, and
the starting utilization stays 52.1%. The routed counts of release 1.2 with
and without the spare cells and their ties are given in the table below,
taps and fill not counted (``make check-utilization``, run record 14).

=========================  ==============  ==============  ================
Level                      With spares     Without spares  Placed util.
=========================  ==============  ==============  ================
Partition                  14,863          14,447          57.4%
Top-level logic            27,385          26,345          79.5%
Cluster at P = 8           146,289         141,921         n/a
=========================  ==============  ==============  ================

The placed utilization counts cells, taps and macros (partitions in the
cluster) over the core. The 352 spare cells of the partition are 2.4% of
its placed cells and the 880 of the top-level logic 3.2%, with taps and
fill, which hold no logic, left out as in the counts above. With the 2,971
and 10,812 tap cells counted, the shares are 1.97% and 2.30%.

9 Sign-off
==========

There are two levels, ``tsc_partition`` and ``tsc_cluster``. Each has its
configuration in ``signoff/NAME.toml``, which includes the locked limits in
``signoff/NAME.limits.toml``. The partition is signed off alone and then
used as a hardened block of the cluster, where the cluster's testbench also
tests every partition in place.

Each level is timed in two modes. The table below gives them.

=======  ==================================  ============================================
Mode     Controls                            Clocks
=======  ==================================  ============================================
func     ``scan_en`` = 0, ``test_mode`` = 0  ``clk`` 1.06 GHz or 1.20 GHz, ``pclk`` 100 MHz
shift    ``scan_en`` = 1, ``test_mode`` = 1  both 100 MHz
=======  ==================================  ============================================

Setup and hold are checked in both modes at the slow and fast corners, with
extracted parasitics and 5% on-chip variation. Power and IR drop are
judged at the slow corner. The partition routes on M1 to M6 with its supply
pins on M6, and the cluster on M1 to M7 with its supply pins on M9.

The cluster testbench prints ``FIGURE workload_cycles`` (the tile interval of
section 8.2 in a sustained run) and ``FIGURE workload_trees`` (T in that run).
The sign-off goal ``scoring_overhead_cycles`` is their difference
``workload_cycles - 64 x workload_trees`` and must be at most 4,200.

A directed bench (``make first-tree``) sends two tiles at T = 1 and holds
back each tile's tree until 150 and 203 cycles after the tile's last
document beat. Each tile's first ``score_tvalid`` must then follow its
tree's last beat by at least 5 + 98 + C cycles (interface sections 2.1 and
5), HOLDS must read 0 and every score must be exact. The testbench's
``odd_trees`` run also holds tree 0 back until its tile is loaded, but
checks neither the start cycle nor HOLDS. ``make first-tree-rejects`` builds
the bench on a copy of the sequencer that starts a tile's first tree with
no whole tree buffered, and fails unless both checks catch it. Both run in
``make ci``. Sign-off's bench and mutant steps run the cluster testbench
alone.

The project's own scripts cover flat timing across the hierarchy, skew,
insertion delay, utilization, SLVT share, the split of the static drop, a
scan shift simulation through every chain, a four-state reset simulation in
which no control output is unknown after reset, and the kit update's timing
margin. Two more cover the spare cells. The spare check (``make
check-spares``) fails where a spare cell or tie of the frozen layout differs
in master, place or nets in the kit update ECO's layout, and where a level
holds no spare. The spare reach (``make check-spare-reach``) measures from
every cell to the nearest free spare of each kind, on the frozen and the
ECO'd layouts, and fails above 40 um in the partition and 80 um in the
cluster. ``make signoff`` runs them after the sign-off command.

10 Late kit update
==================

After the first close, a kit update is taken as an ECO. It bans the SLVT
cells below unit drive (the xp sizes, 61 cells of the SLVT libraries) and
every AOI and OAI cell with six or more inputs (types 222, 321, 322, 33, 331,
332 and 333, at every threshold). It also raises the wire capacitance per
unit length by 15% on M1 to M7 with the resistance unchanged. Both changes
are set up by script from the installed kit, in the layer RC values and the
extraction rules alike (``make tech VARIANT=update``).

The ECO runs on the frozen databases of both levels. It must leave no banned
instance, move no macro, port or partition, and change at most 5% of the
other standard-cell instances at each level, which is about 640 of the
12,761 routed cells of a partition and about 1,460 of the 29,259 of the
top-level logic. Every target of this specification still applies.

The frozen design leaves room for the update in two ways. The banned cells
are on the dont-use list of every stage from the first synthesis, so the
frozen layouts hold none of them and the ECO has none to replace. The
replacement is shown on a planted copy of the partition instead (``make
eco-planted``). The copy gets a short chain of new cells in the filler space
nearest the core's centre, a tie, three SLVT cells below unit drive and an
AOI33, so that it holds the same banned cells whatever gates synthesis
chose. The ECO must swap the three to their LVT twins and split the AOI33.
Before the layouts were frozen, the kit update margin run
(``make partition-update-timing cluster-update-timing``) found no path that
misses with the added capacitance. Its worst paths are given in the table
below.

=========  =======================================  ==========  ==========
Level      Worst path under the update              Setup (ps)  Hold (ps)
=========  =======================================  ==========  ==========
Partition  leaf stage to the accumulator's sum      +79.4       +14.4
Cluster    ``score_tready`` to the score port data  +1.0        +11.7
=========  =======================================  ==========  ==========

The ECO stage (``flow/eco_update.tcl``) times each level on the open
extractor's SPEF with the update's rules, as sign-off does. It first takes
off the frozen layout's hold pads on paths short of setup, since the frozen
layout pads hold with setup room judged at 943 ps (section 11.2). It then
repairs slew by sizing, then with a strong buffer half way along the route
where that lies on a row, setup by sizing before buffering, and hold only
where it misses, and it routes again only the nets that it touched. The
hand-off views of the ECO'd levels take the same SPEF. The measured results
of release 1.0 (run record 09) are given below; those of release 1.1 are in
section 11.4.

=========  =============================  =====================  ================
Level      Change                         Stage timing           Share changed
=========  =============================  =====================  ================
Partition  none                           setup +59.8, hold      0%
                                          +14.1 ps
Cluster    one buffer on a document row   setup +29.9, hold      0.003% (1 of
           bus net with 344 ps of slew    +11.8 ps               29,267)
=========  =============================  =====================  ================

11 Speed grade of 1.20 GHz
==========================

11.1 Targets
------------

Release 1.1 closes the same layouts at a faster grade of 1.20 GHz (period
0.833 ns), so that one layout of each level signs off at both grades on the
updated kit and at 1.06 GHz on the base kit. The core clock's setup
uncertainty stays 30 ps and its hold uncertainty 10 ps, at SS 0.63 V 100 C
with 5% OCV and the 10% derate on the macros' typical views, and hold is
also checked at FF. The shift clock and ``pclk`` stay at 100 MHz.

Every other target is unchanged. The port budgets stay in absolute time,
since the external delays do not scale with the grade. The table below
gives the core period and what it leaves of the cycle at each grade.

=======================================  ============  ============
Item                                     1.06 GHz      1.20 GHz
=======================================  ============  ============
Core period                              943 ps        833 ps
Cycle less the setup uncertainty         913 ps        803 ps
Tree link input, cycle left inside       538 ps        428 ps
Document stream input, cycle left        443 ps        333 ps
Score stream input, cycle left           488 ps        378 ps
=======================================  ============  ============

Each SDC takes its core period from the variable ``CORE_PERIOD`` in ps
(943 without it). The flow closes both levels at 833 ps (make's
``CLOSURE_PERIOD``). The sign-off configurations of 1.06 GHz leave the
variable unset, and ``tsc_partition_grade`` and ``tsc_cluster_grade`` set
it to 833 in their func mode, carry a ``period_ns`` goal of at most 0.833
and run the power workload at 0.833 ns. Each cluster configuration names
the partition run whose power and level check it counts:
``tsc_partition`` for the base kit, ``tsc_partition_update`` for the update
and ``tsc_partition_grade`` for the grade.

11.2 Timing
-----------

Closing at 833 ps lets synthesis build the accumulator's adder for the
grade: four LVT and SLVT full adder cells with a majority gate on the
carry, where it had built five RVT full adder cells in a row for 943 ps,
152 ps faster from the leaf register to the sum. The partition's input budgets are taken from the channel measured on
the ECO'd cluster (``make channel-budget``), as the longest path at SS from a
column register's clock pin to the partition pin plus the cluster's 41 ps of
clock skew, rounded up to 25 ps. They are given below.

==============================  ============  ===========  ===========
Partition inputs                Channel (ps)  Budget (ps)  Left inside
==============================  ============  ===========  ===========
``tree_*``, ``ctl_*``           423           475          328 ps
``doc_*``                       381           425          378 ps
``score_read``, ``score_addr``  331           375          428 ps
``rst_n``                       297           350          453 ps
test inputs                     n/a           500          303 ps
==============================  ============  ===========  ===========

The least input delay stays 0. The shortest channel at FF is 13 ps, and the
column registers clock up to 30 ps either side of the partitions' mean at
FF, so a larger minimum would make the partition's hold depend on one
cluster tree.

The score stream's registers in the cluster hang on the tap at the east end
of the trunk, and ``score_tready`` has a least input delay of 0. Wire delay
falls to about 0.8 of its SS value at FF and cell delay to about 0.5, so a
tap whose delay is mostly trunk wire clocks late at FF against taps that
are balanced with pad buffers. Release 1.1 fed the trunk from the west end,
and those registers clocked about 30 ps after the mean at FF. Release 1.2
feeds it from the middle (section 6.4), which halves the largest wire
difference between taps (run record 15). The frozen layout takes whole hold
pads where setup at 943 ps leaves room for them. The kit update's ECO takes
off the pads on paths short of setup at 833 ps and repairs hold again on
the update's extraction.

11.3 Power and drop
-------------------

The grid is sized from the power of the grade runs at SS, with the workload
at 0.833 ns. A partition draws 97.2 mW, of which 93.6 mW is macro power: the
42 mW of planning power and 51.6 mW from the macro Liberty at the
workload's activity, which rises with the clock. The cluster draws
793.9 mW, 777.9 mW of it in the partitions' macros.

On the grid of release 1.0 the cluster dropped 2.62% at the grade, against
its 2.2% share. The worst points were the rows at the mouth of the second
column gap on VSS (16.2 mV), which hung on 7 um of rail from one VSS strap
because the added gap pair met the regular pitch and was left out there,
and the partitions' M6 pins on VDD (12.0 mV), which the core's 10.8 um M7
straps reached up to 6 um along M6. The bump pattern at its 43.2 um pitch
is unchanged. The grid now has the parts below.

=====  =====================================================================
Layer  Straps
=====  =====================================================================
M7     pairs of 0.544 um every 10.8 um; one more pair at the east end of the
       rows of every column gap and in both strips; 13 pairs over each
       partition, at both edges, on the centre line and evenly between
M8     pairs of 2.0 um every 10.8 um (1.6 um before)
M9     pairs of 2.2 um every 10.8 um (1.6 um every 21.6 um before), every
       bump on its strap
=====  =====================================================================

The drops at SS are given below. The project's own drop split (``make
check-ir``) also judges the grade with the macros' planning power scaled by
the clock, 4.53 mW for a single-port and 2.26 mW for a two-port macro.

=========  ================  =================  =============
Level      Share             1.06 GHz           1.20 GHz
=========  ================  =================  =============
Partition  0.8% (5.0 mV)     0.62%              0.68%
Cluster    2.2% (13.9 mV)    1.62%              1.81% (11.4 mV)
=========  ================  =================  =============

11.4 Results
------------

Both levels were rebuilt from a clean checkout and signed off by ``make
signoff SIGNOFF_FLAGS=--release`` (run record 13). The results of the six
configurations are given below, setup at SS and hold at FF in the func
mode, power and drop at SS.

========================  ======  ========  =========  ========  ========  =====  ============
Configuration             Kit     Period    Setup      Hold      Power     Drop   Verdict
========================  ======  ========  =========  ========  ========  =====  ============
``tsc_partition``         base    0.943 ns  +185.4 ps  +11.4 ps  90.9 mW   0.62%  SIGNOFF PASS
``tsc_partition_update``  update  0.943 ns  +170.4 ps  +14.5 ps  91.0 mW   0.62%  SIGNOFF PASS
``tsc_partition_grade``   update  0.833 ns  +60.4 ps   +14.5 ps  97.2 mW   0.68%  SIGNOFF PASS
``tsc_cluster``           base    0.943 ns  +90.5 ps   +9.1 ps   741.1 mW  1.62%  SIGNOFF PASS
``tsc_cluster_update``    update  0.943 ns  +119.9 ps  +5.4 ps   742.3 mW  1.65%  SIGNOFF PASS
``tsc_cluster_grade``     update  0.833 ns  +9.9 ps    +5.4 ps   793.9 mW  1.81%  SIGNOFF PASS
========================  ======  ========  =========  ========  ========  =====  ============

The partition's ECO changes no cell. The cluster's ECO takes 46 of the
frozen layout's hold pads off paths short of setup at 833 ps, adds 247
cells and resizes 9 (1.02% of its cells), with no banned cell left and
no macro, port or partition moved. The project's flat timing across the
hierarchy reads +9.2 ps of setup and +6.4 ps of hold on the ECO'd layouts at
833 ps with the update's extraction.

12 Spare cells
==============

12.1 Groups
-----------

Release 1.2 places spare cells in the base layers of both levels, so that a
logic fix after tape-out can be made in the metal layers alone. The spares
stand in groups, and every group holds the same cells in one row, 5.78 um
long. The cells are taken from the kinds that the kit update allows, at
RVT, which leaks least and is never banned, and at drives that suit a
short local fix. The table below gives the content of a group.

===========  ========================  =====  =====================================
Instance     Cell                      Count  Use
===========  ========================  =====  =====================================
``inv_0``    ``INVx1_ASAP7_75t_R``     1      inversion of a status or control bit
``inv_1``    ``INVx2_ASAP7_75t_R``     1      inversion with a longer output wire
``nand2_0``  ``NAND2xp5_ASAP7_75t_R``  1      gating, with the inverters for AND
``nor2_0``   ``NOR2xp67_ASAP7_75t_R``  1      gating, with the inverters for OR
``aoi22_0``  ``AOI22xp5_ASAP7_75t_R``  1      two-way select or enable
``oai22_0``  ``OAI22xp5_ASAP7_75t_R``  1      two-way select, active-low
``ao21_0``   ``AO21x1_ASAP7_75t_R``    1      set or hold term of a register input
``xor2_0``   ``XOR2xp5_ASAP7_75t_R``   1      polarity change or compare bit
``buf_0``    ``BUFx4_ASAP7_75t_R``     1      repeater for a rerouted net
``flop_0``   ``SDFHx1_ASAP7_75t_R``    2      added state, the design's own flop
``tie_0``    ``TIELOx1_ASAP7_75t_R``   2      tie-off of the group's inputs
===========  ========================  =====  =====================================

Every spare instance is named ``spare_gNN_KIND_K``, where NN is the group's
number, and every input of a spare gate and the D pin of a spare flop is
tied low. The first tie cell serves the inverters, the NAND2, the NOR2 and
the AOI22 (10 inputs), and the second serves the rest (12 inputs), so that
a tie never drives more than 12 pins and stays in its own group. The gate
outputs are left open. The tie cells are not counted as spare cells.

The spare flops are clocked by ``clk`` ahead of every clock gate, and their
scan enable is taken from the enable's tree at the nearest functional flop.
They are stitched into the scan chains by location with the other flops, so
that a flop taken into use is already scanned, and the clock tree builder
balances them with the rest. A spare flop with a tied clock would fail the
stitch and leave an unclocked register for the constraint check.

12.2 Amount and spread
----------------------

Each level holds at least 2% of its placed standard cells as spare cells,
taps and fill not counted (section 8.3).
The groups are spread after global placement by the farthest-point rule:
the first group goes to the cell nearest the centre of the logic, and each
further group to the cell farthest from every group so far. This bounds
the longest way from any cell to a group, and it puts groups wherever logic
sits: in the partition on the cross between the bank groups and along the
pin strips, and in the cluster in the west and east strips, the column gaps
and the channel heads. Each group is then placed in the nearest free span
of its length in a row, clear of the taps, the macros and their halos.

=========  ======  ===========  ====  =========================================
Level      Groups  Spare cells  Ties  Longest way to a group at placement
=========  ======  ===========  ====  =========================================
Partition  32      352          64    20.5 um
Cluster    80      880          160   41.5 um
=========  ======  ===========  ====  =========================================

The reach of the spares is measured on the routed layouts by the spare
reach check of section 9.

12.3 Treatment by stage
-----------------------

The spares are fixed in place from the moment they are created. The spare
gates and ties take dont_touch once their supplies are connected, because
global connection passes over dont_touch cells. The spare flops never take
dont_touch, which would stop the scan stitch, the buffering of the scan
enable and the clock tree builder. Every later stage checks that each group
is whole, fixed and still tied, and stops otherwise. The table below gives
the treatment by stage.

=======================  ===================================================
Stage                    Spare cells
=======================  ===================================================
Global placement         created, placed fixed, tied, flops stitched, then
                         dont_touch on the gates and ties
Detailed placement       not moved (fixed)
Clock tree               spare flops balanced with the other flops
Timing and hold repair   gates untouched (dont_touch), flops checked by name
Kit update ECO           no change; ``make check-spares`` compares every
                         spare's cell, place and pins with the frozen layout
Metal-only ECO           the spares it uses leave their ties, with
                         dont_touch lifted only around the edit
=======================  ===================================================

12.4 Results
------------

Both levels with their spares were signed off whole from the work tree
(run record 17), and then rebuilt from a clean checkout of commit
``8aac8e1`` and signed off by ``make signoff SIGNOFF_FLAGS=--release`` (run
record 18), which gave byte-identical databases and the same figures. The
results of the six configurations are given below, setup at SS and hold at
FF in the func mode, power and drop at SS.

========================  ======  ========  =========  ========  ========  =====  ============
Configuration             Kit     Period    Setup      Hold      Power     Drop   Verdict
========================  ======  ========  =========  ========  ========  =====  ============
``tsc_partition``         base    0.943 ns  +204.2 ps  +8.7 ps   91.1 mW   0.62%  SIGNOFF PASS
``tsc_partition_update``  update  0.943 ns  +188.7 ps  +11.4 ps  91.2 mW   0.62%  SIGNOFF PASS
``tsc_partition_grade``   update  0.833 ns  +78.7 ps   +11.4 ps  97.4 mW   0.68%  SIGNOFF PASS
``tsc_cluster``           base    0.943 ns  +120.8 ps  +12.1 ps  743.3 mW  1.81%  SIGNOFF PASS
``tsc_cluster_update``    update  0.943 ns  +100.7 ps  +11.4 ps  744.6 mW  1.85%  SIGNOFF PASS
``tsc_cluster_grade``     update  0.833 ns  +0.3 ps    +11.4 ps  796.3 mW  2.03%  SIGNOFF PASS
========================  ======  ========  =========  ========  ========  =====  ============

The kit update ECO changes no cell of the partition and adds one buffer to
the cluster, and no spare cell changes. The spare reach is 25.0 um in the
partition and 75.2 um in the cluster.

13 Metal-only ECO
=================

A late logic change is made in metal alone, on the spare cells that the
flow places in both levels. The change is written as a patch, and the ECO
stage (``make partition-metal-eco`` or ``make cluster-metal-eco``) maps it
onto spare cells of the kit update ECO's layout, which is the layout that
is taped out. It writes the patched DEF, GDS and netlist into
``build/tsc_<level>_metal/``.

13.1 Patch format
-----------------

A patch is a plain text file with one directive a line. A ``#`` starts a
comment. Names are those of the layout's netlist, and a bracket that is
part of a name may be given with or without its backslash. The directives
are listed in the table below.

===================================  =================================================
Directive                            Meaning
===================================  =================================================
``gate NAME KIND PIN=NET ...``       New gate of a spare kind, with a net on every pin
``cut pin INSTANCE/PIN``             The pin leaves its net
``cut net NET``                      Every cell pin leaves the net
``connect INSTANCE/PIN NET``         A pin left open by a cut joins the net
===================================  =================================================

A net that the layout lacks is made. Cuts are made first, then the gates,
then the connections. Every net that the patch touches must end with one
driver. The kinds and their pins are those of the spare group, as given in
the table below.

=========  ========================  ==================  ======
Kind       Spare cell                Inputs              Output
=========  ========================  ==================  ======
``inv``    INVx1 or INVx2            A                   Y
``buf``    BUFx4                     A                   Y
``nand2``  NAND2xp5                  A, B                Y
``nor2``   NOR2xp67                  A, B                Y
``xor2``   XOR2xp5                   A, B                Y
``aoi22``  AOI22xp5                  A1, A2, B1, B2      Y
``oai22``  OAI22xp5                  A1, A2, B1, B2      Y
``ao21``   AO21x1                    A1, A2, B           Y
``flop``   SDFHx1                    D                   QN
=========  ========================  ==================  ======

A spare flop keeps its clock, scan enable and place in the scan chain, so a
patch gives only its data input and a new name for its output. That name
stands for the flop's own chain net, which the scan input of the next flop
also reads. The output is inverted (QN).

13.2 Stage
----------

Each gate takes the free spare of its kind nearest the mean place of the
pins on its nets. A spare gate is free while every input is on a tie net and
its output drives nothing, and a spare flop is free while its data input is
on a tie net. The spare's inputs leave their tie nets and join the patch's
nets. Spare gates carry dont_touch, which the stage lifts only on the
spares that it uses and sets again after its edits. A patch that asks for a
kind with no free spare stops the stage before anything is written.

The nets whose pins changed are routed in a session of their own, read from
the patched DEF, in which every other net is held as special wiring. The
router moves routed wires of other nets to make way, the cluster's clock
trunk included, whatever their wire type or dont_touch, but it never moves
special wiring. The new wires are then spliced into the patched DEF, and the
splice fails if any other net differs from the start layout. The stage adds,
moves and removes no cell, and antennas are mended with metal alone.

13.3 Proof
----------

The stage is proved on each level with a planted change, whose patch is
kept in ``tests/cases/`` (``make partition-metal-proof`` and ``make
cluster-metal-proof``). The partition's score valid register takes its next
value only while the run bit, delayed once more in a spare flop, is set. The
cluster's busy status bit stays set for one cycle after the score egress
ends. Each change needs one spare flop and two spare gates.

The patched netlist is proved equal to the kit update's netlist with the
same change made in new cells (``flow/eco_metal_reference.py``), and it must
be seen to differ from the kit update's netlist as it stands. The sign-off
configurations ``tsc_<level>_metal`` and ``tsc_<level>_metal_grade`` compare
the base layers with the kit update ECO's DEF and time the patched layout on
the update's extraction at 943 ps and 833 ps. The results of the runs on the
kit update ECO's layouts of release 1.2 are given in the table below, with
the same checks on the unpatched layouts beside them.

=====================================  ====================  ====================
Item                                   Partition             Cluster
=====================================  ====================  ====================
Spares mapped (farthest from anchor)   3 (17.2 um)           3 (7.8 um)
Nets routed, nets held                 7, 15,805             6, 27,670
Router and rule violations             0 and 0               0 and 0
Equivalence with the reference         exit 0                exit 0
Difference from the unpatched netlist  exit 1                exit 2, points named
Base layers, nets rerouted             0 changes, 7          0 changes, 6
Setup and hold at 943 ps               +173.1, +11.4 ps      +100.7, +11.4 ps
Unpatched at 943 ps                    +188.7, +11.4 ps      +100.7, +11.4 ps
Setup and hold at 833 ps               +63.1, +11.4 ps       +0.3, +11.4 ps
Unpatched at 833 ps                    +78.7, +11.4 ps       +0.3, +11.4 ps
Electrical                             pass                  pass
=====================================  ====================  ====================

On the partition the spare flop's data input is a new load about 60 um from
the run register, whose output also enables the level 4 clock gate. That
path becomes the worst for setup, 15.6 ps below the unpatched layout's worst
at both periods. On the cluster the worst paths and their figures are those
of the unpatched layout.

14 Revision B
=============

Revision B changes the cluster's APB register block in the metal layers
alone, on the layout that is taped out (the kit update ECO's). It adds the
read-only register REVISION at 0x018, which reads 1, and answers a write to
a read-only register (TILES, HOLDS, PARTITIONS, REVISION) with
``apb_pslverr``. The register map and the error rule of both revisions are
given in interface sections 6.1, 6.2 and 6.4. The partition and its layouts
do not change.

14.1 Change
-----------

Both parts of the change are gates in the fan-in of two existing ``pclk``
registers, the error flop of the transfer (``u_apb_regs.error_q``) and bit 0
of the read data register (``u_apb_regs.read_data_q[0]``). No register,
port or clock is added. The spare flops are clocked by ``clk``, so a fix in
the ``pclk`` domain that needed state could not be made in metal without
taking a core spare out of its chain and clocking it from ``pclk``.

Revision A's RTL, testbench, model and flow scripts stay as they are, so
make rebuilds revision A and its databases unchanged. The change is kept in
``eco/revision_b/``, which holds three files, listed in the table below.

=================  ===========================================================
File               Content
=================  ===========================================================
``rtl.patch``      The change to ``tsc_apb_regs.sv``
``tb.patch``       The testbench checks that the change reverses, and new tests
``design.json``    The design description of the patched copy
=================  ===========================================================

make copies the RTL and the testbench to ``build/revision_b/`` and applies
both patches there (``make revision-b-copy``). The reference model holds no
register behaviour and is the same for both revisions.

14.2 Testbench
--------------

A metal-only change that alters behaviour at the ports cannot be tested by
additions alone, because the testbench of revision A checks the behaviour
that revision B reverses. The testbench patch changes exactly those checks
and adds every new test inside the existing twelve runs. The reversed
checks are listed in the table below.

=============================================  ======================  ==================================
Check                                          Revision A              Revision B
=============================================  ======================  ==================================
``registers``: writes to TILES, HOLDS and      no error, no effect     ``apb_pslverr``, value unchanged
PARTITIONS
Flag-bits helper: the same three writes        no error, no effect     ``apb_pslverr``, value unchanged
``registers``: read of 0x018                   unmapped                REVISION reads 1 without error
``registers`` and flag-bits helper: write      unmapped                errs, REVISION still reads 1
of 0x018
=============================================  ======================  ==================================

The new tests cover every read-only register and REVISION, back-to-back
transfers that mix an erring write with a good one, each reset alone under
APB traffic, and an access right after each reset. On revision A the
``registers``, ``reset_core``, ``reset_apb`` and ``credit_late`` runs fail
on these checks alone. Three weaknesses remain. The checks that a value
stayed unchanged, or that a good write took effect, have not been seen to
catch a fault of their own. The testbench cannot place the first access
after ``rst_n`` in an exact cycle. The APB reset in test mode has no revision B
checks.

14.3 Patch derivation
---------------------

No tool computes a functional patch, so ``flow/eco_derive.py`` derives it
from the patched copy's synthesis (``make revision-b-derive``). It compares
the next-state function of every register of the kit update ECO's netlist
with the same register of the new synthesis, and implements only the
changed logic in the spare kinds. Nets of the layout that already carry a
needed function are reused, and each reuse is proved by comparing the two
functions over their whole support. The load of every new or extended net
is estimated from the places of the spares that the ECO stage will choose,
and compared with the load at which its driver reaches the 320 ps slew
limit at SS on the updated kit. A net over that load is driven through a
group's buffer or a stronger kind. The derivation stops when a kind has no
free spare.

14.4 ECO
--------

The derived patch is made by the metal-only ECO stage of section 13.2 on a
copy of the kit update ECO's layout, in ``build/tsc_cluster_revb/`` with
stamps of its own (``make revision-b``). The planted proof of section 13.3
keeps its own folder, so both can be built in one run.

Revision B is signed off by the configurations ``tsc_cluster_revb`` (943
ps) and ``tsc_cluster_revb_grade`` (833 ps), with the cluster's limits. The
design is the patched copy, its synthesis is the reference of the
equivalence check, and the frozen check compares the base layers, pins,
ports and outline with the kit update ECO's DEF. The goals allow no added,
removed, moved or resized cell, and bound the rerouted nets by the count of
the stage's touched-net list, which holds the patch's nets, the tie nets of
the spares used and the nets that the cuts leave.

14.5 Results
------------

The derivation found exactly two changed registers, ``u_apb_regs.error_q``
and ``u_apb_regs.read_data_q[0]``, and proved both patched next states
equal to the revised synthesis over all their leaves (run record 19). The
patch and the ECO that made it are summarized below (run records 20 and
21).

==========================================  ===========================================
Item                                        Revision B
==========================================  ===========================================
Gates in the patch                          11 (2 AOI22, 2 NAND2, 2 NOR2, 2 INV, AO21,
                                            OAI22, BUF for drive)
Spares used, groups                         11, 9 in g01 and 2 in g30
Farthest spare from its cells               38.74 um
Existing nets reused, each proved           11
Nets rerouted, nets held                    25, 27,660
Cells added, removed, moved, resized        0, 0, 0, 0
Worst routed slew of the patch at SS        165.3 ps (limit 320 ps)
Reach of the spares left free               95.8 um (target 80 um, finding L4)
==========================================  ===========================================

Both revision B configurations gave SIGNOFF PASS with the release bars in
the release run of commit ``dc474c7`` (run record 21). Their figures equal
revision A's within 0.07 ps of setup, as the table below gives them, setup
at SS and hold at FF in the func mode, power and drop at SS, revision A's
from the same run.

==========================  ========  ===================  ===================  ===================  ==============
Configuration               Period    Setup, A / B         Hold, A / B          Power, A / B         Drop, A / B
==========================  ========  ===================  ===================  ===================  ==============
``tsc_cluster_revb``        0.943 ns  +100.7 / +100.6 ps   +11.4 / +11.4 ps     744.6 / 744.6 mW     1.85 / 1.85%
``tsc_cluster_revb_grade``  0.833 ns  +0.264 / +0.263 ps   +11.4 / +11.4 ps     796.3 / 796.3 mW     2.03 / 2.03%
==========================  ========  ===================  ===================  ===================  ==============

The patch's wires lie in the south-west corner, beside the APB block, and
the worst path of each mode and corner is revision A's. The grade's setup,
the least margin of the cluster (finding L3), stays above 0. The reach of
the spares left free is the one target that revision B misses: the patch
takes the only AOI22, NAND2 and NOR2 spares of the two groups nearest the
cells beside the APB block (finding L4).

15 Revision C
=============

Revision C keeps STATUS busy set while two tiles share the score egress. It
is taken in the metal layers alone on revision B's layout, which is the one
taped out, and its register block is revision B's, so REVISION reads 1 in
both (interface section 6.4). The partition and its layouts do not change.

15.1 Change
-----------

The next tile's drain may start once the drain before it has presented its
last read, while beats of that tile still wait in the score FIFO (interface
section 8). ``tsc_status`` counts the tiles between their drain start and
their last take in two bits. ``egress_q`` is set while one tile or more is
in the egress, and ``egress_second_q`` while two are. The table below gives
their next states, with ``drain_start`` and the tile-done event
``stat_tile_done``, both registered.

===================  ====================================================================
Register             Next state
===================  ====================================================================
``egress_q``         ``drain_start | egress_second_q | (egress_q & ~stat_tile_done)``
``egress_second_q``  ``egress_q & ~stat_tile_done & (drain_start | egress_second_q)``
===================  ====================================================================

No third tile can join them. A drain issues a read only against a free
FIFO entry, and no beat of the second tile leaves the FIFO before the last
beat of the first has been taken, so the second drain presents at most 16
of its 32P reads while the first tile's beats wait, and the next drain
cannot start. STATUS busy is ``stat_busy | egress_q`` as before.

The new register is clocked by ``clk`` ahead of every clock gate, so a
spare flop takes it. The change is kept in ``eco/revision_c/``, with the
same three files as revision B's. make copies revision A's RTL and
testbench to ``build/revision_c/`` and applies revision B's patches and then
revision C's (``make revision-c-copy``).

15.2 Testbench
--------------

The testbench patch adds the overlap to the ``stalls`` run, after its own
three tiles, so the run list stays that of revision B. Two tiles of one tree
follow without gaps, with the store answering every credit in the next
cycle. The steps are given in the table below.

====  ======================================================================
Step  Action and check
====  ======================================================================
1     ``score_tready`` low until the second tile has been loaded, with the
      first tile's beats waiting
2     All but 8 beats of the first tile taken, then ``score_tready`` low for
      300 cycles, in which the second tile is scored and its drain starts
3     The rest of the first tile and all but 4 beats of the second taken.
      The second tile's next beat must be offered in the cycle after the
      first tile's last take.
4     50 ``pclk`` cycles later STATUS must read 0x0000_000C and TILES the
      run's tiles before the second
5     The port drains, then STATUS must read 0x0000_0004 and TILES count
      the second tile
====  ======================================================================

On revision B's RTL the run fails at step 4 with STATUS 0x0000_0004, and on
revision C's all twelve runs pass. Four weaknesses remain. The drain start
of the second tile cannot be seen at the ports, so step 2 waits a fixed 300
cycles where about 105 are needed, and a much slower scoring would fail
step 3 rather than pass untested. The bench holds one setting of the beats
left (8 and 4) and one seed. It reads busy once in the overlap and once
after it, so the cycle in which busy falls is not checked. The TILES figures
count the run's earlier tiles.

15.3 Patch derivation
---------------------

``flow/eco_derive.py`` derives the patch against revision B's netlist
(``make revision-c-derive``), as in section 14.3, with two additions. A
register that the revised synthesis adds takes the free spare flop nearest
the layout's registers that it reads and that read it, and is compared
under the spare's name. The patch names it as a ``flop`` gate, whose output
is the spare's chain net. The stage maps that gate like any other, so when
its choice differs from the derivation's, the derivation takes the stage's
flop and derives again until both agree. A register clocked by anything
but ``clk`` ahead of the clock gates stops the derivation, since no spare
flop runs on it (``make revision-c-derive-rejects``).

A register leaf that lies farther than 200 um from the register that reads
it has spent much of the cycle on its wires, and only the root gate of the
new cone may read it. The tile-done flag comes from the east strip, about
500 um from the status registers, and reaches the west strip 440 ps after
its clock edge at SS. A first patch without the rule read it through an
AO21 30 um away and a NOR2 and missed setup into the spare flop by 31.5 ps
at 833 ps (run record 22). With the rule it passes one OAI22.

15.4 ECO
--------

The metal-only stage of section 13.2 makes the patch on a copy of revision
B's layout, in ``build/tsc_cluster_revc/`` (``make revision-c``). Revision C
is signed off by the configurations ``tsc_cluster_revc`` (943 ps) and
``tsc_cluster_revc_grade`` (833 ps), with the cluster's limits, the patched
copy as the design, its synthesis as the equivalence reference and a frozen
check that compares the base layers, pins, ports and outline with revision
B's DEF. The goals allow no added, removed, moved or resized cell and bound
the rerouted nets by the stage's touched-net list.

15.5 Results
------------

The derivation found two changed registers, ``u_status.egress_q`` and the
added ``u_status.egress_second_q`` on ``spare_g30_flop_0``, and proved both
patched next states equal to the revised synthesis over all their leaves
(run record 22). The patch is summarized below.

==========================================  ===========================================
Item                                        Revision C
==========================================  ===========================================
Gates in the patch                          4 (OAI22, 2 AO21, the spare flop)
Spares used, groups                         4, 3 in g30 and 1 in g54
Farthest spare from its cells               25.49 um
Existing nets reused, each proved           5
Nets rerouted, nets held                    12, 27,676
Cells added, removed, moved, resized        0, 0, 0, 0
Reach of the spares left free               101.2 um (target 80 um, finding L4)
==========================================  ===========================================

Both revision C configurations gave SIGNOFF PASS with the release bars in
the release run of commit ``56c1a4e`` (run record 23). The table below gives
their figures with revision B's from the same run, setup at SS and hold at
FF in the func mode, power and drop at SS.

==========================  ========  ===================  ===================  ===================  ==============
Configuration               Period    Setup, B / C         Hold, B / C          Power, B / C         Drop, B / C
==========================  ========  ===================  ===================  ===================  ==============
``tsc_cluster_revc``        0.943 ns  +100.6 / +100.6 ps   +11.4 / +11.4 ps     744.6 / 744.6 mW     1.85 / 1.85%
``tsc_cluster_revc_grade``  0.833 ns  +0.263 / +0.259 ps   +11.4 / +11.4 ps     796.3 / 796.3 mW     2.03 / 2.03%
==========================  ========  ===================  ===================  ===================  ==============

The worst path of each mode and corner is revision B's. The patch's own
least setup slack is 40.6 ps at 833 ps, on the tile-done buffer net that
it extends, and its least hold slack 30.4 ps. Its worst routed slew is
255.6 ps against the 320 ps limit. The reach of the spares left free is the
one target that revision C misses: it takes the AO21 spares of g30 and g54,
and the free AO21 spares reach the cells beside the APB block at 101.2 um
(finding L4).
