=======================
grapevine-tsc interface
=======================

1 Cluster ports
===============

1.1 Ports
---------

The cluster ``tsc_cluster`` has one parameter, ``PARTITIONS`` (P), which is 8
by default and may be 6 or 8. C = P / 2 is the number of partition columns,
and partition p stands in column p mod C. The ports are listed in the table
below. The formats of tree, document and score beats are given in section 2
of ``doc/specification.rst``.

================  =========  =========  =======  ==============================================
Port              Direction  Width      Clock    Function
================  =========  =========  =======  ==============================================
clk               in         1                   Core clock, 1.06 GHz
pclk              in         1                   APB clock, 100 MHz, asynchronous to clk
rst_n             in         1                   Core reset, active low, asynchronous
presetn           in         1                   APB reset, active low, asynchronous
tree_valid        in         1          clk      A tree beat is on tree_data
tree_last         in         1          clk      Last beat of a tree (beat 63)
tree_data         in         128        clk      Tree beat
tree_credit       out        1          clk      One credit granted in this cycle
doc_tvalid        in         1          clk      AXI4-Stream TVALID of the document stream
doc_tlast         in         1          clk      Last beat of a tile (beat 512P - 1)
doc_tdata         in         256        clk      Document beat
doc_tready        out        1          clk      AXI4-Stream TREADY of the document stream
score_tvalid      out        1          clk      AXI4-Stream TVALID of the score stream
score_tlast       out        1          clk      Last score beat of a tile (beat 32P - 1)
score_tdata       out        64         clk      Score beat
score_tready      in         1          clk      AXI4-Stream TREADY of the score stream
apb_psel          in         1          pclk     APB3 PSEL
apb_penable       in         1          pclk     APB3 PENABLE
apb_pwrite        in         1          pclk     APB3 PWRITE
apb_paddr         in         12         pclk     APB3 PADDR, byte address
apb_pwdata        in         32         pclk     APB3 PWDATA
apb_prdata        out        32         pclk     APB3 PRDATA
apb_pready        out        1          pclk     APB3 PREADY
apb_pslverr       out        1          pclk     APB3 PSLVERR
scan_en           in         1                   Scan shift enable
test_mode         in         1                   Test mode, bypasses the reset synchronizers
scan_in           in         2P + 4              Scan chain inputs
scan_out          out        2P + 4              Scan chain outputs
================  =========  =========  =======  ==============================================

Every output is driven straight from a flop. Every input is registered in
the first stage that sees it, with three exceptions. ``doc_tvalid`` and
``doc_tlast`` also feed the look-ahead that sets the ``doc_tready`` flop,
``score_tready`` selects the next value of the score output register, and
the APB inputs are decoded before their registers. ``scan_en`` and
``test_mode`` are static controls and are not registered.

1.2 Port budgets
----------------

The port budgets in the table below are measured from the mean clock arrival
at the port registers, with a BUFx4_ASAP7_75t_R driving each input and 5 fF
on each output. The insertion delay of the cluster is balanced at the chip
level and is not charged against them. The minimum delay of every budget is
0.

===================  ==========  ====================  ==================
Interface            Mode        Input delay (max)     Output delay (max)
===================  ==========  ====================  ==================
tree_*               func        375 ps                375 ps
doc_*                func        470 ps                470 ps
score_*              func        425 ps                425 ps
apb_*                func        5 ns                  5 ns
scan_in, scan_out    shift       4 ns                  4 ns
===================  ==========  ====================  ==================

2 Tree link
===========

2.1 Credits and beats
---------------------

The tree link is credit based. A cycle with ``tree_credit`` high grants one
credit. The model store keeps a count, adds one for each credit cycle and
takes one for each beat that it sends, and it may send a beat in any cycle
in which its count is above zero. A beat is a cycle with ``tree_valid``
high. A tree is 64 beats, and ``tree_last`` is high on beat 63 and on no
other beat. The store clears its count while ``rst_n`` is low.

