.. ============================================================================
.. run11_14.rst : grid cut rules, scan order, stack cuts, outline
.. ============================================================================

=============================================================
Runs 11 to 14: grid cut rules, scan order, V1 cuts, outline
=============================================================

Sign-off run 3 on run 10 failed drc alone, on four rules, and run 10 held
11,242 hold buffers, about half of them on scan shift paths. Runs 11 to 13
take the grid, the scan order and the V1 cuts in turn, and run 14 keeps the
outline frozen at RTL freeze. Run 11 is built from the RTL of run 10, runs 12
to 14 from the RTL with the reset and TS_STRIDE fixes of the decompressor
(123,330 cells after synthesis), at 8 threads.

======================================  ========  ========  ========  ========  ========
Figure (flow reports)                   Run 10    Run 11    Run 12    Run 13    Run 14
======================================  ========  ========  ========  ========  ========
stack cut pitch on every cut layer      LEF       0.114 um  0.114 um  0.114 um  0.114 um
V1 blockage past each stack cut         --        12 nm     30 nm     30 nm     30 nm
scan chains ordered by leaf             no        yes       yes       yes (1)   yes (1)
stack V1 cuts beside cell V1 removed    no        no        no        yes       yes
die (um)                                312.66 x  312.66 x  313.09 x  313.09 x  312.66 x
                                        208.44    208.44    208.71    208.71    208.44
final SS setup                          +23.2 ps  +36.8 ps  +34.8 ps  +34.4 ps  +25.5 ps
final FF hold                           +8.3 ps   +12.0 ps  +12.3 ps  +12.1 ps  +11.8 ps
hold buffers in the final netlist       11,242    6,576     6,502     6,428     6,249
router violations                       0         0         0         0         0
======================================  ========  ========  ========  ========  ========

(1) The last flop of each chain stays last (section 2).

1 Grid cut rules (run 11)
=========================

The rail stacks from M1 to M9 took the technology LEF's cut spacing, which
lets V6 cuts stand 34 nm apart, against the 45 nm of the design rules
(V6.S.1-2-3, 7,951 markers). Every cut layer of a stack now takes a pitch of
0.114 um. The 20-row M5 to M8 stacks over the macros left M6 pads 1.57 um
tall, against the 640 nm limit (M6.W.2); six rows keep them at 0.454 um. The
router's V1 cuts came within 30 nm corner to corner of the stacks' V1, since
the technology LEF gives it 18 nm (V1.S.3), so a V1 blockage was placed
around each stack cut. The rules deck on the grid alone found no V6.S or
M6.W.2 marker on the whole die, and the sign-off command's drc check on run
11 found no V6.S, M4.S.2 or M6.W.2 marker in the windows that it checks, but
24 V1.S.3 markers, one of them a router cut 15 nm outside a blockage that
reached 12 nm. M4.S.2 had sat at a macro's pin edge in run 10 and is not
seen again. The blockages now reach 30 nm (run 12).

2 Scan order by clock leaf (runs 11 and 12)
===========================================

At FF after the tree, 2,470 of the 2,481 shift paths under the 10 ps hold
target joined flip-flops on different leaf nets, with a mean skew of -26 ps,
against -10 ps for neighbours on one leaf. Once the tree is built, each chain
is now grouped by leaf net, in the order in which the stitched chain first
meets each leaf (``flow/scan_reorder.tcl``). On the same placement the shift
paths under target fell from 2,481 to 118. In run 12 the neighbours on
different leaves fell from 10,827 to 1,171, and the hold buffers from 11,242
to 6,502. The sixteen chains of run 11's routed netlist flush in the scan
shift simulation.

The sign-off command's equivalence check on run 12 then failed:

::

    FAIL  equiv        4 of 6 items passed
            fail outputs: 3 of 1168 outputs differ from the synthesised netlist:
                 cmp_out_data[172], cmp_out_data[279], cmp_out_data[325]
            fail registers: 35 of 24363 registers' next states differ from the
                 synthesised netlist: u_cmp.s1_data[144], u_cmp.s1_data[296], ...

