.. ============================================================================
.. signoff11.rst : sign-off runs 20 and 21, run 30 and round E11
.. ============================================================================

==============================================
Sign-off runs 20 and 21: run 30 and round E11
==============================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran in a clean clone
of commit ``4e90509``, which holds the decompressor's class-based hold, its
small step and synthesis at high effort. No other layout or sign-off ran on
the machine meanwhile; CI ran beside it in another clone for its first 21
minutes. The target built run 30 from the RTL and round E11 on it with the
figures of ``runs/run30.rst`` (flow: +7.0 ps setup at SS, +12.2 ps hold at
FF for the base; +18.4 ps at 1050.06 ps and +10.1 ps for the revision; 584
cells touched), then ran the sign-off command and the project's own checks
on each. Both sign-off runs end in SIGNOFF PASS, and the target ended with
``make signoff passed on both revisions`` after 2 h 28 min.

1 Base, sign-off run 20
=======================

::

    PASS  equiv        6 of 6 items passed, 347 s
    PASS  lvs          7 of 7 items passed, 449 s
    PASS  slack        36 of 36 items passed, 691 s
    PASS  bench        16 of 16 items passed, 1222 s
    PASS  coverage     3 of 3 items passed, 1334 s
    PASS  power        4 of 4 items passed, 1896 s
    PASS  gatesim      24 of 24 items passed, 1929 s
    PASS  ir           2 of 2 items passed, 2028 s
    PASS  drc          3 of 3 items passed, 2106 s
            note: nothing fails under the pending row rohc_top*:drc:rule/M4.S.2 in signoff 1.6d: remove the row if its fault is mended
    PASS  mutants      2 of 2 items passed, 2471 s
    PASS  clocks       16 of 16 items passed, 3044 s
    PASS  sdc          21 of 21 items passed, 3045 s
    PASS  rtl          7 of 7 items passed, 3153 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS rohc_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table gives the base's figures from the run's reports.

==============================  ==========================================
Figure                          Sign-off run 20
==============================  ==========================================
Setup slack, worst              +23.9 ps (func, SS)
Hold slack, worst               +12.1 ps (shift, FF)
Power at TT, workload           92.19 mW
Static IR drop                  9.03 mV VDD (1.29%), 9.59 mV VSS (1.37%)
Coverage                        98.49% of lines (2,991 of 3,037), 97.29%
                                of branches (1,041 of 1,070)