A beat on the port in cycle q lands in every partition in cycle q + 5, which
means that it is written into its back buffer at the end of that cycle.
Trees are numbered from the core reset, and malformed trees are not
numbered. Tree n is held in buffer n mod 2. Tile k scores trees S_k to
S_k + T_k - 1, where S_k is the sum of the T of the earlier tiles since the
core reset. Trees stream on across tiles, so the store sends the trees of
consecutive tiles as one sequence.

2.2 Credit schedule
-------------------

Let t be the cycle in which tree n enters level 0 in the partitions. The
credit of beat b of tree n + 1 is driven in cycle t + 7 + b, for b = 0 to
63, so one credit leaves in every cycle while trees follow each other. A
store that answers in the next cycle lands beat b in cycle t + 13 + b. A
beat may land as late as t + 18 + b without a hold, so a store that answers
up to 5 cycles late costs no rate. A store that answers later causes hold
cycles (section 2.3), which are counted in HOLDS, and the scores stay exact.

After the core reset both tree buffers are empty, and the cluster grants 128
credits on consecutive cycles, which pay for trees 0 and 1. The first tree
start after the reset therefore schedules no credits, and every later start
schedules those of the tree after it. Credits that are returned for dropped
or discarded beats (sections 2.4 and 2.5) wait in a queue and leave one a
cycle, and a scheduled credit waits behind them.

2.3 Hold
--------

The cluster holds the scoring pipeline of every partition when a beat has
not landed in time. A run cycle is a cycle in which the pipeline advances.
Let i be the count of run cycles since t, with t itself at i = 0. A beat
that lands in the run cycle in question counts as landed. The cycle at index
i runs only if every rule of the table below that applies to it holds.

==========================================  ============================================================
Index                                       Condition
==========================================  ============================================================
0 to 17                                     Beats 0 to i + 46 of the running tree have landed
18 to 64, another tree of the tile follows  Beats 0 to i - 18 of tree n + 1 have landed
20                                          The running tree's last leaf word has reached the head of the partitions' leaf queue or left it
==========================================  ============================================================

The first tree of a tile starts only once all 64 of its beats have landed.
The cycles that it waits are run cycles, not holds. Beats of the next tile's
first tree are never waited for. When a tree was discarded since t (section
2.5), the condition on tree n + 1 is not applied at i = 18 to 20, because
resent beats would otherwise pile up in the leaf queue behind the discarded
ones. Every framing error outside a drop counts as a discarded tree here,
also one on beat 0 that placed no beat. The pipeline does not run from the core
reset until the first tree start, and those cycles are not hold cycles.
After the first start every cycle in which the pipeline does not advance is
a hold cycle. A hold delays every later credit, tree start and the events of
section 5 by one cycle.

2.4 After a core reset
----------------------

After the core reset ends, the first beat on the link is beat 0 of tree 0,
the first tree of the first tile after the reset. A store that starts at a
tree boundary, as at power-up, therefore loses nothing. A store that resumes
a tree that it had begun before the reset sends ``tree_last`` early. That
partial tree is discarded as in section 2.5, every one of its beats gets its
credit back, and the next beat is beat 0 of tree 0 again. The error flag is
not set for an early ``tree_last`` on the first frame after the reset. Every
later framing error sets the flag, also one on tree 0. The store does not
send the partial tree again, because it belongs to no tile of the new
sequence.

Take a store that resumes at beat 14 of a tree. Its beats 14 to 63 take 50 of
the 128 reset credits and are discarded, and their 50 credits come back one a
cycle from two cycles after beat 63. Tree 0 and tree 1 are then paid for, and
the pipeline runs at full rate from the first start.

2.5 Framing errors
------------------

A framing error is any of the following:

* ``tree_last`` high on a beat other than beat 63,
* beat 63 with ``tree_last`` low,
* a beat sent with no credit outstanding, also while beats are dropped.

