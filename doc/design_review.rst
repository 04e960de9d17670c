===========================
grapevine-tsc design review
===========================

The plan was reviewed against the requirements before any design work. Each
finding was shown with a concrete failing case, and the plan was then fixed.
The table below gives every finding, its severity, the fix or the reason for
none, and the test or run that covers it now. Bench runs are named by their
plusargs, as ``make sim`` and the sign-off configuration list them, and the
specification is ``doc/specification.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 27 29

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
     - ``+test=workload``: 4,640 cycles a tile at T = 8 and P = 8
       (512P + 64T + 32) and HOLDS 0. ``+test=credit_late +delay=5``: HOLDS 0
       and the same interval. ``+test=credit_late +delay=9``: holds at run
       indices 1 to 64 of a tree (357 hold cycles counted over APB) and every
       score exact.
   * - R2
     - With 570 ps of insertion, ``doc_tready`` launched at 470 ps or later
       appears to miss 943 - 470 - 30 ps.
     - Not a fault
     - The port budgets count from the mean clock arrival at the port
       registers, as for a block whose insertion the chip balances. The
       595 ps insertion limit and port registers near the mean arrival still
       bind.
     - The port budgets in ``constraints/tsc_cluster.sdc`` are set from the
       mean arrival. The cluster's first whole sign-off run fails its clock
       and slack checks (port skew 176 ps, insertion 476 to 803 ps at the
       slow corner), because the trunk was balanced on the router's own
       extraction (run record 04). The finding stays open until that run
       passes.
   * - R3
     - The reference array has the root at node 0 and the leaves at 255 to
       510. A store that sends it unshifted into slots that reserve slot 0
       scores a one-split tree wrongly.
     - Medium
     - Node i travels in node slot i + 1, and the leaves in their own slots
       (specification 2.2).
     - The model's self-test (``python3 -m unittest discover -s model``),
       cases ``test_one_split_both_sides_and_equal``,
       ``test_padded_depth_one`` and ``test_unshifted_array_is_caught``.
       ``+test=random +seed=1`` and ``+test=random +seed=2``, each with a
       one-split tree and a padded lopsided tree at the cluster ports and
       documents on both sides of their thresholds.
   * - R4
     - With the buffer chosen by the tree number within a tile, T = 1 puts
       the first tree of two tiles in one buffer, which frees only when that
       tree starts, so the second tile never starts. T = 3 fails the same
       way.
     - Medium
     - The buffer is chosen by the tree count since the core reset
       (specification 3.4).
     - ``+test=odd_trees``: three tiles at T = 1, then three at T = 3.
   * - R5
     - With PARTITIONS = 6 a tile is 3,072 document beats and 192 score beats
       where fixed counts of 4,096 and 256 were planned. Two rows of three
       miss the 2:1 outline, and 512 documents take more than 64T + 4,200
       cycles from T = 3.
     - Medium
     - Every count follows from P. Only P = 8 meets the throughput target,
       and the floorplan is drawn again if P is set to 6 (specification 6.2
       and 8.2).
     - ``make p6``: the top built with P = 6 and ``+test=registers``,
       ``+test=workload`` (3,616 cycles, 512P + 64T + 32) and
       ``+test=framing``. P = 8 is kept with the measured cell counts
       (specification 8.3).
   * - R6
     - A feature bank is 16.72 x 42 um with all pins on its long edge, so
       four a side need 168 um in a 140 um partition, and a crossbar
       distance of 50 um cannot be reached.
     - Medium to high
     - Three banks a side and a facing pair at the outer edge. The cycle A
       and C budgets are taken from the placed design (specification 6.1 and
       8.1).
     - ``make partition-image`` (placement picture) and the placed timing
       of cycles A and C at every bank (``make partition-cycles``). Cycle A
       meets its 0.7 ns budget (638 ps at the farthest bank). Cycle C misses
       its 0.6 ns budget at the far banks, by 32 ps at g_bank[2], 9 ps at
       g_bank[0] and 1 ps at g_bank[5], while the clock is met with +76 ps
       (specification 8.1).
   * - R7
     - The targets stand at 0.63 V. A grid that just meets 3% at the typical
       corner reads about 3.5% at the slow corner, because the fixed macro
       power draws more current at the lower supply.
     - Medium
     - Power and drop are judged at the slow corner, with 0.8% (5.0 mV) in
       the partition and 2.2% (13.9 mV) in the cluster (specification 7).
     - The split is set in ``signoff/tsc_partition.limits.toml`` and
       ``signoff/tsc_cluster.limits.toml`` and checked by ``make check-ir``.
       The partition's sign-off run reads 0.58% at the slow corner. The
       cluster's first run reads 3.45% at the mouth of the first column gap,
       a miss listed in signoff/pending (run record 04).
   * - R8
     - A register stage at the middle of the centre channel sent each beat
       back west to columns 0 and 1, so the channel carried the broadcast in
       both directions plus the score merge, about 341 of 437 M4 and M6
       tracks.
     - Medium
     - One eastbound bus with a register bank at each column, about 215
       tracks (specification 4.2 and 6.3).
     - The channel use of the cluster's global route (``make
       cluster-global-route``, report ``congestion.rpt``): 186 of 432 M4 and
       M6 tracks at the worst cut of the centre channel, and 208 and 184 in
       the south and north channels (run record 04).
   * - R9
     - Software programs T = 500 and enable, then ``rst_n`` alone is pulsed in
       the middle of a tile. The core copy returns to its defaults and no
       handshake follows, so ``doc_tready`` stays low for good, or the copy
       is X after reset.
     - High
     - When the core reset ends, the core asks for a fresh configuration copy
       and starts no tile until it has arrived (specification 4.6).
     - ``+test=reset_core``: ``rst_n`` alone a quarter into a LOAD and again
       in SCORE with a tree half sent, APB reads in the first cycle after
       each reset, then tiles with the programmed T and no APB write.
       ``+test=reset_apb``: ``presetn`` alone during a LOAD. ``make sim``
       runs every bench run in the four-state simulator, and ``make
       reset-sim`` checks that no control output is unknown after each
       reset alone, on the partition netlist and on the cluster.
   * - R10
     - A tile of 4,097 beats, or a core reset while the document source
       keeps sending, shifts every later tile by one beat and mixes
       neighbouring documents. The tree link fails the same way after a
       resume in the middle of a tree.
     - Medium
     - After a misplaced last flag the erroring frame is discarded. An
       early last makes the next beat beat 0, and a missing one starts a
       drop through the next last. After a core reset the first beat is
       beat 0, and a frame begun before the reset is discarded at its early
       last (``doc/interface.rst`` sections 2 and 3, and S2 below).
     - ``+test=framing``: ``tree_last`` early and late, a beat without
       credit, ``doc_tlast`` early and late, then traffic that must score
       exactly, with the flags read and cleared over APB.
       ``+test=reset_core`` for the resumed frames after a reset.

