narooma_rpl route 10
====================

Tenth run of the top, at commit e9ebbf7, on the same routed slice as route 9
(rpl_slice route 7). Every top stage up to the final one is route 9's, byte
for byte (the stage hashes did not change); only the ECO stage is new. Its
aim is the flat check's port budgets: 80 port groups short of budget set 2
on route 9 (run narooma_rpl flat 4), with every flat path met. Figures are
estimates (the SRAMs' typical-only views inside the slices).

.. image:: narooma_rpl_route_10.png
   :width: 30%

1 Cause
-------

The top was placed, routed and repaired on the slice views, which give the
slice's real timing. Where a slice had slack to spare at a port, the top took
it, and the flat check, which asks the top's part of each path to stay
within the budget, found the group short although the path met. The three
largest classes of route 9, read from its flat paths:

- Band outputs' hold (``cfg_rdata``, ``occ_write_mask``), up to -29.0 ps at
  SS: the channel register sits at the slice pin with no delay between (0.1
  ps of wire on ``u_slice_4/cfg_rdata[1]``), and its clock arrives 28 ps
  after the slice's mean register arrival at SS and 42 ps at FF. The top
  met hold there by 131.5 ps at SS on the real launch.
- Ingress setup, up to -11.4 ps (``u_slice_6``): the top alone counted its
  port budgets from the register nearest the mean of its own registers,
  while flat timing counts from the mean over every register of the die. At
  FF the two reference registers stood 13.8 ps apart (329.5 against 315.7
  ps on the egress path of ``u_slice_6``), at SS 2.9 ps. The view's arcs
  themselves agreed with flat timing within 0.4 ps on that path.
- ``u_slice_6``'s clock pin: 9.8 ps before the median of the eight at SS and
  10.0 ps at FF on the extracted wires, inside the clock step's 10 ps window
  on placement estimates. No shift of one slice's clock alone could close
  both its band outputs' hold and its ingress hold (the needed shifts of
  each instance were computed from the flat margins and did not overlap).

2 Fix
-----

The ECO stage now repairs in two budget scenes beside the functional and
shift scenes (``flow/narooma_rpl/budget_scenes.tcl``, specification, section
7.2.3):

- Each path through a slice pin carries a margin equal to the slice's own
  slack at that port and corner, under its own constraints on OpenROAD's
  extraction of its routed layout (new stages ``0_slack_SS`` and
  ``0_slack_FF``, ``flow/abstract/port_slack.tcl``). These slacks equal
  those of the flat check's slice run at every port to 0.01 ps.
- The top's own port budgets count from the top register nearest the die's
  mean arrival, which the scene estimates from each slice's clock pin
  arrival, register count (8,689) and mean insertion (243.3 ps at SS, 152.6
  ps at FF).
- A slice clock pin more than 5 ps before the median of the eight at SS on
  the extracted wires gets a delay buffer first, routed at once and taken
  back if the router leaves a marker (``flow/narooma_rpl/slice_clock_eco.tcl``).
  Here ``u_slice_6`` got one.

Four trials were judged by the flat check; each reran only the ECO stage
(19 to 30 minutes on 4 threads). Trial 2 was run again in a scratch clone
beside trial 4 and gave the same figures.

=====  ==============================================  ==============  ========================================
Trial  Change                                          Top setup (SS)  Flat check
=====  ==============================================  ==============  ========================================
1      Budget scenes, hold guard 5 ps on every port    -5.3 ps         18 misses, all setup at SS, up to 5.7 ps
2      and the slice clock step on extracted wires     +11.3 ps        7 misses: egress setup up to 6.2 ps,
                                                                       ``egr_ready`` 0.2 ps
3      and the hold guard on band outputs only         +11.3 ps        14 misses: ingress hold at SS up to
                                                                       3.9 ps, egress setup up to 6.4 ps
4      and guards by port group (adopted)              +11.2 ps        1 miss: ``u_slice_3/egr_ready`` setup
                                                                       by 0.04 ps
=====  ==============================================  ==============  ========================================