The erroring beat is not placed, and the tree is malformed. The beats of the
tree already placed are discarded. If the erroring beat carries
``tree_last``, the next beat is beat 0 of the same tree number. Otherwise
beats are dropped through the next beat that carries ``tree_last``, and the
beat after it is beat 0 of the same tree number. A malformed tree does not
count, so the store must send that tree again with the same content.

The cluster returns one credit for each discarded beat, one for the erroring
beat if it was sent with credit, and one for each dropped beat sent with
credit. The store's count then equals the beats that the cluster can place.
The first of them can leave two cycles after the erroring beat was on the
port. The sticky flag ``tree_error`` in STATUS is set.

A tree starts once its beats 0 to 46 have landed, so an error on beats 47 to
63 of the tree that follows back to back discards a tree that is already
running, with documents inside it. The next tree accepted is the same tree
number, and its resent beats rewrite the buffers that the running tree
reads. The scores stay exact because the content is the same, so the store
must resend the tree unchanged and must not skip to the next one. The
pipeline holds until the beats that it needs have landed again. A skipped
tree would leave the hold standing, and a changed one would give scores
that depend on the hold timing.

3 Document stream
=================

3.1 Transfers
-------------

The document stream is an AXI4-Stream slave. A beat is transferred in a cycle
with both ``doc_tvalid`` and ``doc_tready`` high. A tile is 512P beats, and
``doc_tlast`` is high on beat 512P - 1 and on no other beat. Partition p
takes beats 512p to 512p + 511. A beat transferred in cycle q is at the pins
of partition p in cycle q + 3 + column(p) and is written into its feature
banks at the end of cycle q + 4 + column(p).

``doc_tready`` is high while the LOAD of a tile is open and while beats are
being dropped, and low otherwise. It comes from a flop that looks one beat
ahead, and the port has no skid register. A tile sent without gaps is taken
in 512P consecutive cycles, except in the race against a disabling copy
(section 6.3), and ``doc_tready`` is low in the cycle after
beat 512P - 1 has been transferred. It stays low until the LOAD of the next
tile opens (section 5). LOAD opens at a tile boundary where the core's copy
of the configuration has enable set and T above zero, and the tile takes its
T when its beat 0 is transferred (section 6.3).

3.2 Framing errors
------------------

A framing error is ``doc_tlast`` high on a beat other than 512P - 1, or beat
512P - 1 with ``doc_tlast`` low. The erroring beat is never written, and the
partial tile is discarded. The LOAD stays open, and the tile keeps the
configuration with which its LOAD opened. The sticky flag ``doc_error`` in
STATUS is set. A beat 0 with ``doc_tlast`` is a framing error and starts no
tile (busy stays 0 and no T is taken).

If the erroring beat carries ``doc_tlast``, the next beat is beat 0 of the
tile. After an early ``doc_tlast`` on beat 512P - 2, ``doc_tready`` is low
for one cycle after the next beat when that beat is transferred in the cycle
right after it. If beat 512P - 1 comes without ``doc_tlast``,
``doc_tready`` is low for exactly one cycle, and beats are then dropped
through the next beat that carries ``doc_tlast``. The beat after it is beat
0 of the tile.

3.3 After a core reset
----------------------

After the core reset ends, ``doc_tready`` stays low until the first LOAD
opens, and the first beat transferred is beat 0 of the tile. A source that
starts at a tile boundary, as at power-up, loses nothing. A source that
resumes a tile that it had begun before the reset sends ``doc_tlast`` early.
That partial tile is discarded as in section 3.2 without setting
``doc_error``, and the next beat is beat 0. Every other framing error of the
first tile after the reset sets the flag, and a missing ``doc_tlast`` starts
a drop as in section 3.2.

4 Score stream
==============