Mutants caught                  27 of 30, and 20 of 20 in control logic
Cells after synthesis           125,480 (the command's count)
Bench, rate run's worst stream  4.850 cycles per header (recorded)
==============================  ==========================================

The IR figures are read from the check's voltage files with fill, tap, decap
and edge cells left out. The worst points are the repair buffer
``rebuffer19381`` at (2.40, 158.49) on VDD, west of the first VDD strap, and
the output buffer ``output1750`` at (310.26, 145.26) on VSS. The same three
compressor mutants as before survive (verification plan, section 5). The
rtl check notes that 1,045 of 76,572 compare points rest on 20,000 random
cycles rather than on a proof.

The clock report of the base (``make clock-report`` in the same clone) gives,
at the port registers:

::

    clk  ss port registers  3046  insertion  299.6 ps  mean  288.9 ps  skew  23.1 ps
    clk  ff port registers  3046  insertion  199.1 ps  mean  189.6 ps  skew  19.3 ps
    aclk ss port registers   103  insertion  168.0 ps  mean  167.5 ps  skew   1.2 ps

and the SRAM inputs' hold slack (``make macro-hold``) is 96.7 ps at SS and
25.5 ps at FF.

2 Revision, sign-off run 21
===========================

``make eco-touch`` counted 584 cells (11 added, 90 resized, 483 Vt-swapped,
none moved), 0.38% of 154,859, and the equivalence checker found the
revision's netlist EQUIVALENT to the RTL with ``scan_en`` at 0.

::

    PASS  frozen       6 of 6 items passed, 257 s
    PASS  equiv        6 of 6 items passed, 274 s
    PASS  lvs          7 of 7 items passed, 485 s
    PASS  bench        16 of 16 items passed, 680 s
    PASS  slack        36 of 36 items passed, 741 s
    PASS  coverage     3 of 3 items passed, 798 s
    PASS  power        4 of 4 items passed, 1226 s
    PASS  ir           2 of 2 items passed, 1514 s
    PASS  gatesim      24 of 24 items passed, 1732 s
    PASS  drc          3 of 3 items passed, 1978 s
            note: nothing fails under the pending row rohc_top*:drc:rule/M4.S.2 in signoff 1.6d: remove the row if its fault is mended
    PASS  mutants      2 of 2 items passed, 2303 s
    PASS  rtl          7 of 7 items passed, 3090 s
    PASS  clocks       16 of 16 items passed, 3283 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS rohc_top_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==============================  ==========================================
Figure                          Sign-off run 21
==============================  ==========================================
Setup slack, worst              +14.7 ps at 1050.06 ps (func, SS)
Hold slack, worst               +9.8 ps (shift, FF)
Power at TT, workload           94.48 mW at 1050.06 ps
Static IR drop                  9.34 mV VDD (1.33%), 9.93 mV VSS (1.42%)
Touched share                   0.0038 (goal at most 0.05)
==============================  ==========================================

The worst setup path starts at the compressor's macro ``u_cmp.u_dyn0`` (a
read into ``u_cmp.s3_sn_delta``), so it rests on the macro's typical view;
the flow's own report gave +18.4 ps. The worst IR points are the same two
cells as on the base.

3 The project's own checks
==========================

Both revisions' own checks ran in the same clone after their sign-off runs. On
the base (``make base-checks``) the scan chains of the placed and of the
routed netlist shift (all 16 chains), the four-state reset check passes on the
RTL and on the routed netlist, the SLVT share is 1.85% (2,859 of 154,859), and
the macro-edge DRC finds 670 M4.S.2 pairs inside the macros' own abstract and
none involving the design's metal, and fails on the copy with a planted wire,
as it must. On the revision (``make eco-checks``) the scan chains of the
routed netlist shift (all 16), the four-state reset check passes on the routed
netlist, the SLVT share is 2.18% (3,377 of 154,870), the macro-edge DRC finds
the same 670 pairs inside the macros and none involving the design's metal,
and the clock report gives 299.9 ps of insertion at SS, with a mean of 289.1
ps and 23.3 ps of skew at the clk port registers.

4 The drc tool row
==================

Both runs' drc checks drew 135 windows of about 11 x 11 um. Read from the
window files, one of them (194.80 to 205.78 um in x, 78.83 to 89.92 um in y)
reaches into a macro, ``u_dcp.u_dyn0``, on the side without pins, and none
covers a macro's pin edge. The command therefore again had nothing to judge
under the M4.S.2 row, and its note cannot tell a mended fault from an empty
sample. The row stays in ``signoff/pending``, and ``make macro-edge-drc``
stands in for it on the whole GDS.

5 Hand-off views
================

``make handoff handoff-readback THREADS=8`` ran afterwards in the same clone.
The manifest says "gathered at commit 4e90509-dirty": the only change in the
tree was ``runs/signoff.csv``, which the run's ``--record`` had renewed. All
six sessions read back with ``check: PASS``. The abstract of each revision has
2,396 signal pins, all in the timing model, and 102 supply shapes. The largest
gaps between the model and the routed block are the same for both revisions,
in ps:

======  ========  ========  ==============  ================
Corner  Setup     Hold      Output, latest  Output, earliest
======  ========  ========  ==============  ================
SS      +4.3      0.0       +1.0            -0.5
TT      +2.9      0.0       +0.8            -0.4
FF      +2.2      0.0       +0.7            -0.3
======  ========  ========  ==============  ================