A second review of the plan worked four more cases through it. Each held
for the plan as written, and the table below gives the outcome in the
design.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 27 29

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - The core is reset alone and the store resumes at beat 14 of a tree.
       Beats 14 to 63 use 50 of the 128 reset credits. If dropped beats
       return no credit, the tree after next gets only 14 beats, and the
       pipeline holds for good or runs far below rate. A test that drops a
       few beats hides it, since five credits fit in the landing window.
     - High
     - Already handled. Every discarded beat that was sent with credit
       returns its credit, one a cycle (``doc/interface.rst`` section 2.4).
     - ``+test=reset_core``: core resets with the store at beats 1, 14, 40
       and 62 and at a tree boundary. Scores exact, flags clear, the store's
       count ends at 0, HOLDS 0, the first interval as section 5 gives it,
       and the following tiles at 4,638 and 4,640 cycles.
   * - S2
     - After a core reset the cluster cannot tell a fresh frame from the
       rest of one that the source had begun. Dropping through the next
       last, as the plan says, loses the first tree and the first tile at
       power-up.
     - High
     - Fixed. The first beat after a core reset is beat 0. A frame begun
       before the reset ends with an early last and is discarded without
       an error flag, and a missing last still starts a drop. A reset of
       ``presetn`` alone drops nothing (``doc/interface.rst`` sections 2.4,
       3.3 and 7.1).
     - ``+test=reset_core`` (documents resumed at beats 100, 3,072, 4,095
       and 1). ``+test=registers`` (early last on the first frame sets no
       flag, on the second it does). ``+test=reset_apb`` (``presetn`` in
       LOAD and in SCORE with the store mid-tree). Every run takes its
       first tree and tile from power-up without a flush beat.
   * - S3
     - A misplaced ``tree_last`` on a tree that is already running, with
       documents inside it, leaves open which tree the next beat belongs
       to. A skipped tree leaves the hold standing, and a changed one gives
       scores that depend on the hold timing.
     - Medium
     - Already handled. The next tree accepted has the same number, and
       the store must resend it unchanged, so the rewritten words equal
       those being read (``doc/interface.rst`` sections 2.5 and 8). The
       score stays exact and the hold ends when the beats have landed
       again.
     - ``+test=framing``: trees that follow back to back fail on beats 55
       and 47 (early ``tree_last``) and 63 (missing), with the store
       answering five cycles late so that the tree runs before the error.
       A bench option that resends a changed tree makes the run fail.
   * - S4
     - The tile boundary at which a new T takes effect was open. Taken at
       the entry to LOAD, right after the previous tile's last bank read, a
       T written after the scores have been read falls to the tile after
       next, with no flag, and software cannot see when its write has
       reached the core.
     - Medium
     - Fixed. A tile takes T when its beat 0 is transferred, and STATUS
       config_pending shows a write that has not reached the core yet
       (``doc/interface.rst`` sections 6.2 and 6.3).
     - ``+test=config``: config_pending read set after writes, polled to 0
       between tiles, the next tile scored with the new T, and writes after
       a tile's beat 0 that leave that tile unchanged.

