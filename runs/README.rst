.. ============================================================================
.. README.rst : table of layout and sign-off runs of rohc_top
.. ============================================================================

======================
ROHC engine: run table
======================

1 Runs
======

Every layout run of ``rohc_top`` that decided something is listed below. The
slacks are the flow's own reports at the slow corner (SS) with OCV and
uncertainty, at 1085.069 ps (the ECO rounds at 1050.069 ps, round E3
again at 1050.06 ps with the same figures, and rounds E4 to E11 at 1050.06 ps), and the hold figure is
the worse of SS and FF. Overflow is the number of global-route edges over the
adjusted capacity (from run 7 on, all of them with free tracks left), and DRC
is the router's count after detailed routing. Area is the standard-cell area
placed at global placement.

=====  ==============  ======  ==========  ==========  ========  ========  =====  ============
Run    Stage reached   Depth   WNS (ps)    TNS (ps)    Hold      Overflow  DRC    Area (um2)
=====  ==============  ======  ==========  ==========  ========  ========  =====  ============
1      GDS             4       +52.8       0           +1.8      --        0      21,816
2      GDS             2       +44.9       0           +2.8      18        0      19,524
3      GDS             2       +31.0       0           +3.0      --        0      19,492
4      GDS             2       +44.9       0           +5.7      3         0      19,594
5      GDS             2       +41.3       0           -4.0      --        --     19,594
6      GDS             2       +38.7       0           -2.9      --        --     19,594
7      GDS             2       +38.7       0           +15.0     19        0      19,594
8      GDS             2       +45.3       0           +17.1     11        0      19,547
9      GDS             2       +26.3       0           +10.8     21        0      19,583
10     GDS             2       +23.2       0           +8.3      21        0      19,583
11     GDS             2       +36.8       0           +12.0     --        0      --
12     GDS             2       +34.8       0           +12.3     --        0      --
13     GDS             2       +34.4       0           +12.1     18        0      19,638
14     GDS             2       +25.5       0           +11.8     11        0      19,629
E1     GDS (ECO)       2       +19.4       0           +10.1     --        0      --
E2     GDS (ECO)       2       +20.0       0           +10.8     --        0      --
E3     GDS (ECO)       2       +20.0       0           +10.2     --        0      --
15     GDS             2       +20.8       0           +12.1     10        0      20,041
E4     GDS (ECO)       2       +18.4       0           +10.4     --        0      --
16     GDS             2       +31.8       0           +11.6     17        0      19,983
E5     GDS (ECO)       2       +19.9       0           +10.2     --        0      --
17     GDS             2       +11.7       0           +12.2     27        0      20,026
18     GDS             2       +26.8       0           +10.7     16        0      20,075
E6     GDS (ECO)       2       +19.2       0           +10.5     --        0      --
19     GDS             2       +21.6       0           +12.1     14        0      20,212
E7     GDS (ECO)       2       +19.7       0           +10.1     --        0      --
20     GDS             2       -18.4       -489.3      +10.0     19        0      20,231
21     GDS             2       +34.4       0           +12.1     15        0      20,483
22     GDS             2       -16.8       -51.3       +12.1     35        --     20,733
23     GDS             2       -18.4       -59.5       +12.1     --        --     --
24     GDS             2       +5.7        0           +12.4     --        --     --
25     GDS             2       +24.5       0           +12.2     25        0      20,486
26     GDS             2       +25.6       0           +12.2     --        --     --
27     GDS             2       +8.3        0           +12.3     12        0      20,529
E8     GDS (ECO)       2       +19.0       0           +10.1     --        0      --
28     GDS             2       +7.5        0           +12.2     12        0      20,529
E9     GDS (ECO)       2       +20.0       0           +10.1     --        0      --
29     GDS             2       +15.5       0           +12.1     12        0      20,925
E10    GDS (ECO)       2       +18.4       0           +10.1     --        0      --
30a    GDS             2       -160.5      -116,867    +10.1     --        --     --
30b    global route    2       -33.2       -976.3      -12.5     --        --     --
30c    GDS             2       -11.0       -76.8       +12.3     --        --     --
30d    GDS             2       -32.6       -5,296.6    +10.8     --        --     --
30     GDS             2       +7.0        0           +12.2     38        0      20,476
E11    GDS (ECO)       2       +18.4       0           +10.1     --        0      --
=====  ==============  ======  ==========  ==========  ========  ========  =====  ============

