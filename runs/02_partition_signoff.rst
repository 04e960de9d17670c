=========================================================
Run 02: first whole sign-off runs of the routed partition
=========================================================

The routed partition (``make partition-gds partition-views``) went through
three whole runs of ``signoff run signoff/tsc_partition.toml`` in a row.
Each run's failures were read and fixed at their cause in the flow or the
RTL, and the next run started from the stage that changed.

First run
=========

The first run failed five checks.

.. code-block:: text

   gatesim    fails from ones: tsc_doc_path.sv:277: Assertion failed in tsc_tb.dut.u_doc_path.a_no_beat_when_done
   structure  1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   ir         drop/VDD 2.7751 % (at most 0.8), 17.5 mV at u_accumulator.g_bank[1].u_scores.u_macro
   electrical 5 ports meet logic with no buffer or pad between: ctl_run, ctl_start, rst_n, score_read, tree_valid
   record     runs/signoff.csv has no row for tsc_partition

The gate-level runs start the RTL parts of the bench from random and
all-ones states. The RTL's internal invariant assertions then fired before
the reset had acted. They were moved into bound check modules
(tests/assertions/), which every bench run still loads through ``make
bench-checks``. The unread ``test_mode`` input was listed under
``[[allow]]`` with its reason. Every input port now gets a buffer at
placement.

The drop sat at the score regfiles, which hung on too few high-resistance
vias between the M3/M4 macro ring and the M5 straps.

Fixes and figures
=================

The grid was rebuilt twice. The table below gives the drop and slack of each
run.

==========================================  ============  ===========  ===========
Grid                                        Static drop   Setup (SS)   Hold (FF)
==========================================  ============  ===========  ===========
M5 straps at the first pitch                2.78%         +100 ps      +3.5 ps
M5 at 2.7 um over the core, 1.08 um over    0.77%         +133 ps      +5 ps
each macro
M6 supply pins at 2.7 um as well            0.58%         +109 ps      +7.4 ps
==========================================  ============  ===========  ===========

After the third run every check passed except ``record``, which needs a run
with ``--record``.

Open points
===========

Fast-corner hold is thin (+7.4 ps), and 3,613 of the 15,310 placed cells are
hold buffers, mostly on scan shift paths and on the input pin registers
whose minimum input delay is 0. The drop rests on the planning power of the
macros (4 mW and 2 mW each), so it is an estimate.
