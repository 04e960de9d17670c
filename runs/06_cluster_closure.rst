==================================================
Run 06: cluster clock, timing, electrical and drop
==================================================

The cluster's first whole sign-off run (record 04) failed on its clock
balance, the slack that it cost, the electrical limits of the partitions'
outputs and the test_mode chain, and the static drop. This record gives
the cause of each, the fix in the cluster flow, and the figures of the
sign-off runs between layouts. Each layout was built with ``make
cluster-final`` from the stage that changed, and checked with ``signoff run
signoff/tsc_cluster.toml --only clocks,slack,electrical,ir,crossings -j 4``
into ``build/signoff/closure_N``. The partition was not touched.

1 Clock trunk
=============

1.1 Cause
---------

The trunk's hops were read stage by stage on sign-off's own extraction of
the first layout. A 150 um hop on M6 has 2.35 kOhm and 43 fF, of which
about 20 fF is coupling to the channel buses on the neighbouring tracks.
The far end of each hop saw a 162 to 191 ps edge, and the receiving BUFx24
then took 58 ps where a sharp edge gives 28 ps. The driver was not the
limit, and the hops could not be made shorter, since the centre channel has
no rows between the strips and the gaps.

Wider wires do not help at sign-off. The kit's extraction rules hold one
width for each layer, and a test net extracted at widths of 0.032, 0.064
and 0.160 um read the same 1,188 Ohm and 9.6 fF per 100 um. Spacing does
help, since the rules' coupling falls from 0.12 to 0.05 fF/um a side
between the least spacing and six times it.

The flow balanced the trunk at the tree stage on the placement estimate,
which is close to sign-off's extraction, but its final stage set the
balance again on the router's extraction without writing and reading a
SPEF. The timer then priced the routed trunk with no wire at all (25 ps a
hop), so the final stage moved pad buffers from the west branches to the
east ones and undid the balance.

1.2 Fix
-------

The fixes are listed below in the order in which they were made.

* The trunk and column nets take a rule of six times the spacing on M6 and
  M7, which brings a hop's capacitance from 43 fF to 23 to 26 fF and its
  far-end edge to 82 to 94 ps.
* The trunk, column and tap buffers are SLVT (BUFx24 and BUFx16f), about
  16% faster than LVT at the slow corner. They are 15 cells.
* The final stage extracts the written DEF with OpenROAD and the kit's
  rules, with the kit's cut resistances, as sign-off does, and reads the
  SPEF back for both corners. The place-and-route tool's own extraction of
  the spaced trunk gave a quarter less capacitance than sign-off's and put
  the east end of the trunk 58 ps early, so it was not used.
* On those wires the final stage balances every branch to the latest
  branch without pad buffers, which keeps the insertion least, in up to two
  rounds of edits, each routed again and extracted afresh.

The trunk's arrivals at the slow corner on sign-off's extraction are given
below in ps, before and after (``closure_3``).

=========================  ==========  ==========
Point                      Before      After
=========================  ==========  ==========
clock_trunk_north_1/Y      107.3       86.2
clock_trunk_east_1/Y       179.7       153.8
clock_trunk_east_2/Y       300.8       216.9
clock_trunk_east_3/Y       408.4       282.2
clock_trunk_east_4/Y       487.2       338.8
Partition clock pins       297 to 554  323 to 338
=========================  ==========  ==========

2 Timing after the balance
==========================

With the clock balanced, three kinds of path came out that the skew had
hidden or that the flow did not time.

The synchronised core reset gates the stream handshake outputs at both
ends of the die. With the synchroniser placed by the reset pin in the
southwest corner, ``u_core_reset.reset_q`` to ``score_tvalid`` missed by
164 ps at SS. Its cells now stand fixed in the middle column gap, below the
centre channel, and ``rst_n`` reaches them over three BUFx12f repeaters.
The path then meets, and ``doc_tready`` and ``tree_credit`` keep 144 and
192 ps.

The hold repair at global route priced the trunk's hops on the global
routes at up to twice their extracted delay, saw the east end 230 ps late
at FF, and put up to 330 ps of delay cells on ``score_tready``'s paths,
which then missed setup by 224 ps at SS. Hold is now repaired at the tree
stage on the placement estimate and in the final stage on extracted wires,
where each register short of 12 ps at FF gets BUFx2 delay cells if its
setup keeps room for them. The final stage also repairs setup where the
extracted wires miss it, and puts back a buffer at any data port that meets
logic.

In shift mode the reset pin reaches every register through the bypass of
the core synchroniser under the constraints' 900 ps bound. The flow's own
mode holds the bypass off, so its repairs built that tree of small and delay
cells, and shift setup missed by 269 ps at SS (465 ps on the flow's
extraction once the synchroniser had moved). A last session of the final
stage (``flow/tsc_cluster/final_shift.tcl``) loads the database in shift
mode alone and grows the buffers and inverters on the failing paths to the
strong SLVT cell of their kind, in up to three rounds, each routed and
extracted again. The tries are given below, as the flow's own shift-mode
slack at SS in ps.

