.. ============================================================================
.. handoff3.rst : hand-off views at the revision's corrected clock
.. ============================================================================

==========================================================
Hand-off 3: views of run 14 and E3 at the corrected clock
==========================================================

``make handoff handoff-readback THREADS=2`` ran in the clean clone that holds
run 14 and round E3, first at commit ``94f22af`` with the revision at
1050.067 ps and 2100.134 ps, and again at commit ``be58cfc`` once the
revision was constrained at 1050.06 ps and 2100.12 ps. Each took about 2
minutes after the views. At ``be58cfc`` the manifest lists the 28 files of
both revisions with the log of the run that made each: the 14 files of the
base carry ``94f22af``, where they were last written, and the 14 of the
revision carry ``be58cfc``, whose ``make eco-signoff`` wrote them again, one
corner a session. The abstract of each revision has the 2,396 signal pins of
the timing model and 102 supply shapes on M9, on the edges and layers of
``handoff2.rst``.

The worst figure of each interface, for the routed block and for the model
that the top reads, is the same as in ``handoff2.rst`` to within 0.1 ps for
both revisions and at both commits, so the table there stands. The largest
gaps between the model and the block, port by port, are listed below in ps,
the same at both commits. All six sessions of each end ``check: PASS``
against the 10 ps limit.

======  ========  ========  ==============  ================
Corner  Setup     Hold      Output, latest  Output, earliest
======  ========  ========  ==============  ================
SS      +4.3      0.0       +1.2            -0.6
TT      +2.9      0.0       +0.8            -0.4
FF      +2.2      0.0       +0.5            -0.4
======  ========  ========  ==============  ================

The views were written from the constraints without the driving cell, one
corner a session, so the FF model carries the FF clock-to-output (238.3 ps
at the AXI outputs, 415.3 ps at the uplink outputs). No worst path of an
interface starts or ends at an SRAM. The views are not committed.
