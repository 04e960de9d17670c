=======================
grapevine-tsc interface
=======================

1 Cluster ports
===============

The cluster ``tsc_cluster`` has one parameter, ``PARTITIONS`` (P), which is 8
by default and may be 6 or 8. Its ports are listed in the table below. The
formats of tree, document and score beats are given in section 2 of
``doc/specification.rst``.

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

Every input is registered in the first stage that sees it, with no logic
before that flop, and every registered output is driven straight from a
flop. The exceptions are the ready logic of the document skid buffer and the
APB slave, whose ports have 5 ns budgets.

The port budgets in the table below are measured from the mean clock arrival
at the port registers, with a BUFx4_ASAP7_75t_R driving each input and 5 fF
on each output. The insertion delay of the cluster is balanced at the chip
level and is not charged against them.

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

After a core reset both tree buffers are empty, and the cluster returns 128
credits, one a cycle. In steady state the credit of beat b of tree n + 1 is
returned so that the beat lands in the partitions in cycle t + 13 + b when
the store answers in the next cycle, where t is the cycle in which tree n
enters level 0. A store that answers a credit up to 5 cycles late costs no
rate. A store that answers later causes hold cycles, which are counted in
HOLDS, and the scores stay exact.

Trees are numbered from the core reset, and malformed trees are not
numbered. Tile k scores trees S_k to S_k + T_k - 1, where S_k is the sum of
the T of the earlier tiles since the core reset. Trees stream
on across tiles, so the store sends the trees of consecutive tiles as one
sequence.

2.2 Framing errors
------------------

A framing error is any of the following:

* ``tree_last`` high on a beat other than beat 63,
* beat 63 with ``tree_last`` low,
* a beat sent with no credit outstanding.

The tree is then malformed and discarded. Beats are dropped through the
next beat that carries ``tree_last`` (the erroring beat itself if it carries
it), and the beat after that is beat 0 of the same tree number. A malformed
tree does not count, so the store must send that tree again. The cluster
returns one credit for each discarded or dropped beat that was sent with
credit, so the store's count stays equal to the beats that the cluster can
place. The sticky flag ``tree_error`` in STATUS is set.

2.3 After a core reset
----------------------

After the core reset ends, beats are dropped through the first beat that
carries ``tree_last``. A store that was in the middle of a tree resumes it,
and one that was at a tree boundary loses its next tree. These drops are not
framing errors, and their credits are returned. The tree after the first
``tree_last`` is tree 0, the first tree of the first tile after the reset.

3 Document stream
=================

The document stream is an AXI4-Stream slave. A beat is transferred in a cycle
with both ``doc_tvalid`` and ``doc_tready`` high. A tile is 512P beats, and
``doc_tlast`` is high on beat 512P - 1 and on no other beat. Partition p takes
beats 512p to 512p + 511.

``doc_tready`` is high only while a tile is being loaded (LOAD, whose
conditions are given in section 4.4 of the specification) or while beats are
being dropped, and never while the core domain is in reset. LOAD closes after
the tile's last beat.

A framing error is ``doc_tlast`` high on a beat other than 512P - 1, or beat
512P - 1 with ``doc_tlast`` low. The partial tile is discarded. If the
erroring beat carries ``doc_tlast``, the next beat is beat 0. Otherwise
beats are dropped through the next beat that carries ``doc_tlast``, and the
beat after it is beat 0. The LOAD then starts again, and the sticky flag
``doc_error`` in STATUS is set.

After the core reset ends, beats are dropped through the first beat that
carries ``doc_tlast``, with no error flag.

4 Score stream
==============

The score stream is an AXI4-Stream master. A tile gives 32P beats, partition
0 first, and ``score_tlast`` is high on beat 32P - 1. Once ``score_tvalid``
is high, ``score_tdata`` and ``score_tlast`` hold until the beat is taken.
The drain of a tile begins when every score of the tile has been written in
every partition. ``score_tready`` may be held low for any time without loss.
The core reset clears the stream, and ``score_tvalid`` is low while the core
domain is in reset.

5 APB and registers
===================

5.1 Transfers
-------------

