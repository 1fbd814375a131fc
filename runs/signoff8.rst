.. ============================================================================
.. signoff8.rst : sign-off runs 13 and 14, run 27 and round E8
.. ============================================================================

==============================================
Sign-off runs 13 and 14: run 27 and round E8
==============================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran in a clean clone
of commit ``44c9d7a``. The target builds the base from the RTL (run 27),
judges it with the sign-off command (sign-off run 13) and runs the
project's own checks on it, then builds ECO round E8 on the routed base,
judges it (sign-off run 14) and runs the same checks on the revision's
routed netlist.

1 Base, sign-off run 13
=======================

The run ended SIGNOFF OPEN, with 27 checks passed and drc open on the tool
row of the pending list:

::

    OPEN  drc          3 of 4 items passed, 1902 s
            fail rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm'
                 at (60.38, 22.96) in rohc_top, (60.36, 22.96) in rohc_top,
                 (60.38, 20.65) in rohc_top and 13 more; stock blocks have none
                 [open: tool: the deck counts the pin shapes of the kit's SRAM macro ...]
            note: the deck ran on 135 of the die's 672 windows; --seed draws others
    SIGNOFF OPEN rohc_top (not signed off): 27 passed; open: drc

The markers are those of sign-off run 12, at the same place. They lie
between two shapes of the macro's own abstract: an M4 supply bar of
``fakeram_256x128`` ends at x = 60.358 um and the signal pin beside it starts
at 60.382 um, 24 nm away, on each pin track of the macro's pin edge. The
deck on the whole GDS, with pins counted as metal, finds 670 such pairs, all
inside the ten macros, and none without the pins. Earlier layouts passed the
check only where no sampled window fell on a pin edge. ``make
macro-edge-drc`` sets the macro's own pairs apart and judges the rest: it
passes on run 27 and fails on a copy with a wire 30 nm from a pin.

::

    M4.S.2    670 markers inside the macros' own abstract, 0 involving the design's metal
    M4.S.1      0 markers inside the macros' own abstract, 0 involving the design's metal
    macro_edge_drc: PASS

Every other check passed. The project's own checks of the target passed
too: scan shift on the placed and the routed netlist (all 16 chains), the
four-state reset check on the RTL and on the routed netlist, and the SLVT
share (1.87%).

==========================  ==============  ==============  ==========================================
Figure                      Run 19          Run 27          Note
                            (sign-off 12)   (sign-off 13)
==========================  ==============  ==============  ==========================================
setup, func, SS             +29.2 ps        +17.7 ps        at 1085.07 ps (est.)
hold, FF                    +11.8 ps        +9.8 ps         func and shift (est.)
IR drop VDD                 1.59%           0.99%           against 1.5% now, 2% before
IR drop VSS                 --              1.47%           clkbuf_leaf_17__025809_ (231.88, 138.24)
power, TT                   90.7 mW         91.3 mW         on the workload
synthesis cells             126,690         129,353
placed standard cells       151,164         150,851
coverage, lines/branches    98.4/97.0%      98.3/97.1%
mutants, all/control        86.7/95%        86.7/100%       4 survivors
clock skew, port registers  --              17.1 ps         SS, sign-off's measure
==========================  ==============  ==============  ==========================================

Figures marked (est.) depend on paths through the SRAM macros, whose typical
view stands in for SS and FF.

The worst VSS point lies beside a rail stack that lost its V1 level: a scan
flip-flop at x = 233.06 um holds V1 shapes of its own within 30 nm of both
cuts of the VSS stack at 233.16 um, so the finish step left that level out
(six such levels in run 27), and a clock leaf buffer 1.3 um away draws its
current along the rail to the stacks 6 um on either side. Drops of more
than 8 mV on VSS occur only at such points.

2 Revision, sign-off run 14
===========================

Round E8 repaired the base at 1050.06 ps and touched 789 cells, 0.52% of the
base's 150,851 (the goal's count). The run ended SIGNOFF FAIL, with 27
checks passed, drc open on the same tool row, and ir failed on VSS:

::

    FAIL  ir           1 of 2 items passed, 1623 s
            fail drop/VSS: 1.5191 % (at most 1.5), 10.6 mV at clkbuf_leaf_17__025809_ (231.876, 138.24)
    SIGNOFF FAIL rohc_top_eco (not signed off): 27 passed; failed: ir; open: drc

The worst point is the base's, and the revision's clock draws 3.3% more
current there. The miss is listed in ``signoff/pending``. The frozen check
found no change of ports, pins, pin order, outline, logic or clock tree, and
the goals on the period (1.0501 ns) and the touched share passed, and the
equivalence tool proved the revision's netlist equal to the RTL with scan_en
at 0 (``make eco-equiv``, EQUIVALENT). The
project's own checks passed on the revision's routed netlist: scan shift
through all 16 chains, the four-state reset check, the SLVT share (2.33%),
the clock report and ``make macro-edge-drc``. ``make signoff`` therefore
ended with "make signoff failed in: signoff-eco".

==========================  ==============  ==============
Figure                      Run 27          Round E8
                            (sign-off 13)   (sign-off 14)
==========================  ==============  ==============
period                      1085.07 ps      1050.06 ps
setup, func, SS (est.)      +17.7 ps        +26.1 ps
hold, FF (est.)             +9.8 ps         +9.9 ps
IR drop VDD, VSS            0.99%, 1.47%    1.02%, 1.52%
power, TT                   91.3 mW         93.5 mW
SLVT share                  1.87%           2.33%
clock insertion, SS         307.2 ps        307.3 ps
clock skew, port registers  22.8 ps         22.9 ps
mutants, all/control        86.7/100%       86.7/100%
==========================  ==============  ==============

The clock figures come from ``make clock-report`` and ``make
eco-clock-report`` at SS. Both runs wrote their figures to
``runs/signoff.csv`` with ``--record``.

3 Base again, sign-off run 15
=============================

The main line then kept every rail stack whole (run 28, ``run22_28.rst``).
``make signoff-base SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` and ``make
base-checks`` in a clean clone of ``1cf97b0`` built run 28 from the RTL and
judged it:

::

    SIGNOFF PASS rohc_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==============  ==============
Figure                      Run 27          Run 28
                            (sign-off 13)   (sign-off 15)
==========================  ==============  ==============
setup, func, SS (est.)      +17.7 ps        +15.6 ps
hold, FF (est.)             +9.8 ps         +7.3 ps
IR drop VDD, VSS            0.99%, 1.47%    1.01%, 1.41%
power, TT                   91.3 mW         91.3 mW
==========================  ==============  ==============

drc passed: the windows that it sampled this time held no macro pin edge, so
the tool row on M4.S.2 had nothing to judge, and the row stays because the
markers are in every layout. The project's own checks of the target (make
base-checks) had not ended when this record was written, so none is claimed
for run 28. Round E9 was not judged by a full run.

4 Not run or left open
======================

The hand-off set of run 27 and round E8 was not read back in the modem-side
top. Timing
through the SRAM macros was not checked with corner views, which the kit
does not have.
