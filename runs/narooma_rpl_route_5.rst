narooma_rpl route 5
===================

Fifth run of the top, from synthesis to the ECO stage and GDS, on the routed
slice of rpl_slice route 3, at commit 34af8c1. It is the first top layout that
meets setup and hold at every stage, and the first that went through a whole
sign-off run (see section 3). Stage figures are the flow's own; all figures rest
on the SRAMs' typical-only views inside the slices, so they are estimates.

.. image:: narooma_rpl_route_5.png
   :width: 30%

1 Result
--------

=======================  ============  ===========  ========  ========
Stage                    Setup (SS)    Hold (FF)    Overflow  Markers
=======================  ============  ===========  ========  ========
Placement                +9.6 ps       n/a          n/a       n/a
Clock tree, repaired     +17.4 ps      +9.1 ps      n/a       n/a
Global route, repaired   +7.0 ps       +9.6 ps      0         n/a
Detailed route, final    +21.5 ps      +8.3 ps      n/a       0
ECO                      +7.9 ps       +8.7 ps      n/a       0
=======================  ============  ===========  ========  ========

The top's 7,942 core registers are clocked between 443.2 and 493.6 ps at SS
(mean 454.2 ps); the slice registers, taken as the pin arrival plus the view's
insertion of 300.5 ps, lie 33 to 49 ps after that mean at SS and 4 to 19 ps at
FF, inside the slice's 55 ps output and 30 ps input allowances. The ECO's
rounds gave up 13.6 ps of setup for hold and design rules.

2 Flat timing and skew
----------------------

The flat run (``make check-flat-timing``: both final netlists, the top's
parasitics from its flow and the slice's extracted from its DEF, read into
each instance by path) gave the figures below, in ps.

=========  =======  =====  ======  =====
Run        Setup    Fails  Hold    Fails
=========  =======  =====  ======  =====
func SS    +9.1     0      +21.6   0
func FF    +216.0   0      +8.4    0
shift SS   +567.8   0      +15.9   0
shift FF   +729.8   0      -15.0   1
=========  =======  =====  ======  =====

The one miss is ``core_rst_n`` through the test-mode multiplexer of the reset
synchronizer to ``core_reset_n`` in shift mode, a path that exists only with
test_mode at 1, which the flow does not repair for hold. The port tables
(``ports.txt``) hold 267 ports whose flat slack falls short of their slice
budget, by up to 201.6 ps (``egr_data`` and ``ing_data``); the flat slack of
each of those ports is positive, so the miss is in the split of the budgets,
not in the paths. The worst port of each instance in functional mode at SS is listed below
(excerpt of ``ports.txt``, written by ``scripts/flat_timing.py``; slack is the
flat slack of the port's paths, margin that slack against the slice's budget
for the port, in ps). At FF every instance keeps over 19 ps of hold at its
ports, and the hold margins against the budget lie between -6.3 and -40.4 ps,
most on ``cfg_rdata``.

=========  ================  ====================  ====================
Instance   Worst setup       Worst setup margin    Worst hold (SS)
=========  ================  ====================  ====================
u_slice_0  +29.7 egr_data    -201.6 egr_data       +89.5 ing_data
u_slice_1  +45.2 ing_data    -159.2 egr_data       +89.4 ing_data
u_slice_2  +31.8 ing_data    -185.8 egr_data       +94.7 ing_data
u_slice_3  +9.7 scan_out     -174.0 egr_data       +87.9 ing_data
u_slice_4  +25.6 egr_data    -200.2 egr_data       +82.3 ing_data
u_slice_5  +42.6 egr_data    -183.4 egr_data       +79.4 ing_data
u_slice_6  +31.4 ing_data    -195.3 egr_data       +96.9 occ_write_mask
u_slice_7  +45.3 ing_data    -171.5 egr_data       +89.0 ing_data
=========  ================  ====================  ====================

The core skew across both levels, over 79,518 registers, is
82.5 ps at SS and 71.2 ps at FF (``make check-skew``). The 80 SRAM clock pins
lie between 278.8 and 511.3 ps at SS and are not counted.

3 Sign-off
----------

See ``runs/signoff.csv`` and the README for the whole sign-off run of this
layout.

4 Not done
----------

The test_mode net keeps a slew of up to 1.8 ns at the slice pins after the
ECO: design repair passes over it even with the option for constant ports
(test_mode is under case analysis in both modes), and the cause was not found. The shift-mode
hold miss and the budget split stay open.