The runs ``+test=random +seed=1``, ``+test=random +seed=2``,
``+test=stalls`` and ``+test=registers`` cover the function in general and
are not tied to one finding.

The RTL changed the partition's inside without changing its ports or its
pin timing (byte select at the bank in cycle B, pre-selected node pairs,
read-ahead of the node and leaf macros), and it added three hold rules to
the sequencer (specification 3.2 and 4.3). These changes have not had a
review of their own. The leaf-drain hold and the exemption after a discard
are reached only by a misplaced ``tree_last`` on an early beat of a tree
that follows back to back. The bench later gained holds at every run index of a tree
(``+test=credit_late +delay=9``) and early ``tree_last`` on trees that follow
back to back (``+test=framing``), which reach the leaf-drain hold and the
exemption. Whether a hold lands right after a tree's last leaf read while the
leaves of the tree after next are queued was not measured. A mutant of the
sequencer's copy of the leaf queue still survives; reading the RTL shows it
is equivalent, because the count it changes is read only when the push it
sticks is also set.

A review of the landed design after the first sign-off of both levels gave
the seven findings below. The design was then reworked, and the table gives
each finding with its fix and the run that covers it (run record 09).

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 27 29

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The partition's starting utilization was 42.8% against the plan's
       52%, because three stacked feature banks set its side at 140.4 um.
     - High
     - The banks stand in columns of two with facing pairs at the middle of
       both edges, and the die is 127.44 um (specification 6.1). Both
       levels were closed again on the smaller outlines.
     - ``make check-utilization``: 52.1% at the floorplan. Sign-off of both
       levels with their ``die_area_um2`` goals (16,241 and 168,804 um2).
   * - F2
     - 3,613 of the partition's 15,310 routed cells were hold buffers:
       2,141 on scan shift paths, 641 behind input ports, 726 at macro pins
       and 105 on functional paths.
     - Medium
     - Scan chains run through the flops of one clock gate at a time, so a
       shift hop no longer carries the skew between gated branches. A
       minimum input delay of 30 ps from the channel register's clock to
       output was tried and failed sign-off, since the partition's own port
       budgets in ``signoff/tsc_partition.toml`` allowed no minimum above 0,
       so the input class stays (F11). The macro class is set by the
       macros' 50 ps hold time.
     - ``make hold-classes``: 1,481 hold buffers in 12,761 routed cells (64
       scan, 646 port, 642 macro, 129 functional). Partition sign-off hold
       +11.4 ps at FF.
   * - F3
     - The cluster kept +9.3 ps of setup at SS, and under the kit update the
       synchronised core reset missed by 32.9 ps from the middle gap to the
       score port's registers in the east strip.
     - High
     - Each region has its own registered copy of the synchroniser's last
       stage (specification 4.6), and the channel register banks stand in
       the gaps beside their pins. Port latencies are unchanged.
     - ``+test=reset_core``, ``+test=reset_apb``, the four-state reset
       simulation, and the cluster's sign-off on both kits (run record 09).
   * - F4
     - The landing equivalence took an x of the RTL as don't-care. A
       reference that read one entry past a shortened array passed against
       the real netlist.
     - Medium
     - No leniency is left: the reference holds no x, since each of its 17
       indexed reads stays inside its array for every index value
       (tools/README.rst).
     - ``make ci-equivalence`` under the strict setting, and ``make
       equivalence-rejects``, which requires a failure on a changed gate
       and on a read past the end.
   * - F5
     - The cluster flow kept its own copies of the generic stages
       (scan_stitch, place_detail, route_global).
     - Low
     - One script a stage, with each level's settings in its own
       configuration and its own steps in small scripts that the stage
       sources.
     - Both levels' flows rebuilt from the merged scripts (run record 09).
   * - F6
     - Four cluster mutants survived and were called unreachable, two of
       them an inverted write clock at a two-port macro.
     - Low
     - Bound checks in ``make bench-checks`` catch the inverted write clock
       (every write lands on a rising read edge) and guard the conditions
       that make the other survivors equivalent. Sign-off's own bench may
       not reach inside the design, so its count stays 26 of 30. The
       arguments for each survivor are below.
     - ``make bench-checks`` (12 runs), and the mutant netlist run with the
       write check bound in, which fails on both clock mutants.
   * - F7
     - The cell total stood as a pending miss, though the requirements give
       the count as an estimate.
     - Low
     - The total is reported as a figure against the estimate, and the
       specification gives the corrected plan (section 8.3).
     - ``make check-utilization``.
   * - F8
     - At 833 ps the cluster missed setup by 91 ps on the kit update:
       ``score_tready`` reached the stream master's registers through two
       HB4xp67 hold buffers (235 ps at SS) while the same endpoints kept
       +37.7 ps of hold at FF.
     - High
     - The flow closes at 833 ps, so the hold repair keeps setup margin at
       the grade. The frozen layout's pads are judged at 943 ps, and the
       ECO takes those on paths short of setup at the grade off before its
       own hold repair. The credit chain is drawn one column a stage.
     - Run records 11 and 12. ``tsc_cluster_grade`` slack and electrical
       checks, and the release run (run record 13).
   * - F9
     - The ECO'd hand-off views took their SPEF from the router's
       extraction, while the ECO stage, flat timing and sign-off read the
       open extraction, 29 ps heavier at the cluster.
     - Medium
     - The views read the ECO stage's open extraction (``final.spef``), so
       the partition Liberty that the cluster reads is timed on it too.
     - ``make views`` and ``make partition-update``: the view SPEF is the
       ECO stage's file.
   * - F10
     - The partition kept +84.7 ps on the update at 943 ps, about -25 ps at
       833 ps, and its slow Liberty gave the cluster a minimum period of
       0.8636 ns at the partition's clock pin. The accumulator's adder was a
       ripple of full adder cells (about 670 ps).
     - High
     - Synthesis at 833 ps builds the adder for the grade. The input budgets
       are taken from the measured channel (specification 11.2).
     - ``tsc_partition_grade`` (setup +60.4 ps at 833 ps in run record 12),
       and the cluster's minimum period check at the grade.
   * - F11
     - Run record 09 and the README gave the partition's zero least input
       delay as a locked limit. It is the project's own budget.
     - Low
     - Record and review row F2 corrected. A minimum was measured from the
       channel (13.1 ps at FF) and kept at 0, since the column registers
       clock up to 30 ps either side of the partitions' mean at FF. A 10 ps
       minimum cut the port class from 553 to 498 hold buffers.
     - Run record 12, ``make channel-budget`` and ``make hold-classes``.
   * - F12
     - The README gave the sign-off power as TT, while the locked power
       corner is SS and the power reports read the SS libraries.
     - Low
     - The README gives the power at SS.
     - The README's targets table and each configuration's power check.
   * - F13
     - The partition's 90.8 mW was 87.8 mW of macro power, 45.8 mW of it
       from the macro Liberty at the workload's activity, so the cluster's
       drop rises with the clock beyond its 2.2% share.
     - Medium
     - The grid is sized from the grade runs' power (specification 11.3).
     - ``tsc_cluster_grade`` ir check and ``make check-ir`` at the grade.
   * - G1
     - Starting figures taken from the base kit understated the gap. On the
       update the partition's minimum period is 0.8636 ns.
     - High
     - Every starting figure of the grade is stated on the update.
     - Run record 11.
   * - G2
     - A cluster configuration that names no partition run counts the newest
       one on the same GDS, and the partition's frozen and updated GDS are
       byte-identical, so a grade run could feed the 1.06 GHz cluster.
     - High
     - Each cluster configuration names its partition run.
     - The partition power in the notes of each cluster report of the
       release run (run record 13).
   * - G3
     - The bench runs the workload at 0.943 ns unless told otherwise, and
       both SDCs held 943 ps.
     - High
     - The SDC takes its period from ``CORE_PERIOD``; the grade
       configurations set 833 ps and run the workload at 0.833 ns.
     - The power check of both grade configurations.
   * - G4
     - The macro Liberty's power rises with the clock, so the cluster's drop
       exceeds its share at the grade before any planning figure is scaled.
     - Medium to high
     - As F13.
     - As F13.
   * - G5
     - A missed grade kept in the pending list cannot pass a ``--release``
       run.
     - Medium
     - Where the grade is open, ``--release`` covers the four 1.06 GHz
       configurations and the grade configurations run without it.
     - The release run's record (run record 13).
   * - H1
     - The score port's registers at the east end of the cluster's clock
       trunk clocked about 30 ps after the mean at FF, because the nearer
       taps were balanced with pad buffers while the far tap's delay was
       wire. Grade setup (+9.9 ps) and FF hold (+5.4 ps) both sat on that
       port.
     - Medium
     - The trunk is fed from the middle of the channel, so both ends are
       four hops from the clock pin (specification 6.4). Judged after the
       kit update ECO, the worse of the port's grade setup and FF hold rose
       from +5.4 to +8.7 ps, and the trunk was kept.
     - Run record 15, and the grade configuration's slack check in the
       release 1.2 run (run record 18).
   * - H2
     - The release 1.1 run failed its planted kit update ECO step, because
       the fixture looked for an AOI32 that synthesis at 833 ps did not
       build.
     - Medium
     - The fixture creates its own banned cells in filler space near the
       core's centre, so it depends on no gate that synthesis chooses.
     - ``make eco-planted`` passed in the release 1.2 run without being
       run again (run record 18).
   * - K1
     - Spares marked dont_touch at insertion stop the scan stitch, the scan
       enable's buffering, the tree builder and the global supply
       connection.
     - High
     - Spare flops never carry dont_touch. Spare gates and ties take it
       after their ties and the global connection are made. Every later
       stage checks the groups, and the kit update ECO puts back any repair
       buffer ahead of a spare flop (specification 12.3).
     - The stage checks (``CHECK PASS spares``), ``make check-spares`` and
       its bad inputs (run record 14).
   * - K2
     - Spare flops with a tied clock, or hung on a leaf after the tree,
       break the stitch, the constraint check or the chains, and free flops
       in the partition form an ungated branch that can raise the skew.
     - High
     - Spare flops are clocked by ``clk`` ahead of the clock gates, placed
       before the stitch and balanced by the tree builder. The partition's
       skew at the tree is 9.6 ps against its 80 ps limit.
     - Scan shift simulation of both levels (4,113 and 38,629 flops on the
       chains), ``make check-clock-partition`` and ``check-clock-cluster``
       (run record 14).
   * - K3
     - Incremental routing of an ECO moves untouched nets and the clock
       trunk, and a proof of equivalence, base layers and DRC does not see
       it.
     - High
     - The metal-only ECO routes the touched nets in a scratch session with
       every other net held as special wiring, and splices them back.
     - The DEF wire comparison of the planted metal-only ECO on both levels
       (run record 16).
   * - K4
     - A metal-only ECO proven on the frozen layout says nothing of the kit
       update ECO's layout, which is taped out.
     - High
     - The proof runs on copies of the kit update ECO's layouts, with their
       DEF as the frozen start and their netlist with the change as the
       equivalence reference.
     - The planted metal-only ECO on both levels (run record 16).
   * - K5
     - A clock tree judged at the frozen layout's final stage is judged where
       the grade is not signed off.
     - Medium
     - The trial tree was taken through the kit update ECO and judged by the
       grade configuration's slack check and the frozen layout's 1.06 GHz
       hold.
     - Run record 15.

