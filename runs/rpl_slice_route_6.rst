rpl_slice route 6
=================

Sixth run of the slice to GDS, at commit 667888b. Everything up to the fill
stage is route 5's; only the ECO changed. Figures rest on the SRAMs'
typical-only views, so they are estimates.

.. image:: rpl_slice_route_6.png
   :width: 60%

1 Cause
-------

The whole sign-off run of route 5 failed on one pin, ``_57572_/B1``, at
327.8 ps against the 320 ps slew limit at SS. The ECO had judged the limits on
the layout tool's own extraction, which read that pin under the limit.
Sign-off extracts with OpenROAD's extractor.

2 Fix
-----

The ECO now ends with rounds on OpenROAD's extraction of the current layout,
as the top's ECO does. Each round counts setup, hold and the pins over a slew
or load limit. The drivers of the failing nets take the next stronger cell,
and the rounds route the changed nets again. A round ends the repair once it
lands within 1 ps of the margins (5 ps setup, 8 ps hold), since a first try
with an exact margin put 815 hold buffers in for one end 0.02 ps short and
took over 15 minutes to route.

::

    open extraction round 1: setup 23.4 ps, hold 4.1 ps, 1 pins over a limit
    limit repair step 1: 1 of 1 drivers made stronger or split, 0 pins not found
    open extraction round 2: setup 23.3 ps, hold 7.9 ps, 0 pins over a limit
    router violations 0, open or unrouted nets 0

3 Result
--------

The table compares the sign-off timing and limits of both routes.

========================  ==================  ==================
Figure                    Route 5             Route 6
========================  ==================  ==================
Setup at SS (sign-off)    +18.9 ps            +18.8 ps
Hold at FF (sign-off)     +4.2 ps             +10.7 ps
Slew pins over the limit  1 (327.8 ps)        0
Router markers            0                   0
ECO stage time            n/a                 11.3 min
========================  ==================  ==================

``signoff run --only slack,electrical`` passed both checks (36 and 13 items).
The hold margin on OpenROAD's extraction also keeps room for flat timing,
where hold inside a block reads a few ps worse than alone.

4 Not checked
-------------

This record holds only the slack and electrical checks; the whole sign-off
run of this layout is recorded with the release run. The slice keeps 9,449
hold buffers of 59,793 cells. Whether its own hold repair pads ends that
already meet the margin, as the top's did, was not examined.
