.. ============================================================================
.. signoff5.rst : sign-off runs of the revision at the corrected clock
.. ============================================================================

========================================================
Sign-off runs 6 and 7: round E3 at the corrected clock
========================================================

Both runs judge round E3 on run 14 against ``signoff/rohc_top_eco.toml``,
each from a clean clone that took a copy of run 14 and rebuilt the round with
``make eco-signoff SIGNOFF_FLAGS=--record``. Run 6 ran at commit ``94f22af``
with the revision's clocks at 1050.067 ps and 2100.134 ps, and run 7 at
commit ``be58cfc`` with 1050.06 ps and 2100.12 ps.

1 Sign-off run 6, 1050.067 ps
=============================

The run ended SIGNOFF FAIL after 184 minutes, again on the goal on the
period alone, with the same 28 checks passed as sign-off run 5:

::

    PASS  lock, size, design, structure, placement, grid, crossings,
          frozen (6 of 6), coverage, lvs, macros, equiv, electrical,
          parasitics, slack (36 of 36), corners, bench, power, routing, ir,
          gatesim (22 of 22), rtl, drc (3 of 3), mutants, exceptions, clocks,
          constrained, sdc
    FAIL  goals        6 of 7 items passed
            fail period_ns: 1.0501 (at most 1.0501)
    figures: period_ns=1.0501 setup_slack_ns=0.024733 hold_slack_ns=0.008143
             power_mw=91.602 eco_touched_share=0.0019444
    SIGNOFF FAIL rohc_top_eco (not signed off): 28 passed; failed: goals

The report gives the period figure as 1.05007 ns. The command reads the
period to six digits, so 1050.067 ps is taken as 1050.07 ps, which is over
the goal of 1050.0672 ps, the period of 952.32 MHz. The revision is now
constrained at 1050.06 ps and 2100.12 ps, 7 fs and 14 fs below the periods,
which the command reads exactly. The goal stays at 1050.0672 ps.

``make eco`` at 1050.06 ps gave the same round as at 1050.067 ps: SS setup
-9.5 ps before and +20.0 ps after, hold at FF alone +10.2 ps, 279 touched
cells and 994 nets routed again.

The other figures of run 6 equal those of sign-off run 5 to within 0.01 ps:
setup +24.7 ps at SS (``u_cmp.u_divider.stage_triple[6][0]`` to
``u_cmp.u_divider.quotient[0]``), hold +8.1 ps at FF on ``cmp_in_side[31]``,
IR drop 1.47% on VDD at the clock root buffer and 1.17% on VSS, power
91.6 mW at TT on the workload.

2 Sign-off run 7, 1050.06 ps
============================

The run ended SIGNOFF PASS after 153 minutes of ``make eco-signoff`` with 8
jobs, the round, its views, the touch count and the equivalence proof
included:

::

    PASS  lock, size, grid, design, macros, structure, placement, bench,
          coverage, crossings, equiv, frozen (6 of 6), parasitics,
          electrical, slack (36 of 36), corners, lvs, power, ir, routing,
          gatesim (22 of 22), drc (3 of 3), mutants, rtl, exceptions, clocks,
          constrained, sdc, goals (7 of 7)
    N/A   antenna, rebuilt, levels, faults, record
    figures: period_ns=1.0501 setup_slack_ns=0.024726 hold_slack_ns=0.008143
             power_mw=91.602 eco_touched_share=0.0019444
             bench_rate_dcp_cycles_per_header=4.387
    SIGNOFF PASS rohc_top_eco: 29 passed; not applicable: antenna, rebuilt,
                 levels, faults, record

The report gives the period figure as 1.05006 ns. The worst items of the
slack check:

::

    setup/func/SS   +24.7 ps  u_cmp.u_divider.stage_triple[6][0] -> u_cmp.u_divider.quotient[0]
    hold/func/FF    +8.1 ps   cmp_in_side[31] -> u_cmp.s1_side[31]
    hold/func/SS    +25.8 ps  u_dcp.s5_rows[33] -> u_dcp.s5_rows[65]
    output_hold/FF  +53.1 ps  u_axi.axi_bresp[0] -> axi_bresp[0]

The IR check gives 1.47% (10.3 mV) on VDD at the clock root buffer and 1.17%
(8.18 mV) on VSS in the feedback FIFO, the power check 91.6 mW at TT on the
workload, coverage 98.4% of lines and 97.0% of branches, and mutants 26 of 30
and 19 of 20 in control, with the survivors of sign-off run 4. The bench
check ran the new streams of the rate run (the rate figure 4.387 is the seed
stream's, a listed miss). The drc check ran its deck on 135 of the 672
windows and found no marker beyond the rules that stock blocks break.
``runs/signoff.csv`` holds the revision's rows from this run.

3 The base at the release commit
================================

``make signoff SIGNOFF_FLAGS=--record`` on the base was started beside run 6
in a second clean clone of ``94f22af`` with a copy of run 14, twice, with 3
jobs. Both times the two sign-off processes and their tools together took
more than 42 of the machine's 47 GB within the first 20 minutes, and the
base's run was stopped to keep run 6 alive. A third start, after run 6, was
stopped to give the machine to run 7. The base's last full run is therefore
sign-off run 4 at ``8917c00`` (``signoff4.rst``). Between that commit and
``be58cfc`` the base's RTL, constraints, layout scripts and sign-off
configuration are unchanged, apart from a TT session added to the clock
report. The bench gained counterexample P16 and a seed
stream in its rate run, which count only with ``+known_misses``, and the
sign-off command's design and bench checks pass with them (15 of 15 items),
as do its coverage and mutants checks (98.4% and 97.0%, 26 of 30 and 19 of
20), each run with ``--only``.
