====
Runs
====

Every run that decided something is listed below, failed ones too. Slack is
the worst at the slow corner (setup) or the fast corner (hold) in ps, from
the flow's own timing unless the stage column names sign-off. Area is the
standard-cell area with the utilization of the core. A record (.rst) beside
this file gives the paths, the cause and the fix of each numbered run.

===  =============  ==============================  ========  ========  =======  =========  =====  ==================  ======
No.  Level          Stage reached                   WNS       TNS       Hold     Overflow   DRC    Area                Record
===  =============  ==============================  ========  ========  =======  =========  =====  ==================  ======
1    tsc_partition  detailed placement              +76.1     0         -8.7 i   none run   none   1,600 um2, 45.7%    01
2    tsc_cluster    detailed placement              -33.7     -47.0     none     12,289     none   4,135 um2           04
3    tsc_partition  routed, sign-off FAIL (5)       +100 s    0         +3.5 s   0          0      2,343 um2, 47.2%    02
4    tsc_partition  routed, sign-off FAIL (2)       +133 s    0         +5 s     0          0      2,343 um2, 47.2%    02
5    tsc_partition  routed, sign-off FAIL (record)  +109 s    0         +7.4 s   0          0      2,343 um2, 47.2%    02
6    tsc_cluster    global route, rows at gap       n/a       n/a       n/a      20         none   n/a                 04
                    mouths
7    tsc_cluster    routed, flow timing             +71.3     0         +0.3     0          0      see record          04
8    both           kit update margin, extracted    see 03    see 03    see 03   n/a        n/a    n/a                 03
9    tsc_partition  routed, sign-off PASS           +109 s    0         +7.4 s   0          0      2,343 um2, 47.2%    02
10   tsc_partition  kit update ECO, no change,      +93.7 s   0         +10.0 s  0          0      2,343 um2, 47.2%    07
                    sign-off FAIL (3, bench build)
11   tsc_cluster    kit update ECO dry run, routed  -19.7     -24.7     +11.9    30 gcells  0      4,072 um2           07
12   tsc_cluster    routed, spaced trunk balanced   -224 s    -12,310   +12.6 s  0          0      see record          06
                    on extracted wires
13   tsc_cluster    routed, reset synchroniser in   -269 s    -6,725    +12.3 s  0          0      see record          06
                    the middle gap
14   tsc_cluster    routed, no hold repair at       -269 s    -6,725    +12.3 s  0          0      see record          06
                    global route
15   tsc_cluster    routed, M8 at half pitch,       -101 s    -1,746    +0.7 s   0          0      see record          06
                    shift-mode repair_timing
16   tsc_cluster    routed, shift-mode sizing of    -83 s     -158      +10.2 s  0          0      3,936 um2           06
                    the reset tree
17   tsc_partition  routed, sign-off PASS, bench    +109 s    0         +7.4 s   0          0      2,343 um2, 47.2%    08
                    of 12 runs
18   tsc_partition  kit update ECO, sign-off PASS   +93.7 s   0         +10.0 s  0          0      2,343 um2, 47.2%    08
19   tsc_cluster    routed, sign-off PASS           +9.3 s    0         +10.2 s  0          0      3,925 um2           08
20   tsc_cluster    kit update ECO, router stopped  n/a       n/a       n/a      0          2,511  n/a                 08
21   tsc_cluster    kit update ECO, sign-off FAIL   -32.9 s   -32.9     n/a      0          0      see record          08
                    (2, stopped before DRC)
22   tsc_partition  routed, 52% floorplan, leaf     n/a       n/a       n/a      0          462    see record          09
                    pins at 120 nm phase
23   tsc_partition  routed, leaf pins at 112 nm     +74.1     0         +10.9    0          364    see record          09
24   tsc_partition  routed, sign-off FAIL (sdc,     +63.4 s   0         +11.3 s  0          0      2,166 um2, 52.1%    09
                    record), 30 ps input minimum
