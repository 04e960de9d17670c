========================================
Run 01: first placement of the partition
========================================

The first placement of ``tsc_partition`` on the full RTL tested the
floorplan of specification section 8.1 and the level cycle budgets of
review finding R6. It ran ``make partition-place`` and ``make
partition-cycles`` at the slow corner (SS, 0.63 V, 100 C, 5% derates, 10% on
the macros, 30 ps setup uncertainty, ideal clock).

Result
======

Placed setup slack was +76.1 ps with no failing endpoint, against the
placement bar of -47 ps (5% of the period). Synthesis gave 9,255 cells with 4,049 registers, and
placement 11,472 cells plus taps. The report lines below give the farthest
bank.

.. code-block:: text

   bank                                 orient   reach A_arrival  A_slack C_arrival  C_slack
   g_bank[0].u_bank.u_sram.u_macro      MY     125.9     637.9    220.1     608.9    265.1
   g_bank[2].u_bank.u_sram.u_macro      MY      81.6     615.6    242.4     631.5    242.5
   cycle C 608.9 ps arrival: g_bank[0].u_bank.bin[1] -> u_level7.child_index

Cycle A stays under its 0.7 ns budget at every bank. Cycle C meets the clock
but misses the plan's 0.6 ns budget by 9 ps at bank 0 and 32 ps at bank 2.
Its path is the bank's byte register, four repeaters across the partition,
the crossbar's AND-OR of eight bank bytes and the 8-bit compare. The margin
that the budget keeps for the kit update was checked directly instead: with
wire capacitance raised 15% on M1 to M7 (``make partition-update-timing``)
placed setup slack is +66.5 ps.

Floorplan
=========

The three stacked feature banks set the partition's height, so the core is
138.24 um square. With 1,600 um2 of standard cells (the plan assumed 3,500)
the starting utilization is 42.8%, not the target's 52%. The miss is listed
in signoff/pending; neither padding the design nor cutting function was
allowed.

Decision
========

The floorplan and RTL were kept. The cycle C miss against the plan's budget
is recorded in the design review table (R6), and the update margin is
carried by the clock slack.