A review of the revision B plan, given the requirements and the project at
release 1.2, found the four faults M1 to M4, and the plan was fixed for
each. L1 to L3 are limits of taking a change in metal on this layout, and
L4 was found by the reach check on revision B, L5 by the flat timing of
revision C, and L6 and L7 in writing revision C's documents. The table below gives each
with its fix or the reason that it stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 27 29

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - The testbench checks writes to TILES, HOLDS and PARTITIONS without
       error and probes 0x018 as unmapped, so on revision B the bench, the
       gate simulation and the mutants fail, and the bench already holds its
       twelve runs.
     - High
     - The testbench patch changes exactly the reversed checks (specification
       14.2) and adds every new test inside the existing runs. 0x01C stays an
       unmapped probe, and ``tb/`` stays equal to its locked copy.
     - The bench, gate simulation and mutants of both revision B
       configurations in the release run (run record 21), and the revision
       B function step of ``make ci``.
   * - M2
     - The metal-only stage writes one folder per level, so revision B and
       the planted proof would judge each other's layout in one run.
     - High
     - Revision B has its own folder ``build/tsc_cluster_revb/`` and stamps,
       and the planted proof keeps ``build/tsc_cluster_metal/``.
     - ``make cluster-metal-proof`` and ``make revision-b`` in one build
       folder of the release run (run record 21).
   * - M3
     - A rerouted-net goal counted from the patch alone fails on the tie
       nets of the used spares and the nets that cuts leave.
     - Medium
     - The goal is the count of the stage's touched-net list, and ``make
       revision-b-touched`` holds both configurations to it.
     - ``make revision-b-touched``, seen to fail on a goal of 27 against 25
       touched nets (run record 20), and the frozen check and goals of both
       revision B configurations (run record 21).
   * - M4
     - At SS the small spare kinds reach the 320 ps slew limit at 7 to
       15 fF, so a spare driving a load far away, or a reused net of a weak
       gate with a long new branch, breaks the electrical check.
     - Medium
     - The derivation estimates the load of every new or extended net from
       the spares that the stage will choose and drives a net over its limit
       through a buffer or a stronger kind (specification 14.3).
     - The derivation's drive table (run record 19), the routed loads of
       the patch against it (run record 20) and the electrical check of
       both revision B configurations (run record 21).
   * - L1
     - The spare flops are clocked by ``clk`` only, so a ``pclk`` register
       fix that needs state would clock a core spare from ``pclk`` in metal
       and take it out of a core scan chain.
     - Medium
     - Open until a base-layer change. Revision B needs no new register,
       and revision C's added register is a ``clk`` register on a spare
       flop.
     - The derivation, which stops on an added register clocked by
       ``pclk`` (``make revision-c-derive-rejects``, run record 22).
   * - L2
     - The partition's spare share is 1.97% of its placed cells when tap
       cells are counted, under 2%.
     - Low
     - Open until a base-layer change.
     - Specification 12.4.
   * - L3
     - The cluster's grade setup is +0.3 ps, so a metal change in any domain
       can take it below 0 through coupling on held wires.
     - Medium
     - Revision B's and revision C's ``clk`` setup and hold are measured at
       both periods and compared with revision A's, and every path through
       a patched net is timed (``revision-b-paths``).
     - The slack checks of both revision B and both revision C
       configurations, and the flat timing and path checks of both
       revisions at both periods (run records 20 to 22).
   * - L4
     - The patch takes the only AOI22, NAND2 and NOR2 spares of groups g01
       and g30, which are the two nearest groups of 308 cells beside the
       APB block, so the spares left free reach those cells at 95.8 um
       against the 80 um target of the frozen layouts.
     - Medium
     - Open until a base-layer change adds spares near the APB block. The
       stage maps each gate to the nearest free spare, and a later metal
       change there needs longer wires or a buffer. Revision C takes the
       AO21 of g30 and g54 as well, and the reach grows to 101.2 um.
     - ``make revision-b-spare-reach`` and ``make revision-c-spare-reach``,
       which fail (run records 20 and 22).
   * - L5
     - The derivation counts gates and does not time them, so a far leaf
       read deep in a new cone can miss setup. A first revision C patch
       read the tile-done flag from the east strip through an AO21 30 um
       away and a NOR2, and missed setup into the spare flop by 31.5 ps at
       833 ps.
     - High
     - A register leaf farther than 200 um from the register that reads it
       is read only by the root gate of the new cone (specification 15.3).
       Other leaves may still pass several spare gates.
     - The flat timing of revision C at 833 ps, which failed on the first
       patch, and the path check through every patched net at both periods
       (run records 22 and 23).
   * - L6
     - REVISION reads 1 in revisions B and C, so software cannot tell from
       a register whether busy holds through overlapping drains.
     - Medium
     - Open. Revision C changes the busy state alone. A driver that waits
       for every score counts TILES, which serves on every revision
       (interface section 6.4).
     - Interface section 6.4 and integration notes section 13.
   * - L7
     - Revision C's spare flop captures the second egress bit, so a scan
       pattern set written for revision B expects 0 there.
     - Medium
     - The integration notes name the flop, and the patterns must be
       generated again for revision C.
     - Integration notes section 13.