25   tsc_partition  routed, sign-off PASS           +98.8 s   0         +11.4 s  0          0      2,194 um2, 52.1%    09
26   tsc_cluster    detailed placement, landed      -140.2    -201.3    none     none run   none   n/a                 09
                    design placed again
27   tsc_cluster    detailed placement, 52%         -1,259.3  -4,799.3  none     none run   none   n/a                 09
                    outline, banks free
28   tsc_cluster    detailed placement, banks       +13.6     0         none     none run   none   n/a                 09
                    drawn into the gaps
29   tsc_cluster    routed, sign-off FAIL (ir       +19.2 s   0         +12.2 s  0          0      3,968 um2           09
                    sources off the die)
30   tsc_partition  kit update ECO, no change,      +84.7 s   0         +14.1 s  0          0      2,194 um2, 52.1%    09
                    sign-off PASS
31   tsc_cluster    kit update ECO, slew buffer     +29.9     0         +11.8    0          0      see record          09
                    beside the driver, 1 slew miss
32   tsc_cluster    kit update ECO, slew buffer     +29.9     0         +11.8    0          0      see record          09
                    at the route's corner
33   all            make signoff --release, FAIL    see 10    see 10    see 10   0          0      see record          10
                    (cluster update: levels,
                    record), commit 03cff6a
34   all            make signoff --release,         +18.8 s   0         +11.4 s  0          0      see record          10
                    SIGNOFF PASS on all four,
                    commit 9503b05
35   both           release 1.0 layouts at 833 ps   see 11    see 11    see 11   n/a        n/a    n/a                 11
                    on the update, slack only
36   tsc_partition  routed, closed at 833 ps,       +34.4     0         +12.4    0          0      see record          12
                    500 ps input budgets
37   tsc_partition  routed, 10 ps least input       +39.2     0         +10.9    0          0      see record          12
                    delay (not kept)
38   tsc_partition  routed, budgets from the        +23.0     0         +13.4    0          0      2,198 um2, 52.1%    12
                    measured channel
39   tsc_cluster    routed at 833 ps, score path    -20.5     -159.7    +15.0    0          0      see record          12
                    left to the placer
40   tsc_cluster    routed, FIFO in the east        +4.8      0         +12.3    0          0      see record          12
                    strip; ECO +3.3, slew FAIL
41   tsc_cluster    routed, stream master alone     -113.9    -6,282.6  +12.0    0          0      see record          12
                    in the east strip
42   tsc_cluster    global route, FIFO in the       n/a       n/a       n/a      1,055      n/a    n/a                 12
                    strip, new budgets
43   tsc_cluster    routed, stream master in the    -73.4     -1,832.3  +15.0    0          0      see record          12
                    last gap
44   tsc_cluster    global route, banks drawn       n/a       n/a       n/a      18% die    n/a    n/a                 12
                    after incremental placement
45   tsc_cluster    routed, credit chain drawn;     +11.1     0         -4.3 s   0          0      see record          12
                    1.06 GHz hold FAIL
46   tsc_cluster    kit update ECO at 833 ps,       +11.4 s   0         +6.7 s   0          0      see record          12
                    frozen pads taken off
47   tsc_cluster    routed, grade grid, drop        -30.6     -395.1    +9.8     293 edges  0      4,011 um2           13
                    1.81% at 1.20 GHz
48   tsc_cluster    kit update ECO, grade           +9.9 s    0         +5.4 s   0          0      4,023 um2           13
                    sign-off slack
49   tsc_partition  sign-off PASS on all three      +60.4 s   0         +11.4 s  0          0      2,198 um2, 52.1%    13
                    configurations
50   all            make signoff --release,         +9.9 s    0         +5.4 s   0          0      see record          13
                    SIGNOFF PASS on all six,
                    planted ECO FAIL, commit
                    6485782
51   tsc_partition  routed with 32 spare groups,    +20.5     0         +7.4     0          0      2,263 um2, 56.8%    14
                    first placement rule
52   tsc_cluster    routed with 80 spare groups,    -67.8     -860.0    -36.3    0          0      see record          14
                    release 1.1 trunk
