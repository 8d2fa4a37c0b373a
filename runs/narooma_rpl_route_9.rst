narooma_rpl route 9
===================

Ninth run of the top, at commit 98e5970, on the routed slice of rpl_slice
route 7 (the RTL with the word check at the head). The top's RTL, constraints
and flow are those of route 8 but for one ECO step, below. Figures are
estimates (the SRAMs' typical-only views inside the slices).

.. image:: narooma_rpl_route_9.png
   :width: 30%

1 Cause and fix
---------------

The first run on the new slice views ended its ECO with one pin over the slew
limit on OpenROAD's extraction:

::

    open extraction round 3: setup 4.5 ps, hold 7.9 ps, 1 pins over a limit
    limit repair step 3: 1 of 1 drivers made stronger or split, 0 pins not found
    open extraction at the end: setup 4.9 ps, hold 7.9 ps, 1 pins over a limit

    limit_split67887/A    320.00  455.55 -135.55 (VIOLATED)

The pin is the input of a buffer that the limit repair had put on a scan
enable branch. ``rebuffer4835`` (``BUFx24_ASAP7_75t_R``, the largest buffer)
sits in the band at y = 469.5 um and drives 22 scan enable pins of
``u_channel_4`` and that buffer, 233 um away at y = 236.0 um. Once the driver
has the largest cell, the repair moves the failing loads onto a buffer placed
among them, so the buffer's input stays at the end of the same wire.

The ECO now ends with one more step for such loads: each gets a repeater
halfway between its driver and itself, the changed nets are routed again, and
the step is taken back if the router leaves a marker. It was first tried on
the routed database, then made part of the ECO stage.

::

    limit repeater for limit_split67887/A at (13.7, 352.9) um
    open extraction after the repeaters: setup 4.9 ps, hold 7.9 ps, 0 pins over a limit

2 Result
--------

The ECO line is on OpenROAD's extraction, the others on the layout tool's
estimates or extraction (ps).

=======================  ============  ===========  ========
Stage                    Setup (SS)    Hold (FF)    Markers
=======================  ============  ===========  ========
Clock tree, repaired     +1.6          +10.0        n/a
Global route, repaired   +7.2          +8.8         n/a
Detailed route, final    +5.6          +7.9         0
ECO                      +4.9          +7.9         0
=======================  ============  ===========  ========

The clock step put delay buffers ahead of the clock pins of ``u_slice_0``,
2 and 4, which the tree reached more than 10 ps before the median of the
eight. In route 8 it put none.

===============================  ================  ================
Figure                           Route 8           Route 9
===============================  ================  ================
Setup, flow's ECO line           +5.1 ps           +4.9 ps
Hold, flow's ECO line            +10.1 ps          +7.9 ps
Pins over a limit, ECO line      0                 0
Hold buffers in the top          2,334             4,222
Top cells (no fill or taps)      49,181            49,122
ECO stage time                   n/a               24.8 min
===============================  ================  ================

Hold buffers are counted by instance name in both final DEFs. The shift-mode
hold of the routed database before the ECO was -16.1 ps at FF on 60 ends,
which the ECO's repair mended. Where the other hold buffers came from was not
examined.

3 Sign-off
----------

The whole sign-off run of this layout (``signoff run signoff/narooma_rpl.toml
-j 6 --record``, 135.6 minutes beside CI and the own checks) gave SIGNOFF PASS
with 29 checks passed, its figures in ``runs/signoff.csv``.

=============================  ==================  ==================
Figure                         Route 8 (release)   Route 9
=============================  ==================  ==================
Setup at SS                    +5.8 ps             +3.8 ps
Hold at FF                     +10.1 ps            +7.9 ps
Power at TT, workload          400.9 mW            399.3 mW
Static IR drop, worst rail     1.81%               1.79%
Coverage, lines and branches   98.7%, 98.6%        98.9%, 98.6%
Mutants, all and control       90.0%, 100%         100%, 100%
Synthesized top cells          31,144              30,475
=============================  ==================  ==================

The worst setup path is ``egr_ready[6]`` to ``u_slice_6/egr_ready``
(+3.8 ps at SS), the worst hold path ``u_channel_0.skid_request[20]`` to
``u_channel_0.cfg_rdata[11]`` through the scan input (+7.9 ps at FF). Timing,
power and IR drop are estimates. The drc check ran on 549 of the die's 2,744
windows, as sign-off draws them. Flat timing of this pair is run record
narooma_rpl flat 4.

4 Not checked
-------------

Whether the repeater step is needed again after a later change is not known;
it acted on one pin here. The hold buffers added over route 8 were not
traced to their cause.