The eight mutants that survive the cluster's sign-off run are given below
with the reason that no test at the ports can see them.

=======================================  ===================================================================
Mutant                                   Reason
=======================================  ===================================================================
Write clock of a two-port macro          Every write input comes from registers of the same rising edge,
inverted (leaf store, odd score bank)    so the falling edge stores the same word half a cycle early. A read
                                         would see it only on the same word in the same cycle, which never
                                         happens (checked by ``a_no_same_word`` in every run).
Lost reset of ``head_ctl_start`` and     The leaked value reaches the column banks only while their own
``head_tree_valid``                      reset is low, since both reset inputs of the head assert on one
                                         edge (checked by ``a_resets_together``).
``push`` stuck at 1 in the leaf queue    ``count_next`` is read only when ``push_final`` is high, and
copy                                     ``push`` is then 1 (checked by ``a_final_is_push``).
Reset value of ``run_index`` 126         Every reader gives the same value for 126 and 127.
One crossbar read request stuck at 1     The extra read belongs to a level that is not valid, whose result
                                         is never used. Reasoned, not proved.
Prefetch hold register loads every       During a hold the leaf macro's read data is held by its model, so
cycle                                    the register takes the value that it would have kept. Reasoned,
                                         not proved, and a fault for a macro that does not hold its data.