53   tsc_cluster    kit update ECO of run 52,       -2.1      -2.1      -46.3    0          0      see record          14
                    spare check FAIL
54   tsc_partition  routed, final placement rule    +29.9     0         +10.8    0          0      2,349 um2, 57.4%    14
55   tsc_cluster    trunk from the middle, no       +8.7 s    0         +12.0 s  0          0      see record          15
                    spares, kit update ECO
56   tsc_cluster    spares and trunk from the       +2.6      0         +12.1    0          0      see record          14
                    middle, routed
57   tsc_cluster    kit update ECO of run 56,       +0.1      0         +11.4    0          0      see record          14
                    2 cells added
58   tsc_cluster    sign-off of run 56, slew FAIL   n/a       n/a       n/a      0          0      see record          17
                    (476 ps, reset bypass net)
59   tsc_cluster    slew repair at the final        +2.6      0         +12.1    0          0      3,898 um2           17
                    stage, ECO adds 1 cell
60   both           planted metal-only ECO on the   see 16    see 16    see 16   n/a        0      n/a                 16
                    kit update layouts
61   all            make signoff --release,         +0.3 s    0         +8.7 s   0          0      see record          18
                    SIGNOFF PASS on all six, 34
                    of 34 steps, commit 8aac8e1
62   tsc_cluster    revision B patch derived, 11    n/a       n/a       n/a      n/a        n/a    n/a                 19
                    gates, 2 registers proved
63   tsc_cluster    revision B metal-only ECO,      +0.3 s    0         +11.4 s  n/a        0      3,899 um2           20
                    25 nets rerouted, figure
                    checks pass, reach FAIL
64   all            make signoff --release,         +0.3 s    0         +8.7 s   0          0      see record          21
                    SIGNOFF PASS on all eight,
                    39 of 40 steps (revision B
                    reach FAIL), commit dc474c7
65   tsc_cluster    revision C first patch, flat    -31.5     -31.5     +11.4    n/a        0      3,899 um2           22
                    timing FAIL at 833 ps into
                    the spare flop
66   tsc_cluster    revision C metal-only ECO,      +0.259 s  0         +11.4 s  n/a        0      3,899 um2           22
                    SIGNOFF PASS at both periods
                    (record written), reach FAIL
67   all            make signoff --release,         +0.3 s    0         +8.7 s   0          0      see record          23
                    SIGNOFF PASS on all ten, 44 of
                    46 steps (revision B and C
                    reach FAIL), commit 56c1a4e
===  =============  ==============================  ========  ========  =======  =========  =====  ==================  ======

Marks: ``s`` is sign-off's figure (func mode, extracted), ``i`` is before
the clock tree with ideal clocks and no hold repair. From run 35 on, the
flow closes at 833 ps and its own figures are at that period; sign-off's
are at the period of the configuration that the record names. Run 47's
overflow is the global router's count of congested gcell edges, which
detailed routing cleared. Runs 12 to 16 give
sign-off's worst over both modes (``--only clocks,slack,electrical,ir,
crossings``); the setup misses of runs 13, 14 and 16 are in shift mode, and
run 16 keeps +9.3 ps of func setup at SS. Run 7's figures were
later found to use estimated wires: the same database extracted reads
-21.2 ps setup and -45.3 ps hold (run record 03).

Layout pictures
===============

The pictures beside this file are written by the make targets below from
the layouts of release 1.2 (flow commit ``f15fc39``). The placed pictures
highlight the spare groups in green.

==============================  =============================================================
Picture                         Written by
==============================  =============================================================
``tsc_partition_placed.png``    ``make partition-image``
``tsc_partition_routed.png``    ``make partition-routed-image``
``tsc_cluster_placed.png``      ``make cluster-image CLUSTER_IMAGE_RESOLUTION=0.35``
``tsc_cluster_routed.png``      ``make cluster-routed-image``
``tsc_cluster_revb.png``        ``make revision-b-image``, revision B of flow commit ``b370b22``
``tsc_cluster_revc.png``        ``make revision-c-image``, revision C of commit ``d3593b6``
==============================  =============================================================
