narooma_rpl route 6
===================

Sixth run of the top, from synthesis to the ECO stage and GDS, at commit
1201268, on the routed slice of rpl_slice route 5 (one-pick scheduler, SRAM
clock attach of rpl_slice route 4, budget set 2). It closes four classes that
the sign-off of route 5 left open: the flow read its own timing 42 ps better
than sign-off, the register file missed setup, ``test_mode`` broke the slew
limit at the slice pins, and shift-mode hold had no margin. All figures rest
on the SRAMs' typical-only views inside the slices, so they are estimates.

.. image:: narooma_rpl_route_6.png
   :width: 30%

1 Flow against sign-off timing
------------------------------

On the layout of route 5 the flow's ECO read +7.9 ps at SS and sign-off read
-34.7 ps. The same path was timed in one session of the layout tool on both
parasitic files:

============================================  ==========  ==========
Parasitics, same layout, same session          Slack       Arrival at
                                                           ``_36283_``
============================================  ==========  ==========
Layout tool's extraction                      +55.5 ps    1072.5 ps
OpenROAD's extraction (sign-off's SPEF)       -42.9 ps    1143.2 ps
============================================  ==========  ==========

Over 12,094 nets the sign-off SPEF carries 0.94 times the layout tool's
capacitance at the median, but the long wires over the slices carry about
10% more (``net20483``: 32.5 fF against 29.4 fF). Resistance agrees within
2%. Via resistance was missing from the tool's extraction (the technology LEF
has none), but adding it moved no path by a tenth of a ps. None of the tool's
extraction options or older engines came within 3% on the long wires. The
ECO now repairs on OpenROAD's extraction after its own rounds, and its final
SPEF comes from that extractor (tools/README.rst). On the next layout the flow
read -41.7 ps and sign-off -41.5 ps on the same endpoint, and the remaining
gap between the two timers is one AO332 arc (8 ps, flow slower).

2 Register file setup
---------------------

The miss of route 5 ran from ``u_control_port.access_addr`` through the
write decode to ``u_registers.data_low``. With the decode registered at the
start of an access, the next ECO on OpenROAD's extraction missed by 41.7 ps on
29 endpoints from ``u_channel_3.cfg_rvalid`` to ``u_registers.data_high``, the
response of the farthest slice across four slice heights. Registering the
selected response in the band closed both (specification, section 10).

3 Slew of the test nets
-----------------------

``test_mode`` reached the eight slice pins at up to 2.17 ns at SS (201 pins
over the limit), and the slice reads no ``test_mode``. The port was removed
from the slice, and ``scan_en`` gets an explicit chain of one BUFx4 beside
each slice pin on its band side, found by query after global placement and
held from repair (``flow/narooma_rpl/test_nets.tcl``). Sign-off's electrical
check on the next layout found no pin over a limit; its only failing item was
the pending row, which nothing failed under any more.

4 Shift-mode hold
-----------------

The tree, global-route and ECO stages now load the shift constraints as a
second mode with a scene at each corner, so hold repair covers both modes, and
the core reset input keeps 25 ps more hold in the flow's shift mode for the
flat reading (flat -15.0 ps at FF on route 5).

5 Result
--------

The stages of this run read as below (ps; the ECO line is on OpenROAD's
extraction, the others on the layout tool's estimates or extraction).

=======================  ============  ===========  ========  ========
Stage                    Setup (SS)    Hold (FF)    Overflow  Markers
=======================  ============  ===========  ========  ========
Placement                +46.2         n/a          n/a       n/a
Clock tree, repaired     +10.2         +10.0        n/a       n/a
Global route, repaired   +7.7          +9.0         1         n/a
Detailed route, final    +13.3         +8.8         n/a       0
ECO                      +3.8          +7.5         n/a       0
=======================  ============  ===========  ========  ========

The ECO's first round on OpenROAD's extraction met hold (3.2 to 7.5 ps) and
left setup at +3.9 ps, under its 5 ps aim; the later rounds found nothing more
to gain. Shift-mode hold reads +7.5 ps at FF and +21.4 ps at SS. An earlier
version of the rounds routed the changed nets into a knot of four markers at
the west end of a channel; a round that leaves markers after its nets are
routed again is now taken back whole.

6 Not done here
---------------

The top's static IR drop and its DRC on the mended GDS were not judged in this
run, and no whole sign-off run of this layout was made; the top's figures in
``signoff.csv`` are those of route 5.