In trial 1 the budget scene at SS kept ``u_slice_6``'s ingress ends at
-14.3 ps, which no port buffer could reach, and the setup repair of rounds 2
and 3 was taken back whole because it ended worse than it began; the top's
own path ``u_control_port.access_addr[10]`` to
``u_registers.response_data[27]`` stayed at -5.3 ps. With ``u_slice_6``'s
clock buffered (trial 2) no repair was taken back.

The guards of trial 4 come from the difference between each budget scene
and flat timing, pin by pin over the eight instances, on the trial 1 and
trial 3 layouts: the scenes read the ingress inputs' hold 4.8 to 5.8 ps
better at SS, the band outputs' hold up to 5.2 ps better, ``egr_ready`` 2 to
3 ps better, the egress outputs' setup at SS 1 to 6.6 ps better on six
instances (worse on two) and their hold at FF 2 to 11 ps worse, and the ingress inputs'
setup 3.5 to 4.5 ps worse on every instance. The egress outputs' differences
change from instance to instance with the reference register, since the
common clock path that each path shares with it is credited back. Trial 4
takes 5 ps of hold guard on every port but the egress outputs, 7 ps of
setup guard on the egress outputs and -4 ps on the ingress inputs' setup.

3 Result
--------

All figures are the flow's, on OpenROAD's extraction (ps).

===============================  ================  ================
Figure                           Route 9           Route 10
===============================  ================  ================
Setup at SS                      +4.9              +11.2
Hold at FF                       +7.9              +7.9
Budget scene SS, setup / hold    n/a               -3.8 / +5.0
Budget scene FF, setup / hold    n/a               +6.0 / -0.0
Pins over a limit                0                 0
Router markers                   0                 0
Hold buffers (by name)           4,173             5,708
Top cells (no fill or taps)      49,130            50,666
Standard-cell area               7,327 um2         7,445 um2
ECO stage time                   24.8 min          29.7 min
===============================  ================  ================

The budget scene's setup at SS stays short on the ingress inputs of
``u_slice_2`` and ``u_slice_3`` (-3.8 ps with the guard of -4 ps), where
flat timing reads them met. The hold buffers are counted by instance name in
both final DEFs (route 9's record counted 4,222 by another pattern). Flat
timing of this layout is run record narooma_rpl flat 5.

4 Sign-off
----------

The whole sign-off run of this layout (``signoff run signoff/narooma_rpl.toml
-j 6 --record``, 126 minutes beside CI and the own checks) gave SIGNOFF PASS
with 29 checks passed, its figures in ``runs/signoff.csv``.

=============================  ==================  ==================
Figure                         Route 9             Route 10
=============================  ==================  ==================
Setup at SS                    +3.8 ps             +10.0 ps
Hold at FF                     +7.9 ps             +7.9 ps
Power at TT, workload          399.3 mW            399.4 mW
Static IR drop, VDD / VSS      1.79%               1.79% / 1.68%
Coverage, lines and branches   98.9%, 98.6%        98.9%, 98.6%
Mutants, all and control       100%, 100%          100%, 100%
Standard-cell area             7,326.5 um2         7,444.7 um2
Wire length                    1.001 m             1.003 m
=============================  ==================  ==================

Timing, power and IR drop are estimates. The coverage run left the same
seven lines and branches uncovered as route 9's; one control mutant was set
aside by sign-off's rule and the other 20 were caught. The drc check ran on
549 of the die's 2,744 windows, as sign-off draws them. A clean clone of
5b08a8d ran CI with 20 steps passed in 83.8 minutes, and its ECO stage wrote
a DEF byte-identical to this one.

5 Not checked
-------------

The budget scenes steer only the ECO. The earlier stages still place, build
the tree and repair without them, so a later change of the slice or the top
can leave the ECO more to do than here. The guards were measured on these
layouts alone. The last miss (``u_slice_3/egr_ready``, 0.04 ps) was not
attempted: its port buffer is already the one the repair settled on, and the
slice's pin is 3.0 ps before the median, inside the clock step's window.