======================================================  =========
Repair in the shift-mode session                        Slack
======================================================  =========
none                                                    -464.7
repair_timing -setup                                    -36.4
buffers and inverters to BUFx6f, BUFx12f, INVx4, INVx5  -83.1
every cell one size up, three rounds                    -178.6
largest size within three times the area, one round     -151.8
======================================================  =========

repair_timing came closest, but it also sized down 86 cells and swapped
threshold voltages on functional paths, which have ten times the period in
shift mode, and the func mode then missed setup by 101 ps at SS and kept
0.7 ps of hold (``closure_4``). The flow keeps the third row.

3 Electrical limits
===================

The partitions' outputs are weak (320 ps of slew at 14 fF) and their pins
face the centre channel, which had no rows, so each drove up to 150 um of
wire to the score merge. Two rows of 16 to 24 um now stand in the channel
under every group of output pins, one halo clear of the partition, and a
placement blockage keeps them free until one BUFx4 for each output is fixed
on the site nearest its pin. A first try with the buffers in the nearest
gap overflowed the gap mouths in global routing (1,078 tracks) and left
half of them far from their pins.

The test_mode repeaters are BUFx12f instead of BUFx4. The port buffers are
kept out of the repairs, after the setup repair had rebuilt
``score_tready``'s buffer into its logic.

4 Static drop
=============

The drop at the mouth of the first column gap came from the gap's rails,
which reach one strap of each supply, at opposite ends of the gap, while
the trunk's large buffers sit at the mouth. One more M7 pair now stands in
the middle of every gap and strip. That moved sign-off's worst points to
the partitions' pins, which had dropped 18.1 mV (VDD) and 17.1 mV (VSS)
since the first run, hidden behind the gap. Sign-off's drop analysis was
replayed on that layout with changed grids, and the worst drop is given
below in mV.

=====================================  ==========  =====
Grid                                   Partitions  Cells
=====================================  ==========  =====
M7 10.8 um with gap pairs, M8 21.6 um  18.1        13.7
M7 5.4 um, M8 21.6 um                  12.1        11.3
M7 10.8 um with gap pairs, M8 10.8 um  11.7        10.6
M7 5.4 um, M8 10.8 um                  8.0         7.7
=====================================  ==========  =====

M8 carries no signal, so its straps now stand at half the M9 pitch, which
costs no routing track. M9 and the bumps are unchanged.

5 Results
=========

The last layout (commit ``53b31f0``, ``closure_5``) is compared below with
the first whole sign-off run (record 04). Times are in ps, sign-off's
figures at the worst corner unless the row names one.

=====================================  ===================  ==============
Figure                                 First run            closure_5
=====================================  ===================  ==============
Setup, func, SS                        -118                 +9.3
Setup, shift, SS                       +129                 **-83**
Hold, func, FF                         -68                  +13.0
Hold, shift, FF                        -61                  +13.7
Output hold, func, FF                  -28                  +48.6
Port skew of clk (bar 47)              176                  28.6
Clock skew                             310                  50.2
Mean clock arrival, SS                 580                  480
Worst slew, SS (limit 320)             686                  283
Worst load, fF (limit 23.04)           28.6                 12.7
Ports that meet logic                  score_tready         none
Static drop VDD / VSS (limit 2.2%)     3.32% / 3.45%        1.86% / 1.79%
Insertion, own script, SS (limit 595)  727                  534
Skew, own script, SS / FF (limit 100)  279 / 206            51 / 66
=====================================  ===================  ==============

The sign-off runs between layouts are listed below. Each failed also on
the pending rows under which nothing failed any more.

=========  ================================================  ==========================================
Run        Layout                                            Failed items
=========  ================================================  ==========================================
closure_1  spaced SLVT trunk, extracted balance, pin rows    func setup -224 (score_tready), rst_n
           (old RTL)                                         paths, port buffer, drop (bench of new RTL)
closure_2  new RTL, reset synchroniser in the middle gap     func setup -17.5, shift setup -269,
                                                             drop 2.88% at the partitions
closure_3  no hold repair at global route                    shift setup -269, drop 2.88%
closure_4  M8 at half pitch, repair_timing in shift mode     func setup -101, shift setup -36
closure_5  shift-mode session sizes up the reset tree        shift setup -83
=========  ================================================  ==========================================

6 Failed or unchecked
=====================

The shift-mode setup of the reset bypass still misses by 83 ps at SS, on
three endpoints (``u_score_path.out_valid_q`` among them). About 300 ps of
that path is the wire of the reset tree from the middle gap to the east
strip, and 104 ps a hold cell ahead of ``out_valid_q``, which the func
mode's hold on ``score_tready`` needs. The func setup keeps 9.3 ps at SS.

The whole sign-off run was not repeated, so drc, lvs, routing, power and
the other checks of the whole run were not run on this layout. The project's
flat timing script (``make check-flat-timing``, both netlists with every
partition's SPEF) gives +12.9 ps setup and +7.8 ps hold at SS and +8.0 ps
hold at FF in the func mode, where the first run gave -51.9 ps and
-61.1 ps, and fails only on the same shift-mode reset path (-83.0 ps at
SS). The own insertion and skew script passes. ``tools/README.rst`` does not yet name OpenROAD's
extraction in the final stage.