The records below give the cause and the decision of each run. Sign-off runs
of the command ``signoff`` are recorded in ``signoff.csv`` and in their own
records.

2 Records
=========

* run1.rst: first layout of the whole RTL, window depth 4
* run2.rst: window depth 2 and the decompressor brought within the cycle
* signoff1.rst: first full sign-off run, on run 2
* run3_4.rst: port buffers kept through repair, from a clean checkout
* signoff2.rst: full sign-off run on run 4, from a clean checkout
* run5_6.rst: port nets held, and hold repaired with more margin
* run7_10.rst: hold repair on the routed database, the supply grid at 6 um,
  scan chains kept on one clock gate, and hold at FF in a session of its own
* signoff3.rst: full sign-off runs on run 10 (base, from a clean checkout) and
  on its ECO
* eco1.rst: the ECO round to 952.32 MHz on run 10
* eco2.rst: the ECO rounds on runs 13 and 14 (E2, E3)
* signoff4.rst: full sign-off runs on run 14 (base, sign-off run 4) and on
  round E3 (sign-off run 5), both from clean checkouts
* handoff2.rst: both revisions' hand-off views of run 14 and round E3, read
  back in a modem-side top
* signoff5.rst: full sign-off runs on round E3 at the corrected clocks
  (sign-off runs 6 and 7), and the base's run at the release commit
* handoff3.rst: the hand-off views again with the revision at the corrected
  clocks
* handoff1.rst: both revisions' hand-off views, read back in a modem-side top
* run11_14.rst: cut rules of the grid, scan chains ordered by clock leaf,
  stack cuts taken out beside the cells' own V1, and the frozen outline
* signoff6.rst: the release runs, the base with the release bars (sign-off
  runs 8 and 10) and the revision with the release bars (sign-off run 9)
* run15_16.rst: the base after the TS_SCALED fixes of the decompressor (runs
  15 and 16), their ECO rounds (E4, E5) and the trial layout of the
  TS_OFFSET fix
* run17_18.rst: the seed of a repair that divides, rows never written and
  reserved modes (runs 17 and 18), and ECO round E6
* run19.rst: TS_OFFSET after a repair by the previous reference (run 19), and
  ECO round E7; runs 20 and 21, the trials of a 32-bit offset shift, are
  recorded in ``studies/offset/shift32.rst``
* signoff7.rst: the main line's base runs, sign-off run 11 on run 18
  (stopped) and sign-off run 12 on run 19 (drc M4.S.2)
* run22_28.rst: the protocol fixes, their timing, the root buffer's place
  for the IR-drop share and the narrowed seed hold (runs 22 to 27), ECO
  round E8, and the stacks kept whole (run 28, round E9)
* signoff8.rst: ``make signoff`` on both revisions from a clean checkout,
  sign-off runs 13 (run 27) and 14 (round E8), with the M4.S.2 markers traced
  to the SRAM macro's own abstract
* run29.rst: the STATIC-NACK fix (run 29), cells kept off rail stacks through
  legalizing, and ECO round E10 without buffering
* signoff9.rst: ``make signoff`` on run 29 and round E10 from clean checkouts
  (sign-off runs 16 and 17, neither ended), the own checks and the hand-off
  read-back
* signoff10.rst: ``make signoff`` on run 29 and round E10 alone from a clean
  checkout (sign-off runs 18 and 19, both SIGNOFF PASS), the own checks, the
  drc sample and the hand-off read-back
* run30.rst: the decompressor's class-based hold and small step, the trials
  of the small step (runs 30a to 30d) and synthesis at high effort (run 30),
  and ECO round E11
* signoff11.rst: ``make signoff`` on run 30 and round E11 from a clean
  checkout (sign-off runs 20 and 21, both SIGNOFF PASS), the own checks, the
  drc sample and the hand-off read-back

The seed-path studies of the decompressor, each a patch to the released
tree, have their records in ``studies/seed/``.

3 Pictures
==========

The pictures are generated and committed with the runs that made them.
``runN_layout.png`` comes from ``make picture`` (``scripts/layout_picture.py``
on the final GDS: standard-cell area, macros, pins enlarged on their edges,
the clock entry marked and the M9 straps faint; runs 2 to 9 show M6 and M7
wires from an earlier version of the script), and ``runN_congestion.png``
from ``make congestion-picture`` (``scripts/congestion_picture.tcl``, the
global-route congestion map of the clock tree's database).
