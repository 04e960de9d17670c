==========================================
Run 12: fixes by path class for the grade
==========================================

Each class of run record 11 was taken at its cause. The flow closes both
levels at 833 ps (``CLOSURE_PERIOD``), and the sign-off configurations of
1.06 GHz leave the SDC at 943 ps. Figures are the flow's own at the stage
named, or sign-off's (``s``) with ``--only slack,electrical``; the router's
extraction with the update's rules is marked ``r``.

1 Partition
===========

Synthesis at 833 ps built the accumulator's adder from four LVT and SLVT
full adder cells with a majority gate on the carry, where it had built five
RVT full adder cells in a row for 943 ps, with no change of RTL. The path
from the leaf register to the sum is 152 ps shorter. The leaf-to-sum class then left the list of paths within
50 ps of setup, and the partition's minimum period at its clock pin fell
below the grade.

The input budgets were taken again from the measured channel (``make
channel-budget``, on the ECO'd cluster at 833 ps, SS, open extraction): the
longest path from a column register's clock pin to the partition pin was
423 ps for the tree broadcast, 381 ps for the document bus, 331 ps for the
score requests and 297 ps for the core reset. Each budget is that delay
plus the cluster's 41 ps of skew at SS, rounded up to 25 ps: 475, 425, 375
and 350 ps, where all had been 500 ps. The partition's own internal input
paths then have 28 to 153 ps more of the cycle. The test inputs keep 500 ps
and the outputs 450 ps.

The least input delay stays 0. The shortest channel at FF was 13.1 ps, and
the launching column registers clock up to 30 ps before or after the
partitions' mean at FF, so a minimum above 0 would tie the partition's hold
to one cluster tree. A 10 ps minimum was built once to see its effect: the
port class of hold buffers fell from 553 to 498 and setup rose by 4.8 ps.

The table below gives the partition at each step (``make hold-classes`` on
the final database for the hold buffers).

=====================================  ==========  ==========  =====  ==========  ==============
Partition                              Setup (ps)  Hold (ps)   Near   Hold bufs   Port / macro
=====================================  ==========  ==========  =====  ==========  ==============
Release 1.0 at 833 ps                  -25.3 s     n/a         120    1,481       646 / 642
                                       -30.6 r                 165
Closed at 833 ps, 500 ps budgets       +34.4       +12.4       n/a    1,293       553 / 593
                                       +25.5 r                 6
Same, 10 ps least input delay          +39.2       +10.9       n/a    1,239       498 / 593
Budgets from the channel               +23.0       +13.4       n/a    1,218       674 / 383
                                       +57.1 r                 0
Kit update ECO, grade sign-off         +60.4 s     +14.5 s     n/a    n/a         n/a
=====================================  ==========  ==========  =====  ==========  ==============

"Near" counts the endpoints within 50 ps of setup. The hold buffers on those
paths fell from 155 (open extraction) and 192 (router's) to 0. The flow's
own setup figure is in its flow mode, where the scan enable is timed as
well, so it reads lower than sign-off's functional mode.

2 Cluster
=========

Closed at 833 ps, the cluster's ``score_tready`` class fell from -80 ps to
-20.5 ps in the flow's final stage. Its paths no longer carried the two
HB4xp67 buffers, since the hold repair keeps setup margin at the clock it
closes. What remained was the stream master's place: its 70 registers
spread over 140 um of the centre channel between the skid FIFO in the last
column's west gap and the score pins on the east edge. The variants below
were built to place it from the data flow, each judged at global route or
at the final stage.

===  ==============================================  ================================================
No.  Placement                                       Result
===  ==============================================  ================================================
1    score path left to the placer                   final -20.5 ps; -28.8 r on the update
2    FIFO and stream master drawn into the east      final +4.8 ps, ECO +3.3 ps, grade slack passed;
     strip beside the score pins                     slew 0.52 ns at the east reset's test bypass
3    stream master alone drawn into the strip        final -113.9 ps: score_tready crosses 140 um to
                                                     the FIFO's pointers and back
4    as 2, east reset below the score band, new      global route overflow: 1,055 nets on 1,035
     partition budgets                               tracks in the last gap (FIFO spill)
5    stream master and read pointer drawn into the   final -73.4 ps: done_q pulled 130 um west, and
     last column's west gap                          182 ps of hold cells on the data registers
6    as 4, banks drawn again after the incremental   global route overflow on 18% of the die
     placement
7    as 1, credit chain drawn one column a stage     final +11.1 ps, hold -1.1 ps; 1.06 GHz sign-off
                                                     hold -4.3 ps at FF
===  ==============================================  ================================================

The FIFO's 1,040 registers do not fit the 12 um east strip: the incremental
placement pushed two thirds of them back into the last gap, and the east
reset with them. Variant 7 keeps the placer's choice for the FIFO and the
stream master, and draws the credit chain, whose first stage banks.tcl had
put at column 0 while the RTL starts it at the last column.

The 1.06 GHz sign-off of variant 7 then failed hold at FF::

   fail hold/func/FF: -0.004298 ns (at least 0), score_tready to u_score_path.out_valid_q$_DFF_P_/D;
        7 of 14424 endpoints miss, by 0.01244 ns in all

The score port's registers hang on the tap at the east end of the trunk,
which the balance sets to the mean at SS with pad buffers on the nearer
taps. The trunk's wire delay hardly falls at FF while the pads' does, so
those registers clock 60 ps after the mean at FF (349.2 against 288.7 ps),
and ``score_tready``, whose least input delay is 0, needs that much delay.
The final stage had left 24 to 27 such endpoints unpadded, since a pad of
12 ps at FF costs about 24 ps of setup at SS, which the endpoints did not
have at 833 ps.

The frozen layout is signed off at 943 ps on the base kit, and the grade on
the kit update's ECO. The final stage now judges a pad's setup room at
943 ps, and the ECO stage takes the frozen pads off paths that are short of
setup under the update before its own hold repair, which puts back only
what the update's fast corner needs. The results are given below.

===============================================  ==============  ============  ==========================
Cluster, variant 7                               Setup (ps)      Hold (ps)     Changes
===============================================  ==============  ============  ==========================
Frozen, pads judged at 833 ps, 1.06 GHz          +130.4 s        -4.3 s        n/a
Frozen, pads judged at 943 ps, flow at 833 ps    -7.2            +12.1         43 pads
Frozen, 1.06 GHz sign-off                        +112.0 s        +10.7 s       n/a
ECO keeping the pads, 833 ps                     -6.2            +5.8          1 added
ECO taking the pads off, 833 ps                  +0.4            +5.7          259 added, 8 removed
ECO, grade sign-off                              +11.4 s         +6.7 s        electrical passed
===============================================  ==============  ============  ==========================

Paths within 50 ps of setup carried 19 hold buffers in release 1.0 and 11
in variant 7's frozen layout.

The ECO's slew repair first put a buffer at the corner of its route, which
on a straight 150 um route is beside the load, and sign-off found 0.376 ns
of slew at that buffer's input. It now stands half way along the route.

3 Not covered
=============

The broadcast hop from the channel head to the last column (run record 11,
+2.5 ps on the router's extraction) needed no change. The tap at the east
end of the trunk still clocks 60 ps after the mean at FF; a tree balanced at
both corners was not tried.
