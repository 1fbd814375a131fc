.. ============================================================================
.. signoff4.rst : full sign-off runs on run 14 and on round E3
.. ============================================================================

=====================================================
Sign-off runs 4 and 5: run 14 and ECO round E3
=====================================================

Both runs come from commit ``8917c00``. The base was built by
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in a fresh clone with
an empty build folder (run 14, sign-off run 4). A second fresh clone at the
same commit took a copy of that base and ran
``make eco-signoff SIGNOFF_FLAGS=--record`` (round E3, sign-off run 5). The
revision's first try ran beside the base with 5 jobs, and the kernel stopped
its sign-off process for lack of memory after 17 minutes; it was run again
with 3 jobs. An earlier pair of runs on run 13 was stopped once run 13 was
seen to break the frozen outline (``run11_14.rst``).

1 Base, run 14
==============

The base run finished with SIGNOFF PASS, 28 checks passed and none failed,
in 141 minutes of the sign-off command, beside the revision's run.

::

    PASS  lock, size, structure, placement, design, grid, macros, crossings,
          equiv, lvs, coverage, bench, electrical, parasitics, slack (36 of 36),
          corners, power, ir, routing, gatesim (22 of 22), rtl, drc (3 of 3),
          mutants, clocks, exceptions, constrained, sdc, goals (5 of 5)
    N/A   frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=1.2332e+05 die_area_um2=65171 core_area_um2=62938
             cell_area_um2=20738 power_mw=89.436 period_ns=1.0851
             setup_slack_ns=0.031725 hold_slack_ns=0.008111
    SIGNOFF PASS rohc_top: 28 passed; not applicable: frozen, antenna, rebuilt,
                 levels, faults, record

The drc check ran its deck on 135 of the die's 672 windows and found no
marker beyond the 14 rules that stock blocks break (95,753 markers, not
judged). The four rules of sign-off run 3 are gone there, and the deck's V1,
V6.S, M4.S.2 and M6.W.2 rules, run on the whole GDS of run 14 and of round
E3, find no marker either (``run11_14.rst``, section 3). The worst items of the slack check:

::

    setup/func/SS   +31.7 ps  u_dcp.u_divider.g_stage[1].held[80] -> u_dcp.u_divider.g_stage[2].held[94]
    hold/func/FF    +8.1 ps   cmp_in_side[31] -> u_cmp.s1_side[31]
    hold/func/SS    +32.0 ps  u_dcp.u_divider.g_stage[1].held[88] -> .held[51]/SI
    output_hold/FF  +53.1 ps  u_axi.axi_bresp[0] -> axi_bresp[0]

The sign-off setup slack (+31.7 ps) is 6 ps better than the flow's, and its
hold slack (+8.1 ps at FF, on an input port) 3.7 ps below the flow's pass at
FF alone. The IR check gives 1.42% (9.95 mV) on VDD at the clock root buffer
at the west edge and 1.13% (7.91 mV) on VSS in the feedback FIFO, and the
power check 89.4 mW at TT on the workload. Coverage reaches 98.4% of lines and
97.0% of branches, and mutants 26 of 30 (86.7%) and 19 of 20 in control
(95%), with the survivors listed in the verification plan, section 5. The
size check counts 122,630 cells, buffers and ties aside, against 150,000.


2 Revision at 952.32 MHz, round E3
==================================

The revision's run judges round E3 against ``signoff/rohc_top_eco.toml``: the
locked limits, the modes at 1050.069 ps and 2100.138 ps, the frozen table
against run 14 and the goals on the period and the touched share. It ended
SIGNOFF FAIL after 249 minutes, on one goal alone:

::

    PASS  lock, size, structure, design, grid, placement, equiv, frozen (6 of 6),
          lvs, crossings, coverage, parasitics, electrical, slack (36 of 36),
          corners, macros, power, ir, bench, routing, gatesim (22 of 22), rtl,
          drc (3 of 3), mutants, exceptions, constrained, clocks (16 of 16), sdc
    FAIL  goals        6 of 7 items passed
            fail period_ns: 1.0501 (at most 1.0501)
    figures: power_mw=91.602 period_ns=1.0501 setup_slack_ns=0.024735
             hold_slack_ns=0.008143 eco_touched_share=0.0019444
    SIGNOFF FAIL rohc_top_eco (not signed off): 28 passed; failed: goals

The revision's clock of 1050.069 ps is 1.8 fs longer than the period of
952.32 MHz (1050.0672 ps), so the revision was timed at 952.318 MHz, and the
goal's bound, written with the same rounded value, was not met by the period
as the command computes it. The clocks of the revision are now 1050.067 ps
and 2100.134 ps (``Makefile``, ``signoff/rohc_top_eco.toml``) and the goal's
bound is 1.0500672 ns. Round E3 and its sign-off run have to be made again
at that clock. ``make eco`` at the corrected clock, in a clean clone of
commit ``c25ac57`` with run 14 copied in, gave the same routed DEF as round
E3 (equal once the header lines are left out), the same 279 touched cells and
the same flow figures (-9.5 ps before, +20.0 ps after at SS, +10.2 ps at FF).
Its sign-off run has not been made.

The worst items of the slack check, from its reports at 1050.069 ps:

::

    setup/func/SS   +24.7 ps  u_cmp.u_divider.stage_triple[6][0] -> u_cmp.u_divider.quotient[0]
    hold/func/FF    +8.1 ps   cmp_in_side[31] -> u_cmp.s1_side[31]
    hold/func/SS    +25.8 ps  u_dcp.s5_rows[33] -> u_dcp.s5_rows[65]

The IR check gives 1.47% (10.3 mV) on VDD and 1.17% (8.18 mV) on VSS, and the
power check 91.6 mW at TT on the workload. The frozen check finds ports,
pins, their order, outline, logic and clock tree as in run 14, and the
touched share is 0.19%.

3 Own checks
============

``make signoff`` then ran the project's own checks on run 14, and all passed.
The whole target, from an empty build folder to the last check, took 185
minutes.

::

    scan_shift        PASS: all 16 chains shift        (placed netlist)
    scan_shift_final  PASS: all 16 chains shift        (routed netlist)
    xcheck PASS                                         (RTL)
    xcheck PASS                                         (routed netlist)
    vt_share PASS SLVT 1.77% <= 25%

The clock report and the macro hold report of the same target are in
``run11_14.rst``, section 4, and in the specification, section 10.