=======================================  ===================================================================

A fresh review of the revised floorplan (specification sections 5 and 6),
given only the requirements and those sections before the new layouts were
signed off, worked area, pin, crossbar, channel and clock cases. Its
findings are given below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 27 29

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - The trunk has one tap a column, 139 um apart, so at about 50 ps per
       100 um the taps of the first and last column differ by about 210 ps,
       against the 20 ps left for tap mismatch.
     - High
     - Not a fault of the floorplan. The tree builder pads the earlier taps
       up to the latest, and the final stage balances the branches on
       extracted wires (specification 6.4).
     - ``make check-clock-cluster``: 41.0 ps of skew at SS and 55.3 ps at
       FF across the cluster, insertion 503.3 ps.
   * - P2
     - The channel use, clock and cycle figures in sections 6.3 and 6.4 came
       from the earlier outline.
     - High
     - The sections now give the figures of the new layouts, each with its
       run.
     - Run record 09.
   * - P3
     - A die derived from the netlist's area moves every partition when the
       cells grow by 8%, and one step more takes the cluster over its
       173,000 um2.
     - Medium
     - The die side is a fixed setting (127.44 um), and the utilization is
       reported as a result.
     - ``make ci-floorplan-check`` (die side setting) and ``make
       check-utilization`` (51 to 53%).
   * - P4
     - 1,600 um2 of cells for the partition looked small against 22,000
       planned cells.
     - Medium
     - Not a fault. The synthesized partition has 9,255 cells and 4,049
       registers (specification 8.3), and its routed area is 2,194 um2.
     - Partition synthesis and sign-off (``cell_area_um2``).
   * - P5
     - The channels keep no rows, yet output and trunk buffers stand in the
       centre channel, and the logic's share of the area outside the
       partitions counts the channels.
     - Medium
     - The output buffers stand on short pin rows in the centre channel,
       which the floorplan makes for them. The trunk buffers stand in the
       gaps and the strips.
     - ``make cluster-place`` and the cluster's sign-off (placement and
       routing checks).
   * - P6
     - Cycle B and the basis of the 10% derate on the macros' typical views
       were missing.
     - Medium
     - The macros have typical views only, so every figure through a macro
       is an estimate (specification 5). Cycles A and C bind, since cycle B
       is the macro's own read.
     - ``make partition-cycles`` and the kit update margin run.
   * - P7
     - 25 ps of insertion margin for the kit update may be short, and the
       ECO limit of 5% rules out a new tree.
     - Medium
     - The ECO keeps the tree. The update's timing is read on its own
       extraction at both levels.
     - ``make cluster-update`` and the update sign-off (run record 09).
   * - P8
     - The partitions' M6 straps and the cluster's M7 to M9 grid, and the
       split of the 3% drop, were not stated in the sections reviewed.
     - Medium
     - Not a fault. Section 7 gives the grid and the split (0.8% and
       2.2%).
     - ``make check-ir`` and the ``ir`` check of both sign-off runs.
   * - P9
     - The 500 um broadcast hop had no timing figure.
     - Medium
     - The hop is now about 430 um, with its banks drawn into the gaps.
     - Cluster sign-off setup at SS (run record 09).
   * - P10
     - The partition's scan pins were said to be on its inner edge and the
       cluster's on the outer edges.
     - Low
     - Not a fault: the partition's scan pins are on its inner edge, and the
       cluster's ports of the partitions' chains are on the cluster's outer
       edges.
     - ``make ci-floorplan-check`` (pin sides).
   * - P11
     - The 144 nm period was called the common period of the M4 and M5
       pitches, which are both 48 nm.
     - Low
     - Corrected: along x the M4 grid steps 36 nm and M5 48 nm, whose
       common period is 144 nm.
     - The partition's detailed route (no violation).
   * - P12
     - The document pins are 141.7 nm apart, 2.95 tracks, not three.
     - Low
     - The text says about three tracks.
     - ``make ci-floorplan-check``.
   * - P13
     - Port budgets counted from the mean clock arrival are not stated in
       the requirements.
     - Low
     - Not a fault: the locked limits count them so (finding R2).
     - The ``sdc`` check of both sign-off runs.
   * - P14
     - With six partitions the same 2:1 outline leaves 139 um of width.
     - Low
     - The outline is drawn again for P = 6 (specification 6.2).
     - ``make p6`` (function only).
   * - P15
     - 149 pins over the macros reach the logic only through M5 and M6 over
       them.
     - Low
     - Not a fault: the macros block M1 to M4 only.
     - The partition's detailed route (no violation).
