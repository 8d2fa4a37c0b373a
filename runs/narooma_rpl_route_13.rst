narooma_rpl route 13
====================

Thirteenth run of the top, on rpl_slice route 8, with a port path step in
the ECO (commit 3ee6b2e). Every stage before the ECO is that of route 12 and
gave the same files; the ECO is new. The layout recorded here is that of
commit 3ee6b2e. Figures are estimates (the SRAMs' typical-only views inside
the slices).

.. image:: narooma_rpl_route_13.png
   :width: 30%

1 Cause
-------

Flat timing of route 12 (run record narooma_rpl flat 7) left 15 slice port
groups short of budget set 2 in setup at SS, and the ECO's budget scene at SS
stayed at -27.0 ps on ``egr_data[1130]`` through all three of its rounds.
The following was read from route 12's layout and paths:

- ``egr_data[1130]`` (``u_slice_4/egr_data[106]``) ran through six SLVT
  BUFx6f hold buffers (93 ps on the late path at SS, 47 ps on the early path
  at FF), put in by hold repair on
  the global routes, when the clock pins of ``u_slice_2``, ``u_slice_4`` and
  ``u_slice_6`` stood 13 to 16 ps before the other five at FF. The ECO later
  buffered those pins on the extracted wires, and flat timing read 52 ps of
  hold to spare at FF on the same bit. The rounds' setup repair removed no
  buffer, and with its worst end held there it resized 128 cells in the
  first round, 4 in the second and none in the third, and left 1,063 ends of
  the scene failing.
- The scan outputs of ``u_slice_6`` and ``u_slice_7`` and ``wgt_weight[119]``
  of ``u_slice_0`` ran through strings of BUFx2 repeaters (up to 97 ps for
  one of them), which the same rounds did not reach.
- 1,619 of the ingress port buffers were BUFx2, RVT or LVT (31 to 38 ps on
  the worst bits), and after placement 635 of the 2,216 buffers on the
  ``ing_`` port nets stood more than 1 um along the edge from their port, 82
  of them more than 4 um.

2 ECO trials
------------

Each trial reran only the ECO stage in a scratch clone with route 12's build,
followed by ``make check-flat-timing``.

=========================================  ===========  ===========  ===========
Figure                                     Route 12     Trial 1      Route 13
=========================================  ===========  ===========  ===========
Ingress port buffers to SLVT BUFx3         no           1,619        1,619
Ingress port buffers put level with port   no           no           556
Hold buffers taken out                     0            26           26
Budget scene at SS, setup after rounds     -27.0 ps     -7.6 ps      -6.7 ps
Short port groups in flat timing           15           2            0
Worst ``ing_data`` margin                  -18.7 ps     -2.0 ps      +4.1 ps
=========================================  ===========  ===========  ===========

In trial 1 the six ingress bits still short (by up to 2.0 ps, in
``u_slice_0`` and ``u_slice_4``) had their port buffer 7 to 8 um from the
port, and arrived about 11 ps after the bits whose buffer stood at its port
(2.2 to 3.0 fF on the port net and 19 to 22 ps through the buffer, against
0.7 fF and 16.5 ps). Route 13 adds the placement. The hold buffers went in
five passes (6, 6, 6, 6 and 2); in each pass 38 chain heads stood on paths
with less than 15 ps of setup in some scene, and the others among them had
no hold to spare in some scene. The step does not print which chains lost
buffers. A timing probe of the same step on route 12's finished layout,
without routing, took out 14 and brought ``egr_data[1130]``'s setup in the
budget scene at SS from -27.0 to +17.9 ps.

3 Result
--------

The flow's figures on OpenROAD's extraction, beside route 12's:

==================================  ==================  ==================
Figure                              Route 12            Route 13
==================================  ==================  ==================
Setup at SS, core_clk               +13.1 ps            +13.1 ps
Hold at FF, core_clk                +7.5 ps             +7.5 ps
Hold at FF, ctrl_clk                +9.9 ps             +9.9 ps
Budget scene at SS, setup / hold    -27.0 / +5.5 ps     -6.7 / +5.7 ps
Budget scene at FF, setup / hold    +6.8 / +5.0 ps      +8.7 / +5.0 ps
Router markers, opens               0, 0                0, 0
Slice clock pins at SS              206.3 to 209.2 ps   206.3 to 209.2 ps
==================================  ==================  ==================

The budget scene at SS ends on ``ing_data[134]`` of every instance (-5.1 to
-6.7 ps) and ``egr_ready`` (up to -4.1 ps), where flat timing finds 9.8 to
12.7 ps and 1.5 to 4.9 ps of margin (run record narooma_rpl flat 8).

4 Sign-off
----------

``make signoff`` on a clean clone of 3ee6b2e rebuilt both levels from
synthesis and ran the whole sign-off of each, the own checks and the
equivalence check, in 6,055 s (100.9 minutes), and exited 0. Its top ECO DEF
was byte-identical to that of the scratch clone from which the flow figures
above were read, and its slice final DEF to that of rpl_slice route 8.
Sign-off's verdicts were ``SIGNOFF PASS rpl_slice: 27 passed`` and
``SIGNOFF PASS narooma_rpl: 28 passed``, and the equivalence of both levels
passed. Every own check passed: flat timing (run record narooma_rpl flat 8),
scan shift (40 chains), the four-state reset, clock skew, SLVT share, the
occupancy loop (7 stages), the n-well taps and the floorplan check. In the
clone the lock check found no lock to compare against (N/A); run on its own
in the working checkout, whose ``signoff/`` limits are those of 3ee6b2e, it
passed at both levels. The figures went to ``runs/signoff.csv``.

The phases, read from the log's start and the files' times:

===========================================  ===========
Phase                                        Minutes
===========================================  ===========
Slice from synthesis to GDS                  8.1
Slice sign-off beside the top's layout       26.4
Top sign-off beside own checks, equivalence  66.4
===========================================  ===========

=============================  ==================  ==================
Figure (top)                   Route 12            Route 13
=============================  ==================  ==================
Setup at SS                    +13.4 ps            +13.4 ps
Hold at FF                     +7.5 ps             +7.5 ps
Power at TT, workload          399.4 mW            399.7 mW
Static IR drop, VDD / VSS      1.80% / 1.69%       1.80% / 1.69%
Coverage, lines and branches   98.9%, 98.7%        98.9%, 98.7%
Mutants, all and control       100%, 100%          100%, 100%
Standard-cell area             7,400.3 um2         7,421.1 um2
Synthesized cells              30,409              30,409
Core clock skew, both levels   72.2 / 67.7 ps      72.2 / 67.7 ps
SLVT share, slice and top      15.1%, 16.8%        15.1%, 19.7%
DRC, judged rules              0                   0
=============================  ==================  ==================

Timing, power and IR drop are estimates. Skew is at SS and FF over the
registers and SRAM clock pins of both levels (limit 120 ps). The slice's
figures are those of rpl_slice route 8 (setup +12.4 ps, hold +8.7 ps,
47.5 mW, IR 0.38%, coverage 100%, mutants 100% and 90%).

The picture is the ECO stage's (``make top-route-picture``), scaled to 1,000
pixels high.
