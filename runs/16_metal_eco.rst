===========================================
Run 16: planted metal-only ECO on both levels
===========================================

The metal-only ECO stage (specification section 13) was proved on copies of
the kit update ECO's layouts of release 1.2, the layouts that are taped out,
with a planted change on each level (``make partition-metal-proof`` and
``make cluster-metal-proof``). The partition's score valid register takes
its next value only while the run bit, delayed once more in a spare flop, is
set. The cluster's busy status bit stays set for one cycle after the score
egress ends. Each change takes one spare flop and two spare gates.

1 Method
========

An incremental route in the layout's own session moves wires of untouched
neighbours and the cluster's clock trunk, whatever their wire type or
dont_touch, as the sign-off command's notes on ECOs record; that was not
tried here. The stage routes the touched nets in a session of its own, read
from the patched DEF, with every other net held as special wiring, and
splices the new wires into the DEF. The splice fails if any other net's
wiring differs from the start.

The first partition change masked the ``score_valid`` output itself, and it
missed that port's output budget by 0.3 ps at 943 ps. The change was moved
onto the register's data input. The cluster's patch names a synthesized net,
and one synthesis of the cluster renamed it (``_18820_`` became
``_18782_``), so a patch must be written against the netlist it is applied
to.

2 Results
=========

The figures are from the stage's logs and the sign-off runs that the proof
targets make, on the layouts of commit ``f15fc39``. "Unpatched" is the same
check on the kit update ECO's layout itself.

=====================================  ======================  ======================
Item                                   Partition               Cluster
=====================================  ======================  ======================
Spares used, farthest from its anchor  3, 17.2 um              3, 7.8 um
Nets routed, nets held as special      7, 15,805               6, 27,670
Router violations, rule check, faults  0, 0, 0                 0, 0, 0
Splice, other nets unchanged           7 spliced, 15,805       6 spliced, 27,670
Equivalence with the reference         exit 0                  exit 0
Seen to differ from the unpatched      exit 1                  exit 2, points named
Base layers (``--only frozen``)        PASS, 0 cells changed,  PASS, 0 cells changed,
                                       7 nets rerouted         6 nets rerouted
Setup, hold at 0.943 ns                +173.1, +11.4 ps        +100.7, +11.4 ps
Unpatched at 0.943 ns                  +188.7, +11.4 ps        +100.7, +11.4 ps
Setup, hold at 0.833 ns                +63.1, +11.4 ps         +0.3, +11.4 ps
Unpatched at 0.833 ns                  +78.7, +11.4 ps         +0.3, +11.4 ps
Electrical at both periods             PASS                    PASS
=====================================  ======================  ======================

On the partition the spare flop's data input is a new load about 60 um from
the run register, whose output also enables the level 4 clock gate. That
path becomes the worst for setup, 15.6 ps below the unpatched layout's
worst at both periods. On the cluster the worst paths and their figures are
those of the unpatched layout. Its difference search ended with exit 2,
naming the two points that the change makes differ (the used spare flop and
the status copy's busy bit) but finding no run that shows them at a port.
It counts as seen to differ only because the points are named.

A patch that asks for a kind with no spare stops the stage before anything
is written (``make metal-eco-rejects``)::

   metal: no free spare of kind mux2 for gate select: the layout holds no spare of this kind

3 Not run
=========

The DRC and LVS decks, power and drop, and the full sign-off were not run
on the patched layouts. The spare mapping takes the nearest free spare and
does not look at timing.
