.. ============================================================================
.. signoff10.rst : sign-off runs 18 and 19, run 29 and round E10
.. ============================================================================

==============================================
Sign-off runs 18 and 19: run 29 and round E10
==============================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran alone on the
machine in a clean clone of commit ``11d905b``, which holds the STATIC-NACK
fix, the stack clearing that survives legalization and the ECO round without
buffering, and differs from ``70eda21`` only in records and documents. The
target built run 29 from the RTL and round E10 on it with the figures of
``runs/run29.rst`` (flow: +15.5 ps setup at SS, +12.1 ps hold at FF for the
base; +18.4 ps at 1050.06 ps and +10.1 ps for the revision; 570 cells
touched), then ran the sign-off command and the project's own checks on each.
Both sign-off runs end in SIGNOFF PASS, and the target ended with ``make
signoff passed on both revisions`` after 2 h 38 min.

1 Base, sign-off run 18
=======================

::

    PASS  equiv        6 of 6 items passed, 289 s
    PASS  lvs          7 of 7 items passed, 419 s
    PASS  slack        36 of 36 items passed, 735 s
    PASS  bench        16 of 16 items passed, 1183 s
    PASS  coverage     3 of 3 items passed, 1409 s
    PASS  power        4 of 4 items passed, 1498 s
    PASS  gatesim      24 of 24 items passed, 1671 s
    PASS  ir           2 of 2 items passed, 1699 s
    PASS  drc          3 of 3 items passed, 1994 s
            note: nothing fails under the pending row rohc_top*:drc:rule/M4.S.2 in signoff 1.6d: remove the row if its fault is mended
    PASS  mutants      2 of 2 items passed, 2324 s
    PASS  rtl          7 of 7 items passed, 2931 s
    PASS  clocks       16 of 16 items passed, 3209 s
    PASS  sdc          21 of 21 items passed, 3210 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS rohc_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table gives the base's figures from the run's reports.

