=================================================
Run 11: release 1.0 layouts at the 1.20 GHz grade
=================================================

The routed and ECO'd databases of release 1.0 (commit ``9503b05``) were
timed at 833 ps on the kit update, before any change for the grade. Sign-off
ran its slack and clock checks with the grade configurations
(``signoff run signoff/tsc_partition_grade.toml --only slack,clocks`` and
the same for the cluster), and ``flow/path_classes.tcl`` grouped the setup
misses by class on two extractions of the same layout: sign-off's open
extraction (its SS SPEF) and the router's own, both with the update's rules.

1 Partition
===========

Sign-off found 5 of 9,075 endpoints short of setup::

   fail setup/func/SS: -0.025302 ns (at least 0), rst_n to score_read_q$_SDFF_PP0_/D;
        5 of 9075 endpoints miss, by 0.07783 ns in all

The classes are given below, worst first. "Near" counts the endpoints within
50 ps of setup.

====================================  ============  ==========  ================  ==============  ============  ==================
Class, startpoint to endpoint         Missed, open  Near, open  Worst, open (ps)  Missed, router  Near, router  Worst, router (ps)
====================================  ============  ==========  ================  ==============  ============  ==================
``rst_n`` to ``score_read_q``         1             1           -25.8             1               1             -30.5
leaf stage to accumulator ``sum``     4             8           -20.3             6               12            -30.6
``rst_n`` to ``doc_valid_q``          0             1           +0.8              1               1             -2.9
tree loader to the leaf macro         0             37          +11.7             1               41            -1.8
control phase to level 3 child index  0             1           +10.9             1               1             -1.1
``doc_data`` to ``doc_data_q``        0             61          +12.9             0               83            +9.6
====================================  ============  ==========  ================  ==============  ============  ==================

The accumulator class is the ripple of full adder cells that synthesis
built for the 943 ps clock, about 670 ps from the leaf register to the sum.
The two ``rst_n`` classes and the document class are input ports under the
partition's own 500 ps budget, and each of their paths carries hold buffers
(two HB1xp67 on ``rst_n`` to ``score_read_q``, 60 ps at SS). Paths within
50 ps of setup carried 155 hold buffers on the open extraction and 192 on
the router's.

2 Cluster
=========

Sign-off found 67 of 14,458 endpoints short of setup, and the partition's
minimum period at its clock pin over the grade::

   fail setup/func/SS: -0.091235 ns (at least 0), score_tready to u_score_path.out_data_q[22]$_DFFE_PP_/D;
        67 of 14458 endpoints miss, by 5.184 ns in all
   fail min_period/func/SS: -0.030609 ns (at least 0), g_partition[0].u_partition/clk;
        8 of 8 endpoints miss, by 0.2449 ns in all

The minimum period is the partition's accumulator class read through its
slow Liberty view (0.8636 ns). The cluster's classes are given below in
the same form.

===============================================  ============  ==========  ================  ==============  ============  ==================
Class, startpoint to endpoint                    Missed, open  Near, open  Worst, open (ps)  Missed, router  Near, router  Worst, router (ps)
===============================================  ============  ==========  ================  ==============  ============  ==================
``score_tready`` to ``u_score_path.out_data_q``  63            64          -80.1             64              64            -109.0
``score_tready`` to ``u_score_path.credit_q``    1             1           -43.8             1               1             -74.5
``score_tready`` to ``u_score_path.done_q``      1             1           -27.8             1               1             -18.6
document row registers to partition pins         1             26          -26.0             2               44            -18.5
west reset to ``tree_credit``                    0             1           +5.6              1               1             -9.5
``u_sequencer.u_credit.store_credits`` loop      0             2           +1.4              1               3             -7.5
``score_tready`` to ``read_pointer_q``           0             5           +11.7             2               5             -1.9
``u_sequencer.trees_left`` to ``u_credit.owed``  0             6           +13.5             1               7             -0.4
broadcast head to column tree registers          0             6           +22.0             0               12            +2.5
===============================================  ============  ==========  ================  ==============  ============  ==================

Each ``score_tready`` path carried two HB4xp67 hold buffers (235 ps at SS)
behind the OA21 that fans out to the stream master's registers. Those
registers were spread over 140 um of the centre channel, and the skid FIFO
stood in the last column's west gap, so ``score_tready`` crossed the die's
east end twice. Paths within 50 ps of setup carried 19 hold buffers on both
extractions.

3 Channel
=========

``make channel-budget`` measured the channel from each column register's
clock pin to the partition pins on the same cluster (SS, open extraction).
The longest paths were 430 ps for the tree broadcast, 422 ps for the
document bus, 375 ps for the score requests and 269 ps for the core reset,
each through repair buffers of small drive. The shortest at FF were 15.9 to
30.0 ps. Against the partitions' mean clock arrival at FF in the own clock
check (314 to 346 ps), the least input delay was +14.5 ps (``ctl_run`` of
partition 0).

4 Not covered
=============

The cluster's clock and drop checks were not run at the grade on these
databases; the drop is taken up with the grid at the grade (run record 12).