The score stream is an AXI4-Stream master. A tile gives 32P beats, partition
0 first, and ``score_tlast`` is high on beat 32P - 1. Once ``score_tvalid``
is high, ``score_tdata`` and ``score_tlast`` hold until the beat is taken.
The drain of a tile begins once every score of the tile has been written in
every partition, and its beats leave one a cycle while ``score_tready`` is
high. ``score_tready`` may be held low for any time without loss. The drain
issues a read only while fewer than 16 of its beats are requested and not yet
moved from the FIFO into the output register. With ``score_tready`` low, the
take in cycle X that leaves 17 beats of the tile untaken lets the last read
be issued in X + C + 1. That read is at the pins of partition P - 1 in
X + 2C + 2, and the next tile's first tree enters level 0 in the first cycle
from X + 2C + 8 on in which the count of run cycles is a multiple of 8 and
its other conditions of section 5 hold. The core reset clears the stream.

5 Timing of a tile
==================

The events of a tile at the ports follow from two reference cycles. Cycle h
is the cycle in which the tile's last document beat is transferred, and t_k
is the cycle in which tree k (1 to T) of the tile enters level 0. The table
below gives the events with no hold, no stall on either stream, and the
store answering every credit in the next cycle.

====================================================  ==============================
Event                                                 Cycle
====================================================  ==============================
Last document beat at the pins of partition P - 1     h + 2 + C
First tree enters level 0                             t_1 = h + 7 + C + w
Tree k + 1 enters level 0                             t_k + 64
Credit of beat b of the tree after tree k             t_k + 7 + b
``doc_tready`` high for the next tile                 t_T + 83
First ``score_tvalid``                                t_T + 98 + C
Beat 32P - 1 with ``score_tlast``                     t_T + 97 + C + 32P
====================================================  ==============================

The wait w (0 to 7 cycles) brings the count of run cycles since the core
reset to a multiple of 8. After a core reset the first tile's first start
schedules no credits, because the reset grant pays for trees 0 and 1. The first tree also waits until all of its beats
have landed and the previous tile's drain has presented its last read, which
a steady stream meets earlier.

The tile interval, from the first document beat of one tile to that of the
next, is therefore 512P + 64T + 25 + C + w. In steady state the run count
advances by the interval itself, so w makes 25 + C + w equal to 32 at P = 8
and at P = 6, and the interval is 512P + 64T + 32. The first interval after a
core reset has w = 0 and takes 512P + 64T + 29 at P = 8 and 512P + 64T + 28
at P = 6. The workload run of the testbench measures 4,637 and then 4,640
cycles at P = 8 and T = 8.

6 APB and registers
===================

6.1 Transfers
-------------

The slave follows APB3 on ``pclk`` with zero wait states. ``apb_pready``
is high for one cycle, the cycle after ``apb_psel`` is first seen high,
which is the access phase of a transfer. Read data and ``apb_pslverr`` are
valid in that cycle, and ``apb_prdata`` is 0 in idle cycles. A read returns
the register as it stood at the end of the setup phase. A write takes
effect at the end of the access phase. Back-to-back transfers without an
idle cycle complete at the same rate.

Registers are 32 bits wide at word addresses, and all 12 address bits are
decoded. A read or write of an unmapped address completes with
``apb_pslverr`` high together with ``apb_pready``, returns read data 0 and
has no effect. An address whose two low bits are not zero is unmapped.
Reserved bits read as 0, and writes to them are ignored without error.

The cluster exists in three revisions (section 6.4). The response of each
revision to every kind of transfer is given in the table below, where
revision C answers as revision B. A transfer with ``apb_pslverr`` high has
no effect in any revision.

==============================================  ===============  ===========================
Transfer                                        Revision A       Revision B
==============================================  ===============  ===========================
Read of a mapped register                       no error         no error
Write to CTRL or TREES (RW), reserved bits too  no error         no error
Write to STATUS (W1C), reserved bits too        no error         no error
Write to TILES, HOLDS or PARTITIONS (RO)        no error         ``apb_pslverr``
Read of 0x018                                   ``apb_pslverr``  no error, reads 0x0000_0001
Write to 0x018                                  ``apb_pslverr``  ``apb_pslverr``
Read or write of any other unmapped address     ``apb_pslverr``  ``apb_pslverr``
==============================================  ===============  ===========================

