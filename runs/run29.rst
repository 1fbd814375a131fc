.. ============================================================================
.. run29.rst : layout of the STATIC-NACK fix and ECO round E10
.. ============================================================================

==============================================
Run 29 and round E10: the STATIC-NACK fix
==============================================

Run 29 lays out commit ``0de82b5``, whose decompressor keeps the STATIC-NACK
level raised after an INVALIDATE through every header that was in flight at
it (decompressor specification, section 9). The RTL change is a few gates in
the D5 verdict. Every stage was built anew with ``make finish`` at 8 threads,
and round E10 is ``make eco`` on it.

1 A rail stack cut off after legalizing
=======================================

The first layout of the commit left one stack short of its V1 level:

::

    stack clear: 8 stacks cut off by a cell's V1, 16 cells moved, 1 left after legalizing
    stack cuts: 1026 V1 pairs reduced to one cut, 1 V1 levels left out, beside the cells' own V1

Two flip-flops of the compressor's feedback table
(``u_cmp.u_feedback.g_group[9].g_row[12].mode_q[0]`` and ``[1]``) each came
within 30 nm of one cut of the VSS stack at (149.21, 75.05). Each was moved
off it, and legalizing put both back on their old sites, because the new
sites overlapped their neighbours. A second round of the same search gave the
same placement. The moved cells are now locked while the placement is
legalized, so their neighbours move instead, and the search repeats until no
stack is cut off, for at most four rounds (``flow/stack_clear.tcl``):

::

    stack clear: 8 stacks cut off by a cell's V1, 16 cell moves in 1 rounds, 0 left after legalizing
    stack cuts: 1023 V1 pairs reduced to one cut, 0 V1 levels left out, beside the cells' own V1
    6_final: ss setup WNS 15.5 ps TNS 0.0 ps, hold WNS 31.9 ps TNS 0.0 ps
    6_final: ff setup WNS 276.8 ps TNS 0.0 ps, hold WNS 12.1 ps TNS 0.0 ps

2 The ECO's buffering step (round E10)
======================================

The first round on run 29 touched 14,172 cells, 9.18% of the base against
the 5% cap (``make eco-touch``). The setup repair's sizing steps had brought
the worst slack at 1050.06 ps from -19.5 ps to +19.94 ps, 0.06 ps short of
its 20 ps aim on two ends, and its buffering step then did this:

::

       Iter   | Removed | Resized | Inserted | ...|    WNS   |    TNS     |  Viol
           2c |       0 |     555 |        0 | ...|   19.938 |       -0.1 |      2
           4b |       0 |   12009 |      269 | ...|   24.389 |        0.0 |      0
    [INFO RSZ-0051] Resized 12009 instances: 1106 up, 0 up match, 3505 down, 7398 VT

No earlier round needed a buffer: each stayed with sizing and Vt swaps. The
setup repair of ``flow/eco.tcl`` now adds no buffers. Round E10:

::

    eco: round 1 changed 569 cells, 1972 nets routed again
    6_final: ss setup WNS 18.4 ps TNS 0.0 ps, hold WNS 26.1 ps TNS 0.0 ps
    6_final: ff setup WNS 259.5 ps TNS 0.0 ps, hold WNS 10.1 ps TNS 0.0 ps
    eco_touch PASS 570 cells, 0.37% <= 5%

The 570 cells are 17 hold buffers added, 147 cells resized and 406 swapped
to another Vt, none moved. The finish step left no V1 level out.

3 Figures
=========

The figures below come from the flow's reports (synthesis cells from its
estimate, area from detailed placement, overflow from the congestion
report, standard cells from the routed DEF without fill, taps and decap).

==========================  ==================  ==================
Figure                      Run 29              Round E10
==========================  ==================  ==================
SS setup WNS                +15.5 ps            +18.4 ps at 1050.06
FF hold WNS                 +12.1 ps            +10.1 ps
cells after synthesis       134,446             --
standard-cell area (um2)    20,925              --
standard cells, routed      154,445             154,462
hold buffers                3,421               +17
overflow (gcell edges)      12                  --
router DRC                  0                   0
cells touched               --                  570 (0.37%)
==========================  ==================  ==================

Synthesis gave about 5,000 cells more than for run 27 on an RTL change of a
few gates, and its estimate missed the clock by 116 ps before layout, as
near-identical netlists have done before. The layout meets the clock all the
same. Both went to the full ``make signoff``, which reached no verdict in
the session (``signoff9.rst``).