The slave follows APB3 on ``pclk``. Registers are 32 bits wide at word
addresses. A read or write of an unmapped address completes with
``apb_pslverr`` high together with ``apb_pready``, returns read data 0 and
has no effect. An address whose two low bits are not zero is unmapped.
``apb_pready`` may add wait states. Reserved bits read as 0, and writes to
them are ignored. A write to a read-only register completes without error
and has no effect.

5.2 Register map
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
======  ==========  ======  ==============================================

The fields of the registers are given in the table below.

==========  =======  =============  ======  ======  ==========================================
Register    Bits     Field          Access  Reset   Meaning
==========  =======  =============  ======  ======  ==========================================
CTRL        [0]      enable         RW      0       Tiles are loaded and scored
CTRL        [31:1]   reserved       RO      0
TREES       [15:0]   trees          RW      1       T, 1 to 65,535. T = 0 starts no tile, like enable low
TREES       [31:16]  reserved       RO      0
STATUS      [0]      tree_error     W1C     0       A tree link framing error was seen
STATUS      [1]      doc_error      W1C     0       A document stream framing error was seen
STATUS      [2]      config_loaded  RO      0       The core holds a configuration copy
STATUS      [3]      busy           RO      0       A tile is in LOAD, SCORE or drain
STATUS      [31:4]   reserved       RO      0
TILES       [31:0]   tiles          RO      0       Count of completed tiles, modulo 2^32
HOLDS       [31:0]   holds          RO      0       Count of hold cycles, stays at 2^32 - 1
PARTITIONS  [31:0]   partitions     RO      P       6 or 8
==========  =======  =============  ======  ======  ==========================================

CTRL and TREES take effect in the core at the next tile boundary, which is
the cycle in which the core opens the LOAD of a new tile. A tile in progress
keeps its enable and T. The core's copy is refreshed continuously through
the handshake, and a write is in the core's copy within 40 ``pclk`` cycles of
its transfer. STATUS, TILES and HOLDS are copied to the APB side through the
status handshake, within 40 ``pclk`` cycles of the event.

The error flags are held in the ``pclk`` domain. Each error event of the
core sets its flag, and no event is lost. Writing 1
to a flag clears it, and writing 0 has no effect. ``presetn`` clears the flags and ``rst_n``
alone does not.

6 Resets
========

Each domain has its own reset input, synchronized inside the cluster and
then applied synchronously. No port accepts a transfer while the logic
behind it is in reset. The effect of each reset alone is given in the table
below.

=================  ==========================================================================
Reset              Effect
=================  ==========================================================================
rst_n alone        Clears the scoring state, both tree buffers, the credits, the stream ports, TILES and HOLDS. The APB registers keep their values. The core then waits for a fresh configuration copy (config_loaded low until it arrives) and starts no tile before it.
presetn alone      Returns the APB registers to their reset values and clears the error flags. The core takes the defaults (enable 0) at its next tile boundary, so a tile in progress finishes and its scores leave.
=================  ==========================================================================

The table below gives what each port does in the first cycle after each reset
ends.

===========================  ==========================================================================
Port                         First cycle after the reset ends
===========================  ==========================================================================
Tree link after rst_n        No credit is outstanding, so the store sends nothing until the first of the 128 credits. Beats are then dropped through the first ``tree_last`` (section 2.3).
Document stream after rst_n  ``doc_tready`` rises once the synchronized reset has ended, and beats are dropped through the first ``doc_tlast`` (section 3). No tile is loaded before a configuration copy has arrived.
Score stream after rst_n     ``score_tvalid`` is low until a tile has been scored.
APB after rst_n              Transfers complete normally. STATUS shows config_loaded low until the fresh copy arrives, and TILES and HOLDS read 0 once the status copy has crossed.
APB after presetn            A transfer is accepted once the synchronized reset has ended and sees the reset values.
Core ports after presetn     Unaffected. The tile in progress finishes, and the core takes enable 0 at its next tile boundary.
===========================  ==========================================================================

7 Where requests meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