Revision B answers a write to a read-only register with an error, because
a write to a counter that is ignored without an error hides a driver fault.
A write that errs leaves every register as it was, and the transfer that
follows it, back to back or not, completes as it would alone.

6.2 Register map
----------------

The registers are listed in the table below.

======  ==========  ======  ==============================================
Offset  Name        Access  Content
======  ==========  ======  ==============================================
0x000   CTRL        RW      Enable
0x004   TREES       RW      Tree count T of each tile
0x008   STATUS      mixed   Error flags, configuration and busy state
0x00C   TILES       RO      Tiles whose scores have all left since the core reset
0x010   HOLDS       RO      Hold cycles since the core reset, saturating
0x014   PARTITIONS  RO      The parameter PARTITIONS
0x018   REVISION    RO      Revision of the register block, revisions B and C
======  ==========  ======  ==============================================

The fields of the registers are given in the table below.

==========  =======  ==============  ======  ======  ==========================================
Register    Bits     Field           Access  Reset   Meaning
==========  =======  ==============  ======  ======  ==========================================
CTRL        [0]      enable          RW      0       Tiles are loaded and scored
CTRL        [31:1]   reserved        RO      0
TREES       [15:0]   trees           RW      1       T, 1 to 65,535. T = 0 starts no tile, like enable low
TREES       [31:16]  reserved        RO      0
STATUS      [0]      tree_error      W1C     0       A tree link framing error was seen
STATUS      [1]      doc_error       W1C     0       A document stream framing error was seen
STATUS      [2]      config_loaded   RO      0       The core holds a configuration copy
STATUS      [3]      busy            RO      0       A tile is in LOAD, SCORE or drain
STATUS      [4]      config_pending  RO      0       A write to CTRL or TREES has not reached the core yet
STATUS      [31:5]   reserved        RO      0
TILES       [31:0]   tiles           RO      0       Count of completed tiles, modulo 2^32
HOLDS       [31:0]   holds           RO      0       Count of hold cycles, stays at 2^32 - 1
PARTITIONS  [31:0]   partitions      RO      P       6 or 8
REVISION    [31:0]   revision        RO      1       1 in revisions B and C. Unmapped in revision A
==========  =======  ==============  ======  ======  ==========================================

A tile is counted in TILES in the cycle after its last score beat has been
taken. STATUS busy is set from the tile's beat 0 until its last score beat
has been taken, also while the next tile's drain has begun behind that beat
(section 8). STATUS config_pending is set by a write to CTRL or TREES and
cleared once a configuration copy taken after that write has arrived in the
core. A tile whose beat 0 is transferred after config_pending has been read
as 0 takes the written values. The one exception is a tile restarted after
a framing error, which keeps the T of its first beat 0 (section 6.3). After
a core reset that first beat may belong to a tile that the source had
begun, so software writes T before it releases the reset or waits for the
first tile to finish.

6.3 Configuration and status copies
-----------------------------------

CTRL and TREES reach the core through a configuration copy that runs
continuously and carries enable and T together. A write is in the core's
copy within 9 ``pclk`` cycles of its access phase (6 measured), and STATUS
config_pending shows when it has arrived. config_pending reads 0 within 12
``pclk`` cycles of the write's access phase.

A tile boundary falls once the previous tile's last tree has passed its last
feature bank read, or after the core reset once a configuration copy has
arrived. From the boundary ``doc_tready`` is high in every cycle in which the
core's copy has enable set and T above zero, and low otherwise. The tile
takes T from the copy when its beat 0 is transferred, and keeps it to its
end, also through a restart after a document framing error. So software can
read a tile's scores, write a new T and then send the next tile, which is
scored with the new T once config_pending reads 0. Should a copy with enable
low or T zero arrive within two cycles before beat 0, the tile takes the T of
the copy that opened the port, and ``doc_tready`` may be low for up to three
cycles after beat 0.

