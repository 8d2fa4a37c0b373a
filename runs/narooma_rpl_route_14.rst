narooma_rpl route 14
====================

Fourteenth run of the top, on rpl_slice route 8, with the register port that
takes an access raised as the control reset is released (commit ebadce9).
Every stage of the top ran again from synthesis; the slice is unchanged. The
layout recorded here is that of commit fde1dfe. Figures are estimates (the
SRAMs' typical-only views inside the slices).

.. image:: narooma_rpl_route_14.png
   :width: 30%

1 Cause
-------

The mend adds one register and two gates to the register port, and the new
netlist gave a new placement and tree. The ECO of route 13 on it met the
top's own constraints (setup +0.9 ps at SS, hold +9.1 ps at FF), but flat
timing left 7 slice port groups short of budget set 2, all in setup at SS:

=========  ==================  =======  ====================================
Instance   Worst bit           Margin   On the top's side of the path
=========  ==================  =======  ====================================
u_slice_0  ``egr_data[115]``   -4.1     RVT BUFx4 hold buffer, 33.5 ps
u_slice_4  ``egr_data[221]``   -4.9     RVT BUFx4 hold buffer, 33.2 ps
u_slice_2  ``ing_data[204]``   -0.5     RVT BUFx2 port buffer, 45.0 ps
u_slice_6  ``ing_data[31]``    -0.9     RVT BUFx2 port buffer, 47.6 ps
u_slice_0  ``egr_ready``       -1.1     SLVT BUFx3 port buffer, 16.4 ps
u_slice_4  ``egr_ready``       -0.6     SLVT BUFx3 port buffer, 16.4 ps
u_slice_5  ``egr_ready``       -0.7     SLVT BUFx3 port buffer, 16.4 ps
=========  ==================  =======  ====================================

The following was read from the layout and the paths:

- The egress hold buffers (125 bits of ``u_slice_0``, 117 of ``u_slice_4``)
  came from the hold repair of the budget rounds, which put in 3,975 buffers
  in its first round, after the port path step. The budget scene at FF would
  not let one go (``egr_data[115]``: 18.3 ps of hold with it, 15.5 ps
  through it), while flat timing read 21.5 ps of hold margin on that bit.
- The two ingress bits ran through RVT BUFx2 port buffers, which the port
  path step had made SLVT BUFx3 and a later repair had put back.
- ``egr_ready`` passes one port buffer, and SLVT BUFx3 gave the best setup of
  the seven cells tried in place. Its margin follows the slice clock pin:
  at SS the pins of ``u_slice_0``, ``u_slice_4`` and ``u_slice_5`` stood 0.7,
  0.3 and 1.9 ps before the median of the eight, and those of the three with
  +3.0 to +3.5 ps stood 1.9 to 3.2 ps after it. At the same arrival
  ``u_slice_0`` and ``u_slice_4`` kept 0.7 to 1.8 ps less margin than the
  others, and in every instance the budget scene at SS read ``egr_ready``
  3.4 to 3.5 ps worse than flat timing at the end of the ECO.

2 ECO trials
------------

Each trial reran only the ECO stage on route 14's routed database, followed
by ``make check-flat-timing``; A to F ran two at a time, each in a clone with
a copy of the build.

=====  ========================================================  ======  ==========================================
Trial  Change, on top of the trial named                         Short   Short groups (ps)
=====  ========================================================  ======  ==========================================
none   route 13's ECO                                            7       as in the table above
A      hold and input port buffers sized on late paths, before   3       ``egr_ready`` -1.1, -0.7, -0.6
       and after the rounds
B      A, clock trim to median + 2.5 ps, 2 ps window             4       ``egr_ready`` of four, up to -1.2
C      A, trim to median + 1.0 ps, 0.5 ps window, ``egr_ready``  7       ``egr_ready`` -1.1, -0.7, scan output
       buffers moved to their ports                                      -3.6, egress hold -0.2, -0.1 (FF, both
                                                                         modes)
D      C with median + 1.5 ps                                    3       ``egr_ready`` -0.2, egress hold -0.3
                                                                         (FF, both modes)
E      D without the buffer move, egress hold guard 4 ps         2       ``egr_ready`` -1.3, -1.8
F      E with median + 2.0 ps                                    2       ``egr_ready`` -0.1, -0.8
G      F, ``egr_ready`` trim to -3.0 ps in the budget scene      0       none; least margins +0.2 / +3.4
H      G with -2.5 ps                                            0       none; least margins +0.9 / +4.1
=====  ========================================================  ======  ==========================================

In B the five pins trimmed moved 2.5 to 4.5 ps, and the flat reference moved
3.3 ps with them, so ``egr_ready`` gained nothing: the reference follows the
slice registers. In C the buffer move did not change ``egr_ready``'s arrival
(the buffers stood 3.8 um from their ports), so it was dropped. The first
runs of G and H read the budget scene before its parasitics and found no
slice to trim; they were stopped and run again with the trim after the
extraction that the port path step reads. A further trial that trimmed by
the median of the eight ``egr_ready`` slacks was stopped unfinished once H
passed. H is what the flow now does (specification, section 7.2.3).

3 Result
--------

The flow's figures on OpenROAD's extraction (trial H), beside route 13's:

==================================  ==================  ==================
Figure                              Route 13            Route 14
==================================  ==================  ==================
Setup at SS, core_clk               +13.1 ps            +5.8 ps
Hold at FF, core_clk                +7.5 ps             +9.1 ps
Hold at FF, ctrl_clk                +9.9 ps             +9.8 ps
Budget scene at SS, setup / hold    -6.7 / +5.7 ps      -5.8 / +6.4 ps
Budget scene at FF, setup / hold    +8.7 / +5.0 ps      +3.3 / -2.3 ps
Router markers, opens               0, 0                0, 0
Slice clock pins at SS              206.3 to 209.2 ps   207.5 to 209.8 ps
Slice clock pins at FF              n/a                 143.2 to 153.0 ps
==================================  ==================  ==================

The worst setup path of the top's own constraints is an ingress input
(``ing_empty[25]`` into ``u_slice_5``). The budget scene at FF ends 2.3 ps
short in hold, where flat timing keeps every group at 4.1 ps of hold margin
or more (run narooma_rpl flat 9). In the port path step 120 hold buffers
went out, 70 were given another cell and 167 input port buffers another
cell; after the rounds no hold buffer could go, 905 were given another cell
and 116 input port buffers another cell. Five slice clock drives were
trimmed toward the median, and seven slices' drives again for ``egr_ready``.

4 Sign-off
----------

``make signoff`` on a clean clone of fde1dfe rebuilt both levels from
synthesis and ran the whole sign-off of each, the own checks and the
equivalence check, in 6,964 s (116.1 minutes), and exited 0. Its top ECO DEF
was byte-identical to that of trial H, from which the flow figures above
were read, and the slice's figures in ``runs/signoff.csv`` are those of
rpl_slice route 8. Sign-off's verdicts were ``SIGNOFF PASS rpl_slice: 27
passed`` and ``SIGNOFF PASS narooma_rpl: 28 passed``, and the equivalence of
both levels passed. Every own check passed: flat timing (run record
narooma_rpl flat 9), scan shift (40 chains), the four-state reset, clock
skew, SLVT share, the occupancy loop (7 stages), the n-well taps and the
floorplan check. In the clone the lock check found no lock to compare
against (N/A); run on its own in the working checkout, whose ``signoff/``
limits are those of fde1dfe, it passed at both levels. The figures went to
``runs/signoff.csv``.

The phases, read from the log's start and the files' times:

===========================================  ===========
Phase                                        Minutes
===========================================  ===========
Slice from synthesis to GDS                  9.2
Slice sign-off beside the top's layout       30.6
Top sign-off beside own checks, equivalence  76.3
===========================================  ===========

=============================  ==================  ==================
Figure (top)                   Route 13            Route 14
=============================  ==================  ==================
Setup at SS                    +13.4 ps            +5.8 ps
Hold at FF                     +7.5 ps             +9.0 ps
Power at TT, workload          399.7 mW            400.3 mW
Static IR drop, VDD / VSS      1.80% / 1.69%       1.80% / 1.69%
Coverage, lines and branches   98.9%, 98.7%        98.9%, 98.7%
Mutants, all and control       100%, 100%          100%, 100%
Standard-cell area             7,421.1 um2         7,392.9 um2
Synthesized cells              30,409              30,531
Core clock skew, both levels   72.2 / 67.7 ps      71.2 / 75.1 ps
SLVT share, slice and top      15.1%, 19.7%        15.1%, 21.3%
DRC, judged rules              0                   0
=============================  ==================  ==================

Timing, power and IR drop are estimates. Skew is at SS and FF over the
registers and SRAM clock pins of both levels (limit 120 ps). The slice's
figures are those of rpl_slice route 8 (setup +12.4 ps, hold +8.7 ps, 47.5 mW, IR 0.38%, coverage 100%, mutants
100% and 90%).

The picture is the ECO stage's (``make top-route-picture``), scaled to 1,000
pixels high.