=======================================================  =============================================================================
Requests                                                 Outcome
=======================================================  =============================================================================
APB write against the core's copy of the configuration   The copy carries enable and T together, and the core reads it only at a tile boundary. A boundary within 40 ``pclk`` cycles of a write takes either the old or the new value, and the order is free. Two writes (CTRL and TREES) may reach the core in different copies, so software writes TREES before it sets enable, or clears enable first.
APB read against a status update                         A read returns one whole status copy, either the old or the new one. The order is free.
W1C write against a new error event of the same flag     The flag stays set, so no event is lost.
Tree write against read in a two-port macro              They never meet on one buffer half. A level reads its front buffer while the tree loader writes the back one, and the leaf queue writes only into the half that the leaf reads do not use.
Document load against scoring in a feature bank          They never meet. LOAD opens only after the last bank read of the previous tile's last tree, and SCORE starts only after the last document beat has landed.
Score drain against the next tile's first tree           They never meet. SCORE of the next tile starts only after the drain has presented its last read to the partitions, and the first tree writes its scores later. Beats still in the score FIFO leave afterwards. While ``score_tready`` is low the drain waits, and the next tile's SCORE waits for it.
Hold against tree beats, document writes, score reads    A hold stops only the scoring pipeline. Tree beats land, and document writes and score reads go on, since they occur outside SCORE.
Core reset against traffic on the streams                The ports close while the core is in reset. The streams resynchronize through the drops of sections 2.3 and 3.
APB reset against the core                               The core keeps its copy until its next tile boundary, then takes the defaults.
Framing error against the tile in progress               A malformed tree is sent again by the store and scoring holds until it has landed, so the scores stay exact. A partial document tile is loaded again from beat 0.
=======================================================  =============================================================================

8 Partition ports
=================

8.1 Ports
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
scan_en       in         1      Scan shift enable
test_mode     in         1      Test mode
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

8.2 Timing at the pins
----------------------

The pin cycle k of a value is the cycle in which it is on the ports. A tree
beat at the pins in cycle k is written into its back buffer (flops, node
macro or leaf queue) at the end of cycle k + 1. Control at the pins in cycle
k acts in cycle k + 1. A run cycle is a cycle whose acting ``ctl_run`` is 1.
In other cycles the whole scoring pipeline holds (every stage, bank read,
macro read and the accumulator), while tree beats, document writes and score
reads are not held.

With ``ctl_start`` at the pins in cycle k, the tree's document 0 is in level
0 in cycle t = k + 1, and the schedule of section 3.3 of the specification
follows in run cycles. The sequencer sends ``ctl_start`` only after 64 or
more run cycles since the previous one, and only when the count of run
cycles since reset is a multiple of 8. It sends the beats of tree n + 1 so that
they land inside the window of section 3.4 of the specification, counted in
run cycles from the start t of tree n.

A document beat at the pins in cycle k is written into four banks at the
end of cycle k + 1. Document beats arrive only during LOAD, when no tree is
scored. A score read at the pins in cycle k gives ``score_valid`` and
``score_data`` in cycle k + 3. Score reads arrive only outside SCORE, when
the accumulator is idle.

The constants in the table below describe the partition to the cluster.

==================  =====  ===============================================
Name                Value  Meaning
==================  =====  ===============================================
PIN_TO_ACT          1      Pin cycle to acting cycle, beats and control alike
BANK_READ_END       85     Run cycles from t to the last feature bank read of a tree
SCORE_WRITE_END     89     Run cycles from t to the last score write of a tree
SCORE_READ_LATENCY  3      Pins to score_valid
==================  =====  ===============================================

9 Scan
======

Cluster chain 2p + c (c = 0 or 1) is chain c of partition p. The RTL wires it
straight through, from ``scan_in[2p+c]`` to the partition's ``scan_in[c]``
and from its ``scan_out[c]`` to ``scan_out[2p+c]``. Chains 2P to 2P + 2 are
the cluster's own ``clk`` flops and chain 2P + 3 its ``pclk`` flops. Their
``scan_out`` bits are tied low in the RTL and stitched in the layout. In the
``shift`` mode ``scan_en`` and ``test_mode`` are high and both clocks run at
100 MHz.
