==========================================
Run 19: metal patch derived for revision B
==========================================

The metal patch of revision B was derived by ``make revision-b-derive``
(``flow/eco_derive.py``, specification 14.3) from the synthesis of the
patched copy and the kit update ECO's netlist and DEF, the layout that is
taped out. The figures below are from ``build/revision_b/derive/derive.rpt``
of the work-tree build of flow commit ``b370b22`` in an empty build folder. The synthesis of the patched copy has 15,125 cells, against 15,122
for revision A.

1 Changed registers
===================

The next state of every register in both netlists was compared with the
scan enable low. 5,351 registers have at most 20 leaves and were compared on
every pattern, which proves them; 214 wider ones were compared on 8,192
random patterns only. The 160 spare flops are in the layout alone. Exactly
two registers changed, both with few enough leaves to be proved.

==================================  ======  ==========  =============================================
Register                            Leaves  Method      First differing pattern
==================================  ======  ==========  =============================================
``u_apb_regs.error_q``              18      exhaustive  read of 0x018 with ``apb_psel`` high
``u_apb_regs.read_data_q[0]``       19      exhaustive  read of 0x018 with ``apb_psel`` high
==================================  ======  ==========  =============================================

No new register is needed, so the limit of finding L1 (no ``pclk`` spare
flop) is not met by this change. After the patch was applied to a copy of
the layout netlist, the next state of both registers equalled the revised
synthesis's over all their leaves, and none of the 5,565 registers
differed.

2 Patch
=======

The patch holds 11 gates: 2 AOI22, 2 NAND2, 2 NOR2, 2 inverters, 1 AO21, 1
OAI22 and 1 buffer that the drive check added. It reads 11 nets of the
layout, each proved by its truth table over every pattern of its own
leaves. Among them are the decoded address compares (``!(apb_paddr[7:4] ==
0x1)``, ``!(apb_paddr[11:8] == 0x0)``, ``!(apb_paddr == 0x008)``), the
address and write inputs, the transfer strobe and the old data nets of the
two registers. The table below gives the predicted spare of each gate and
its Manhattan distance from the mean place of the cells that it connects.

========================  ======  =====================  ===========
Gate                      Kind    Spare                  Distance
========================  ======  =====================  ===========
``read_data_q0_8``        AO21    ``spare_g01_ao21_0``   18.40 um
``read_data_q0_4``        INV     ``spare_g01_inv_1``     0.68 um
``read_data_q0_1``        AOI22   ``spare_g01_aoi22_0``   0.69 um
``error_q_2``             OAI22   ``spare_g01_oai22_0``   8.49 um
``read_data_q0_5``        INV     ``spare_g01_inv_0``     1.04 um
``error_q_1``             NOR2    ``spare_g01_nor2_0``   19.93 um
``read_data_q0_2``        AOI22   ``spare_g30_aoi22_0``  38.74 um
``read_data_q0_1_drive``  BUF     ``spare_g01_buf_0``    21.22 um
``read_data_q0_3``        NAND2   ``spare_g30_nand2_0``  14.41 um
``read_data_q0_6``        NAND2   ``spare_g01_nand2_0``  15.33 um
``read_data_q0_7``        NOR2    ``spare_g30_nor2_0``   34.60 um
========================  ======  =====================  ===========

Nine gates take spares of group g01 and two of group g30. The derivation's
prediction equals the ECO stage's ``metal_map.rpt`` gate for gate, and its
estimate of 25 touched nets equals the stage's ``touched.txt`` (run record
20).

3 Drive
=======

Each of the 22 new or extended nets was checked against the load at which
its driver reaches the 320 ps slew limit at SS on the updated kit (finding
M4). The tightest nets are given below.

======================  ======================  ========  =========  ========  ========
Net                     Driver                  Length    Estimate   Limit     Margin
======================  ======================  ========  =========  ========  ========
``eco_read_data_q0_7``  NOR2xp67                46.3 um   10.48 fF   12.54 fF  2.05 fF
``_08843_``             INVxp33                 13.4 um    4.08 fF    6.22 fF  2.14 fF
``eco_read_data_q0_6``  NAND2xp5                46.6 um    9.95 fF   12.32 fF  2.37 fF
``_08845_``             O2A1O1Ixp33             11.9 um    2.90 fF    6.11 fF  3.21 fF
======================  ======================  ========  =========  ========  ========

The output of the AOI22 ``read_data_q0_1`` runs 44 um to group g30, beyond
what its 9.20 fF limit allows, so it is driven through the group's BUFx4
(``read_data_q0_1_drive``, 9.25 fF against 86.88 fF). The routed loads of
these nets are compared with the estimates in run record 20.

4 Rejected input
================

``make derive-rejects`` runs the derivation with
``tests/cases/derive_spares_taken.txt``, which holds every AO21 spare as
taken by an earlier patch. It stopped before writing a patch:

.. code-block:: text

   derive: no free spare of kind ao21 for a gate of u_apb_regs.read_data_q[0]$_DFF_P_: all 80 spares of this kind are in use
   derivation rejects tests/cases/derive_spares_taken.txt

5 Not covered
=============

The 214 registers with more than 20 leaves were compared on random patterns
only, so a change confined to a pattern that the draw missed would go
unseen there. The equivalence check of sign-off, which proves the final
netlist against the revised synthesis, closes that gap for the layout. An
earlier derivation in the work tree, before the committed script, gave a
patch of 10 gates with 27 touched nets; it was superseded, and only the
touched check's failure on it is kept (run record 20).