STATUS, TILES and HOLDS are read from a status copy that also runs
continuously. An event in the core is visible over APB within 11 ``pclk``
cycles (7 measured for TILES, 8 for an error flag). A read returns fields of
one copy only.

The error flags are held in the ``pclk`` domain. An error event of the core
is held until a status copy has taken it, and the flag is set when that copy
arrives, so no event is lost while the core runs. A core reset drops an
event that no status copy has delivered by E4 of the ``rst_n`` assertion.
Such an event is at most 9 ``pclk`` cycles old. Writing 1 to a flag clears
it, and writing 0 has no effect. A flag set by an arriving copy in the same
cycle as a clear stays set.

6.4 Revisions
-------------

Revision A is the cluster of releases 1.0 to 1.2. Revision B is the same
layout with a metal-only change to the register block, made on spare cells
(specification section 14). Revision C is revision B's layout with a
metal-only change to the core's busy state (specification section 15). The
revisions are given in the table below.

========  ========================  ==================  =====================================  ===================================
Revision  Read of 0x018             REVISION            Write to a read-only register          STATUS busy, two tiles in the drain
========  ========================  ==================  =====================================  ===================================
A         ``apb_pslverr``, data 0   not present         completes without error, no effect     0 once the first tile's last beat
                                                                                               is taken
B         no error, 0x0000_0001     0x0000_0001         ``apb_pslverr``, no effect             as revision A
C         no error, 0x0000_0001     0x0000_0001         ``apb_pslverr``, no effect             1 until the second tile's last beat
                                                                                               is taken
========  ========================  ==================  =====================================  ===================================

Software tells revision A from the others with one read of 0x018. An error
response means revision A, and a read of 1 without error means revision B
or C. REVISION does not tell revision B from revision C. A driver that must
know that every score has left reads TILES until it counts the tiles sent,
which holds in every revision. Every other behaviour of the cluster, at
every port, is the same in all three revisions.

7 Resets
========

7.1 Effect of each reset
------------------------

Each domain has its own reset input, synchronized by three flops of its own
clock and then applied synchronously. The effect of each reset alone is
given in the table below.

=================  ==========================================================================
Reset              Effect
=================  ==========================================================================
rst_n alone        Clears the scoring state, both tree buffers, the credits, the stream ports, TILES, HOLDS and the core's configuration copy. The APB registers keep their values. The core then waits for a fresh configuration copy (config_loaded low until it arrives) and opens no LOAD before it. The fresh copy arrives within 6 ``pclk`` cycles of E4 of the later release.
presetn alone      Returns the APB registers to their reset values and clears the error flags. STATUS config_loaded and busy, TILES and HOLDS read 0 until the next status copy arrives. A read in the first 8 ``pclk`` cycles after E4 of the release may return the copy taken when the reset was asserted. The core receives enable 0 and T = 1 with the next configuration copy, which closes ``doc_tready`` at the next tile boundary, so a tile in progress finishes and its scores leave. No beat is dropped on either stream.
=================  ==========================================================================

7.2 Port timing around a reset
------------------------------

Each reset pin must be sampled low by at least four consecutive rising edges
of its own clock, also in test mode. Let E1 be the first rising edge of the
domain's clock that samples its reset pin low. The synchronized reset is
asserted after E3, and the registers of the domain are reset at E4. Release
is counted the same way from the first edge that samples the pin high. The
stream handshake outputs are gated by the synchronized reset, so they are
low from E3 of the assertion although their registers clear one edge later.
The table below gives what the ports do.

