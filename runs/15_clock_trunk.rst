==============================================
Run 15: clock trunk fed from the middle
==============================================

The score port's registers at the east end of the cluster's clock trunk
clocked 29 ps after the mean of the cluster's registers at FF and 5 ps after
it at SS (release 1.1, kit update ECO, sign-off's parasitics). The trunk ran
from the west strip east along the centre channel, so the east tap had four
hops of wire more than the west one, and the nearer taps were balanced with
pad buffers at SS only. The table below splits each branch's clock delay
into cell and wire delay on sign-off's SPEF of both corners.

=============  ====  ================  ================  ================
Branch         Pads  Cell SS/FF (ps)   Wire SS/FF (ps)   Arrival SS/FF
=============  ====  ================  ================  ================
``tap_0``      9     447.7 / 231.3     52.1 / 41.6       499.9 / 272.8
``tap_4``      2     372.3 / 203.4     145.6 / 123.0     517.9 / 326.4
All registers                                            512.5 / 297.2
=============  ====  ================  ================  ================

Cell delay falls to about 0.52 of its SS value at FF, wire delay only to
0.80 to 0.85, so the tap whose delay is mostly wire ends late at FF.

1 Change
========

The trunk now runs east without a load to the middle gap and spreads both
ways from there, and each column driver stands one gap from the middle on
its side. Both channel ends are four hops from the clock pin and every
column three. The largest wire difference between branches fell from 93.5
to 36 ps at SS, and the pad buffers from 37 to 12.

2 Judgement
===========

The trial was taken through the kit update ECO and judged by the grade
configuration's slack check (``--only slack``) and by the frozen layout's
slack check at 1.06 GHz, not at the frozen layout's final stage. It was
first built on the release 1.1 flow, without spares, so that only the tree
differed. Score port figures are the worst over paths from ``score_tready``
and to the ``score_*`` outputs.

=========================================  ===============  ===============
Figure                                     Release 1.1      Trial
=========================================  ===============  ===============
Score port grade setup, SS                 +9.9 ps          +8.7 ps
Score port hold at the grade, FF           +5.4 ps          +20.4 ps
Score port hold at 1.06 GHz, FF            +9.1 ps          +27.2 ps
Worst grade setup / hold                   +9.9 / +5.4 ps   +8.7 / +12.0 ps
Worst 1.06 GHz setup / hold                +90.5 / +9.1 ps  +114.0 / +12.6 ps
Skew SS / FF, ECO'd at 833 ps              42.3 / 68.7 ps   34.1 / 46.7 ps
Insertion at SS, ECO'd (at most 595 ps)    521.0 ps         541.3 ps
Kit update ECO, cells changed              302              2
=========================================  ===============  ===============

The worse of the score port's setup and hold rose from +5.4 to +8.7 ps, and
the trunk was kept. The west ingress registers no longer clock early at FF.
Their input hold at the grade fell from +32.3 to +12.8 ps on ``doc_*``, and
the hold buffers put in for it took those inputs' setup at SS from +54.0 to
+15.3 ps.

With the spares of run record 14, the release 1.1 trunk left -46.3 ps of
hold on ``score_tready`` after the kit update ECO. The same flow with the
trunk from the middle closes at the final stage with +2.6 ps of setup at
833 ps and +12.1 ps of hold, and its kit update ECO adds 2 cells. Sign-off
of that layout is in run record 17.

3 Not run on the trial
======================

The trial without spares ran only the slack checks of sign-off, and the
own clock check. The changed share check, flat timing, the scan shift
simulation and the drop split ran on the layout with spares (run record
17).