==============================  ==========================================
Figure                          Sign-off run 18
==============================  ==========================================
Setup slack, worst              +25.0 ps (func, SS)
Hold slack, worst               +11.4 ps (shift, FF)
Power at TT, workload           91.28 mW
Static IR drop                  7.44 mV VDD (1.06%), 7.54 mV VSS (1.08%)
Coverage                        98.40% of lines, 97.16% of branches
Mutants caught                  27 of 30, and 20 of 20 in control logic
Cells after synthesis           134,436 (the command's count)
==============================  ==========================================

The IR figures are read from the check's voltage files with fill, tap, decap
and edge cells left out. The worst points are the clock leaf buffer
``clkbuf_leaf_7__025812_`` at (293.71, 107.73) on VDD and the output buffer
``output2213`` at (310.26, 153.90) on VSS, as in sign-off run 16. The same
three compressor mutants as before survive (verification plan, section 5).
The rtl check notes that 1,042 of 76,422 compare points rest on 20,000
random cycles rather than on a proof.

The clock report of the base (``make clock-report`` in the same clone) gives,
at the port registers:

::

    clk  ss port registers  3046  insertion  294.7 ps  mean  280.3 ps  skew  27.8 ps
    clk  ff port registers  3046  insertion  195.6 ps  mean  183.3 ps  skew  23.3 ps
    aclk ss port registers   103  insertion  179.9 ps  mean  179.1 ps  skew   2.2 ps

and the SRAM inputs' hold slack (``make macro-hold``) is 94.7 ps at SS and
22.2 ps at FF.

2 Revision, sign-off run 19
===========================

``make eco-touch`` counted 570 cells (17 added, 147 resized, 406 Vt-swapped,
none moved), 0.37% of 154,445, and the equivalence checker found the
revision's netlist EQUIVALENT to the RTL with ``scan_en`` at 0.

::

    PASS  equiv        6 of 6 items passed, 396 s
    PASS  frozen       6 of 6 items passed, 465 s
    PASS  lvs          7 of 7 items passed, 607 s
    PASS  bench        16 of 16 items passed, 762 s
    PASS  slack        36 of 36 items passed, 768 s
    PASS  coverage     3 of 3 items passed, 1014 s
    PASS  power        4 of 4 items passed, 1903 s
    PASS  ir           2 of 2 items passed, 2007 s
    PASS  gatesim      24 of 24 items passed, 2089 s
    PASS  drc          3 of 3 items passed, 2437 s
            note: nothing fails under the pending row rohc_top*:drc:rule/M4.S.2 in signoff 1.6d: remove the row if its fault is mended
    PASS  mutants      2 of 2 items passed, 2746 s
    PASS  rtl          7 of 7 items passed, 3474 s
    PASS  clocks       16 of 16 items passed, 3503 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS rohc_top_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==============================  ==========================================
Figure                          Sign-off run 19
==============================  ==========================================
Setup slack, worst              +26.3 ps at 1050.06 ps (func, SS)
Hold slack, worst               +9.8 ps (shift, FF)
Power at TT, workload           93.52 mW at 1050.06 ps
Static IR drop                  7.70 mV VDD (1.10%), 7.80 mV VSS (1.11%)
Touched share                   0.0037 (goal at most 0.05)
==============================  ==========================================

The worst IR points are the same two cells as on the base.

3 The project's own checks
==========================

Both revisions' own checks ran in the same clone after their sign-off runs. On
the base (``make base-checks``) the scan chains of the placed and of the
routed netlist shift (all 16 chains), the four-state reset check passes on the
RTL and on the routed netlist, the SLVT share is 1.85% (2,859 of 154,445), and
the macro-edge DRC finds 670 M4.S.2 pairs inside the macros' own abstract and
none involving the design's metal, and fails on the copy with a planted wire,
as it must. On the revision (``make eco-checks``) the scan chains of the
routed netlist shift (all 16), the four-state reset check passes on the routed
netlist, the SLVT share is 2.16% (3,341 of 154,462), the macro-edge DRC finds
the same 670 pairs inside the macros and none involving the design's metal,
and the clock report gives 295.4 ps of insertion at SS, with a mean of 280.4
ps and 28.4 ps of skew at the clk port registers.

4 The drc tool row
==================

Both runs' drc checks drew the same 135 windows of about 11 x 11 um. Read
from the window files, one of them (at 194.80 to 205.75 um in x and 78.83 to
89.92 um in y) reaches into a macro, ``u_dcp.u_dyn0``, over its outer corner
on the side without pins, and none covers a macro's pin edge. The command
therefore again had nothing to judge under the M4.S.2 row, and its note
cannot tell a mended fault from an empty sample. The row stays in
``signoff/pending``, and ``make macro-edge-drc`` stands in for it on the
whole GDS.

5 Hand-off views
================

``make handoff handoff-readback THREADS=8`` ran afterwards in the same clone,
with the tree clean at ``11d905b`` (the manifest says "gathered at commit
11d905b"), and read back all six sessions with ``check: PASS``. The abstract
of each revision has 2,396 signal pins, all in the timing model, and 102
supply shapes. The largest gaps between the model and the routed block are
the same for both revisions and the same as in sign-off runs 16 and 17, in
ps:

======  ========  ========  ==============  ================
Corner  Setup     Hold      Output, latest  Output, earliest
======  ========  ========  ==============  ================
SS      +4.3      0.0       +1.0            -0.7
TT      +2.9      0.0       +0.8            -0.4
FF      +2.2      0.0       +0.5            -0.5
======  ========  ========  ==============  ================

6 The head's bench on the same netlists
=======================================

The commits after ``11d905b`` change the bench (the window-depth sweep and a
ts case for depths 7 and 8) and no design file. At commit ``8fc7376``, in
the same clone and on the same layouts, ``signoff run ... --only gatesim``
passed 24 of 24 items on the base and 24 of 24 on the revision, and CI's
lock, design, bench, coverage and mutants checks passed at ``2435afd`` (bench
16 of 16, mutants 27 of 30 and 20 of 20).