===========================  ==========================================================================
Port                         Behaviour
===========================  ==========================================================================
tree_credit                  Low from E3 of the assertion. After the release, the 128 credits of section 2.2 start in the cycle after E4.
doc_tready                   Low from E3 of the assertion, so no beat is transferred while the path is in reset. Low after the release until the first LOAD opens (section 3.3).
score_tvalid                 Low from E3 of the assertion. Beats not yet taken are lost.
apb_pready, apb_pslverr      Low from E4 of the ``presetn`` assertion. A transfer whose setup phase falls in the reset waits, and ``apb_pready`` rises at E4 of the release. ``apb_pslverr`` is never set during the reset.
APB after rst_n              Transfers complete normally, also in the first cycle after the release. STATUS shows config_loaded low until the fresh copy arrives, and TILES and HOLDS read 0 once the status copy has crossed.
Core ports after presetn     Unaffected.
===========================  ==========================================================================

In ``test_mode`` the synchronizers are bypassed, and each pin resets its
domain at the next clock edge. At power-up both reset pins must be low
together for at least four ``pclk`` cycles, so that each crossing starts from
a known state on both sides.

8 Where requests meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

=======================================================  =============================================================================
Requests                                                 Outcome
=======================================================  =============================================================================
APB write against the core's copy of the configuration   The copy carries enable and T together, and a tile takes T when its beat 0 is transferred. A beat 0 while STATUS config_pending is set takes either the old or the new value. Two writes (CTRL and TREES) may reach the core in different copies, so software writes TREES before it sets enable, or clears enable first.
APB read against a status update                         A read returns one whole status copy, either the old or the new one. The order is free.
W1C write against a new error event of the same flag     The flag stays set, so no event is lost.
Tree write against read in a two-port macro              They meet on one buffer half only when a running tree is resent after a framing error (section 2.5), and the words written then equal those read. Otherwise a level reads its front buffer while the tree loader writes the back one, and the leaf queue writes only into the half that the leaf reads do not use.
Document load against scoring in a feature bank          They never meet. The first document write of a tile falls two cycles after the last feature bank read of the previous tile's last tree, and SCORE starts only after the last document beat has been written.
Score drain against the next tile's first tree           They never meet. SCORE of the next tile starts only after the drain has presented its last read to the partitions, and the first tree writes its scores later. Beats still in the score FIFO leave afterwards, so the next tile's drain can begin while they wait, and STATUS busy stays set until the last beat of both tiles has been taken (revision C, section 6.4). While ``score_tready`` is low the drain waits, and the next tile's SCORE waits for it.
Hold against tree beats, document writes, score reads    A hold stops only the scoring pipeline. Tree beats land, and document writes and score reads go on, since they occur outside SCORE.
Core reset against traffic on the streams                The ports close while the core is in reset (section 7.2). The first beat on each link after the reset is beat 0, and a frame that was begun before the reset is discarded at its early last (sections 2.4 and 3.3). A reset of ``presetn`` alone drops no beat.
APB reset against the core                               The core keeps its copy until a copy with the reset values has arrived, and takes it at the next tile boundary.
Core reset against a pending error event                 The event is dropped unless a status copy has delivered it by E4 of the ``rst_n`` assertion. Such an event is at most 9 ``pclk`` cycles old.
Framing error against the tile in progress               A malformed tree is sent again by the store and scoring holds until it has landed, so the scores stay exact. A partial document tile is loaded again from beat 0.
=======================================================  =============================================================================

9 Partition ports
=================

9.1 Ports
---------

The partition ``tsc_partition`` has no parameters. Its ports are listed in
the table below. Every input is registered at the partition's pins (the pin
register) before any logic, and ``score_valid`` and ``score_data`` come
straight from flops.

