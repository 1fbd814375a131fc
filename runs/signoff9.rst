.. ============================================================================
.. signoff9.rst : sign-off runs 16 and 17, run 29 and round E10
.. ============================================================================

==============================================
Sign-off runs 16 and 17: run 29 and round E10
==============================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran in a clean clone of
commit ``70eda21``, which holds the STATIC-NACK fix, the stack clearing that
survives legalization and the ECO round without buffering. The target built
run 29 from the RTL, with the same figures as ``runs/run29.rst``
(``6_final.def`` byte for byte), and started the sign-off command on it
(sign-off run 16). Most of its time went to the command's constraint audit of
the func and shift modes, one thread each, which had run for 1 h 45 min when
the base stopped. To finish both revisions in one session, ``make eco-signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` was started in a second clean clone of
the same commit while the base was still in that audit (sign-off run 17, round
E10, whose ``6_final.def`` is again the same byte for byte). With both runs
and a build of the scan-shift bench side by side the machine ran out of
memory, and the kernel stopped the base's sign-off command after 2 h 20 min.
Neither run reached its verdict in the session.

1 Base, sign-off run 16
=======================

The command was stopped by the kernel's out-of-memory killer, not by a
check. Up to then, 22 checks had passed and none had failed:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 820 s
    PASS  lvs          7 of 7 items passed, 1241 s
    PASS  electrical   13 of 13 items passed, 2124 s
    PASS  slack        36 of 36 items passed, 2141 s
    PASS  bench        16 of 16 items passed, 2491 s
    PASS  routing      6 of 6 items passed, 3724 s
    PASS  gatesim      24 of 24 items passed, 4158 s
    PASS  power        4 of 4 items passed, 4240 s
    PASS  ir           2 of 2 items passed, 4605 s
    PASS  drc          3 of 3 items passed, 5324 s
            note: nothing fails under the pending row rohc_top*:drc:rule/M4.S.2 in signoff 1.6d: remove the row if its fault is mended
    PASS  mutants      2 of 2 items passed, 5643 s
    PASS  rtl          7 of 7 items passed, 6662 s
    make[1]: *** [Makefile:434: signoff-base] Killed

The others that passed are size, design, grid, macros, structure,
placement, crossings, parasitics, corners and coverage. The checks clocks,
levels, goals, faults and record were not judged, so the run gives no
verdict and wrote no ``report.json``; ``runs/signoff.csv`` keeps the base
rows of sign-off run 15. The drc sample of 135 windows held no macro pin
edge, so the M4.S.2 tool row had nothing to judge. The same three compressor
mutants as before survive (verification plan, section 5).

The worst static drops, read from the ir check's voltage files with fill,
taps and decap left out, are 7.44 mV on VDD (1.06%, clock leaf buffer
``clkbuf_leaf_7__025812_`` at (293.71, 107.73)) and 7.54 mV on VSS (1.08%,
output buffer ``output2213`` at (310.26, 153.90)), against the block's 1.5%.
Run 28 gave 1.01% and 1.41%.

The clock report of the base (``make clock-report`` in the same clone)
gives, at the port registers:

::

    clk  ss port registers  3046  insertion  294.7 ps  mean  280.3 ps  skew  27.8 ps
    clk  ff port registers  3046  insertion  195.6 ps  mean  183.3 ps  skew  23.3 ps
    aclk ss port registers   103  insertion  179.9 ps  mean  179.1 ps  skew   2.2 ps
    clk  tt port registers  3046  insertion  229.0 ps  mean  216.4 ps  skew  24.1 ps
    aclk tt port registers   103  insertion  139.3 ps  mean  138.3 ps  skew   2.1 ps

2 Revision, sign-off run 17
===========================

``make eco-signoff`` built round E10 on run 29 (``make eco-touch``: 570
cells, 0.37% of 154,445, PASS; the revision's netlist EQUIVALENT to the RTL
by the equivalence checker) and started the sign-off command on it. When
the session ended the run had not reached its verdict. The checks that it
had finished all passed:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 1331 s
    PASS  bench        16 of 16 items passed, 1407 s
    PASS  equiv        6 of 6 items passed, 1421 s
    PASS  lvs          7 of 7 items passed, 1630 s
    PASS  electrical   13 of 13 items passed, 2124 s
    PASS  slack        36 of 36 items passed, 2149 s
    PASS  corners      11 of 11 items passed, 2150 s
    PASS  gatesim      24 of 24 items passed, 4147 s
    PASS  power        4 of 4 items passed, 4303 s
    PASS  routing      6 of 6 items passed, 4530 s
    PASS  ir           2 of 2 items passed, 4869 s

as did size, grid, macros, design, placement, structure, crossings,
coverage and parasitics (23 checks in all). Drc, mutants, rtl, clocks,
levels, goals, faults and record had not been judged, and
``runs/signoff.csv`` keeps the revision rows of sign-off run 14. The worst
static drops, read from the ir check's voltage files as for the base, are
7.70 mV on VDD (1.10%) and 7.80 mV on VSS (1.11%), at the same two cells as
on the base. The worst
slacks in the slack check's reports are +26.3 ps of setup at SS (func, at
1050.06 ps) and +9.8 ps of hold at FF, both estimates through the SRAM's
typical view. The clock report (``make eco-clock-report`` on the same
layout, in the working tree) gives 295.4 ps of insertion at SS with a mean
of 280.4 ps and 28.4 ps of skew at the clk port registers, 0.7 ps above the
base.

3 The project's own checks
==========================

The base's own checks ran after its sign-off command in the same clone (``make
base-checks``) and passed: the scan chains of the placed and of the routed
netlist shift (all 16 chains), the four-state reset check passes on the RTL
and on the routed netlist, the SLVT share is 1.85%, and the macro-edge DRC
finds 670 M4.S.2 pairs inside the macros' own abstract and none involving the
design's metal, and fails on the copy with a planted wire, as it must. The
revision's SLVT share, from ``scripts/vt_share.py`` on its routed DEF in the
working tree, is 2.16%. The revision's clock report is in section 2. Its scan
shift, four-state reset check and macro-edge DRC (the rest of ``make
eco-checks``) ran in the working tree on the same layout, because the clone
that would have run them after the revision's sign-off did not get there:
the four-state reset check on the revision's routed netlist passes
(``xcheck PASS``), the macro-edge DRC finds the same 670 pairs inside the
macros and none involving the design's metal (PASS), and the scan shift
of all 16 chains passes on the revision's routed netlist.

4 Hand-off views
================

``make handoff handoff-readback THREADS=4`` on the same layouts (the working
tree at ``70eda21`` with these records uncommitted, so its manifest names
``70eda21-dirty``) read back all six sessions with ``check: PASS``. The
abstract of each revision has 2,396 signal pins, all in the timing model,
and 102 supply shapes. The largest gaps between the model and the routed
block are the same for both revisions, in ps:

======  ========  ========  ==============  ================
Corner  Setup     Hold      Output, latest  Output, earliest
======  ========  ========  ==============  ================
SS      +4.3      0.0       +1.0            -0.7
TT      +2.9      0.0       +0.8            -0.4
FF      +2.2      0.0       +0.5            -0.5
======  ========  ========  ==============  ================
