==========================================
Run 05: make signoff from a clean checkout
==========================================

``make signoff`` was run on a clean clone of commit ``8828e06`` with an
empty home folder. It rebuilt both levels from the RTL to GDS and hand-off
views, ran the sign-off command at each level, and then ran the project's
own scripts. The steps and their results are given in the table below.

=========================  ======  ========  ==============================================
Step                       Result  Seconds   Figure
=========================  ======  ========  ==============================================
partition to GDS           pass    122       synthesis to merged GDS
partition views            pass    19        LEF, Liberty and SPEF of three corners
partition sign-off         pass    991       SIGNOFF PASS, setup +109 ps, hold +7.4 ps, drop 0.58%
cluster to GDS             pass    387       synthesis to merged GDS
cluster views              pass    43        LEF, Liberty and SPEF of three corners
cluster sign-off           fail    3,572     SIGNOFF FAIL, 22 checks passed, 7 failed
partition scan shift       pass    4         2 chains
cluster scan shift         pass    16        20 chains, 37,930 flops
reset, four states         pass    57        no control output unknown after each reset
utilization and cells      fail    4         42.8% starting utilization, 149,708 cells
SLVT share                 pass    4         0.6% and 4.2%
partition clock            pass    46        skew 23.8 ps at SS inside the partition
cluster clock              fail    1         the cluster's SPEF was looked for at a path
                                             the flow does not write
static drop split          fail    2         cluster 3.45% against 2.2%
flat timing                fail    1         the same missing SPEF path
partition kit update       pass    19        +80 ps setup at SS with +15% capacitance
cluster kit update         pass    22        the run completed, figures in record 03
rejected inputs            pass    12        every own check rejects its bad input
=========================  ======  ========  ==============================================

The cluster's sign-off run failed ``structure``, ``crossings``, ``ir``,
``slack``, ``clocks``, ``electrical`` and ``record``. Its figures equal
those of the cluster's first run in the work tree (record 04) to the last
digit: setup -118 ps at SS, hold -68 ps at FF, port skew 176 ps, drop
3.45%, 740 mW. The build is therefore reproducible from the checkout. The
``structure`` and ``crossings`` failures of this commit were answered
afterwards by the crossing and unread-input entries of
``signoff/tsc_cluster.toml``, which leave one reset crossing open.

The cluster clock and flat timing scripts looked for the cluster's SPEF at
``build/tsc_cluster/final.spef``, which the cluster flow does not write, and
failed as a missing input should. They now read the SPEF of the hand-off
views. Run in the work tree on the same layout, they give an insertion of
727 ps and a skew of 279 ps at SS across the cluster, and flat slack of
-51.9 ps setup at SS and -61.1 ps hold at FF in the func mode. Every miss is
a row of signoff/pending.