Every failing point lies behind the last flip-flop of a chain. The path to
``scan_out`` could leave that flip-flop through a gate of its functional
fan-out (chain 0 left ``u_cmp.s1_side[25]`` through the inverter that also
feeds three functional loads), and the reorder moved that gate's input to the
chain's new last flip-flop. The last flip-flop now stays last and the path to
``scan_out`` is left as stitched (run 13). On run 13 the check passes:

::

    PASS  equiv        6 of 6 items passed

3 Stack cuts beside the cells' own V1 (run 13)
==============================================

The V1 rules of the deck, run on the whole GDS of run 12, still found 101
V1.S.3 markers. Each lay between a stack cut and a V1 shape inside a scan
flip-flop, for example a stack cut at (161.094, 147.951) and a flip-flop's
cut whose corner is at (161.082, 147.924), 12 nm by 27 nm apart. The LEF
gives these shapes to the router as obstructions, but the stacks are built
before placement and the placer does not relate a cell's V1 to them. Once
placement is final, the finish stage now takes out every stack cut within
30 nm of a cell's V1 and keeps the other cut of its pair
(``flow/stack_cuts.tcl``):

::

    stack cuts: 967 V1 pairs reduced to one cut, 12 V1 levels left out, beside the cells' own V1

The deck's V1, V6.S, M4.S.2 and M6.W.2 rules on the whole GDS find no marker,
on run 13, on run 14 and on round E3. The same rules were seen to mark a small layout drawn with each fault.
The router reports each V1 blockage as a short with the stack cut inside it
and leaves these out of its count (55,304, DRT-9916), with no violation
counted.

4 Outline (run 14)
==================

The floorplan still derived the outline from the synthesized area, and the
netlist of runs 12 and 13 grew the die to 313.092 x 208.710 um (65,345 um2),
over the 65,171 um2 goal that the locked limits set on the outline frozen at
RTL freeze. The full sign-off run on run 13 was stopped for this before its
goals check. Run 14 takes the core of 308.34 x 204.12 um from the settings,
which gives the 312.66 x 208.44 um die at 52.2% utilization:

::

    floorplan: cells 18789.4 um2, macros 14044.8 um2, core 308.340 x 204.120 um,
               die 312.660 x 208.440 um, utilization 52.2%
    6_final: ss setup WNS 25.5 ps TNS 0.0 ps, hold WNS 32.1 ps TNS 0.0 ps
    6_final: ff setup WNS 271.7 ps TNS 0.0 ps, hold WNS 11.8 ps TNS 0.0 ps
    stack cuts: 958 V1 pairs reduced to one cut, 17 V1 levels left out, beside the cells' own V1

The worst paths of run 14 in the flow's final reports:

::

    SS setup  +25.45 ps  u_dcp.u_divider.g_stage[1].held[80] -> u_dcp.u_divider.g_stage[2].held[96]
    SS setup  +26.77 ps  u_regs.counter[12][1] -> u_regs.counter[12][28]
    FF hold   +11.78 ps  u_dcp.s7_fixed[37] -> u_dcp.s4_row_fixed[37]
    FF hold   +12.19 ps  u_dcp.u_divider.g_stage[4].held[34] -> u_dcp.u_divider.g_stage[4].held[35]

The smaller core packs the same cells tighter, and setup at SS falls from
+34.4 ps to +25.5 ps. The clock report gives an insertion of 301.8 ps and a
skew of 27.1 ps at the 3,046 port registers at SS (197.7 ps and 18.3 ps at
FF). The macro clock lead is 17.8 to 47.1 ps at FF, lower than run 13's at
the decompressor's static macros, and hold repair puts 131 buffers on macro
inputs, so that every macro input meets hold at FF by 21.5 ps or more
(``make macro-hold``). Of the 6,249 hold buffers, 780 drive scan inputs. Run
14 is the base that ``make signoff`` builds from a clean checkout; its
sign-off run is ``signoff4.rst``.