============  =========  =====  =====================================================================
Port          Direction  Width  Function
============  =========  =====  =====================================================================
clk           in         1      Core clock
rst_n         in         1      Synchronous core reset, active low
scan_en       in         1      Scan shift enable, also the test enable of every clock gate
test_mode     in         1      Test mode, unused inside the partition
scan_in       in         2      Two scan chain inputs
scan_out      out        2      Two scan chain outputs, tied low in the RTL
tree_valid    in         1      A tree beat is on tree_data
tree_beat     in         6      Beat index b
tree_buffer   in         1      Buffer of the beat's tree (n mod 2)
tree_data     in         128    Beat data as on the link
ctl_run       in         1      The scoring pipeline advances (0 holds it)
ctl_start     in         1      A tree enters level 0, only together with ctl_run
ctl_first     in         1      With ctl_start, the first tree of its tile (the leaf is written without the add)
ctl_buffer    in         1      With ctl_start, the buffer of the starting tree
doc_valid     in         1      A document beat for this partition
doc_beat      in         9      Local beat index, g' = doc_beat[8:5] and w = doc_beat[4:0]
doc_data      in         256    Document beat, four lanes
score_read    in         1      Read one score beat
score_addr    in         5      Local score beat index i (documents 2i and 2i + 1)
score_valid   out        1      Answer of a read
score_data    out        64     {score[2i+1], score[2i]}, all zero while score_valid is low
============  =========  =====  =====================================================================

9.2 Timing at the pins
----------------------

The pin cycle k of a value is the cycle in which it is on the ports. A tree
beat at the pins in cycle k is written into its back buffer (flops, node
macro or leaf queue) at the end of cycle k + 1, so it lands in cycle k + 1.
Control at the pins in cycle k acts in cycle k + 1. A run cycle is a cycle
whose acting ``ctl_run`` is 1. In other cycles the whole scoring pipeline
holds (every stage, bank read, macro read and the accumulator), while tree
beats, document writes and score reads are not held. The pin register takes
``rst_n`` directly, and the rest of the partition is reset one cycle later.

With ``ctl_start`` at the pins in cycle k, the tree's document 0 is in level
0 in cycle t = k + 1, and the schedule of section 3.3 of the specification
follows in run cycles. The cluster sends ``ctl_start`` only after 64 or more
run cycles since the previous one, and only in a run cycle whose count since
reset is a multiple of 8. The bank rotation counts acting run cycles from the
reset and is 0 modulo 8 in the start cycle t. The cluster sends the beats of
tree n + 1 so that they land inside the window of section 3.4 of the
specification, counted in run cycles from the start t of tree n.

A document beat at the pins in cycle k is written into four banks at the
end of cycle k + 1. Document beats arrive only during LOAD, when no feature
bank read is in flight. A score read at the pins in cycle k gives
``score_valid`` and ``score_data`` in cycle k + 3. Score reads arrive only
outside SCORE, when the accumulator is idle.

The constants in the table below describe the partition to the cluster.

==================  =====  ===============================================
Name                Value  Meaning
==================  =====  ===============================================
PIN_TO_ACT          1      Pin cycle to acting cycle, beats and control alike
BANK_READ_END       85     Run cycles from t to the last feature bank read of a tree
SCORE_WRITE_END     89     Run cycles from t to the last score write of a tree
SCORE_READ_LATENCY  3      Pins to score_valid
==================  =====  ===============================================

10 Scan
=======

Cluster chain 2p + c (c = 0 or 1) is chain c of partition p. The RTL wires it
straight through, from ``scan_in[2p+c]`` to the partition's ``scan_in[c]``
and from its ``scan_out[c]`` to ``scan_out[2p+c]``. Chains 2P to 2P + 2 hold
the cluster's own ``clk`` flops and chain 2P + 3 its ``pclk`` flops. Their
``scan_out`` bits are tied low in the RTL, and every chain is stitched in
the layout. In the ``shift`` mode ``scan_en`` and ``test_mode`` are high and
both clocks run at 100 MHz. The lengths and the inversions of the stitched
chains are given in ``doc/integration.rst``.
