narooma_rpl route 8
===================

Eighth run of the top, at commit 667888b, on the routed slice of rpl_slice
route 6. It brings in the supply grid, tap master, edge rows and routing
layers of the grid trial (narooma_rpl IR 1, LVS 1 and DRC 1), and four changes
at the causes of route 7's misses. Figures are estimates (the SRAMs'
typical-only views inside the slices).

.. image:: narooma_rpl_route_8.png
   :width: 30%

1 Causes and fixes
------------------

**Slew on the test nets.** Route 7 had 61 pins over the slew limit at SS in
sign-off, all on the scan enable's nets. The layout tool's timer gives a net
behind a port under case analysis no real slew: it read 151 ps at
``rebuffer19289/A``, where sign-off read 381 ps on the same parasitics, and
where the same timer read 382 ps once ``scan_en`` and ``test_mode`` were
released. The design repair at placement and after the tree now runs with
those ports released. The ECO's rounds on OpenROAD's extraction count the
limits the same way and mend the failing nets by the next stronger driver,
or by a buffer at the middle of the failing loads where the driver is
already the largest. Design repair at that stage was tried first and
replanned 6,664 nets for 463 pins, taking setup from +44.8 to -608.6 ps.

**Setup on u_slice_5's ingress ports.** Route 7's tree left ``u_slice_5``'s
clock pin 20 to 35 ps before the other seven, and its ingress ports missed by
3.6 ps. A slice pin more than 10 ps before the median of the eight now gets a
delay buffer after the tree. In this run the builder left no pin early, so no
buffer went in.

**Hold buffers on the egress ports.** On route 7, 5,143 hold buffers stood
between the slices' egress pins and the ports, up to seven a bit, and 4,661
of them sat on ports that already met the hold margin. The repair pads such
ends. Before each hold repair at the tree and at global route, the egress
ports that meet the margin in every view are now set aside, nets and
buffers alike, and the others are repaired as before.

::

    egress objects kept out of hold repair: 6480

2 Result
--------

The ECO line is on OpenROAD's extraction, the others on the layout tool's
estimates or extraction (ps).

=======================  ============  ===========  ========
Stage                    Setup (SS)    Hold (FF)    Markers
=======================  ============  ===========  ========
Clock tree, repaired     -9.1          +10.0        n/a
Global route, repaired   +15.8         +10.0        n/a
Detailed route, final    +12.7         +8.9         0
ECO                      +5.1          +10.1        0
=======================  ============  ===========  ========

::

    open extraction round 1: setup -38.5 ps, hold 6.7 ps, 235 pins over a limit
    open extraction round 2: setup 5.1 ps, hold 10.1 ps, 6 pins over a limit
    open extraction round 3: setup 5.1 ps, hold 10.1 ps, 3 pins over a limit
    open extraction at the end: setup 5.1 ps, hold 10.1 ps, 0 pins over a limit

The table compares the two routes.

===============================  ================  ================
Figure                           Route 7           Route 8
===============================  ================  ================
Setup at SS (sign-off)           -3.6 ps           +5.8 ps
Hold at FF (sign-off)            +7.6 ps           +10.1 ps
Slew pins over the limit (SS)    61 (381 ps)       0 (318.5 ps)
Hold buffers in the top          10,036            2,285
Hold buffers on egress paths     5,143             0 in the worst
                                                   path of each slice
Core skew, both levels (SS)      54.7 ps           71.7 ps
===============================  ================  ================

``signoff run --only slack,electrical`` passed every item of both checks.
The worst setup path is ``u_control_port.access_addr[11]`` to
``u_registers.response_data[4]`` (+5.8 ps at SS), the worst hold path
``u_registers.data_high[6]`` to ``data_high[9]`` (+10.1 ps at FF).

3 Flat timing
-------------

``make check-flat-timing`` on this pair, both levels on OpenROAD's
extraction, meets every path in both modes at SS and FF: func setup +5.1 ps,
hold +10.1 ps; shift hold +10.1 ps. It fails on 102 port budget margins
(flat slack less the slice's own slack). The egress margins fell from up to
-146.1 ps to -8.2 ps. What remains: ingress setup by up to 17.2 ps and hold
by up to 13.8 ps (the top's port buffers take up to 36 ps against the 25 ps
the budget allows, and the flat reference clock), band outputs' hold by up to
14.7 ps (``occ_write_mask`` and ``cfg_rdata``, the channel registers
capturing after the slice's mean), ``u_slice_4``'s occupancy read by 16.2 ps
(channel registers away from their pins), and the functional scan ports by
up to 81.7 ps against the top's nominal 100 ps.

4 Not checked
-------------

The whole sign-off run of this layout is recorded with the release run. The
slice pin delay step did not act in this run, so its effect was seen only on
route 7's tree in a scratch session (``u_slice_5`` from 175.7 to 203.4 ps at
SS with two buffers). The ECO still pads ends that meet the hold margin.
