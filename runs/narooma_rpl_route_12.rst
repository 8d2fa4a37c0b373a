narooma_rpl route 12
====================

Twelfth run of the top, on rpl_slice route 8, with the register port that
drops a request held across a control reset (commit 4a17635). Every stage
ran again from synthesis. The layout recorded here is that of commit 0e7c7d6.
Figures are estimates (the SRAMs' typical-only views inside the slices).

.. image:: narooma_rpl_route_12.png
   :width: 30%

1 Runs
------

The first run took the slice of commit 0fd5cd0, before the slice ECO read its
constraints on the extracted wires. Its ECO ended 31.1 ps short of setup at
SS on 8 ends of the occupancy count, from the channel stage beside
``u_slice_6`` to the band:

::

    485.1  485.1   clock network delay (propagated)
     48.8  533.9 v u_channel_6.occ_write_mask[28]$_DFF_P_/QN
     ...    (22 cells, most of them slew and rebuffer repeaters)
     20.9 1311.7 ^ _46843_/Y (NOR2x2_ASAP7_75t_SL)
    403.7 1304.7   clock network delay (propagated)
          -31.1   slack (VIOLATED)

The launch came 81 ps after the capture, and ``u_slice_3`` and ``u_slice_7``
had their clock pins 17 to 20 ps after the other six (202.7 and 199.0 ps at
SS). That run was not pursued, because the slice changed under it. The
second run, on the slice of 0e7c7d6, met setup and hold.

2 Result
--------

The table gives the flow's figures of the second run beside route 11's, on
OpenROAD's extraction.

==================================  ==================  ==================
Figure                              Route 11            Route 12
==================================  ==================  ==================
Setup at SS, core_clk               +11.3 ps            +13.1 ps
Hold at FF, core_clk                +7.9 ps             +7.5 ps
Hold at FF, ctrl_clk                n/a                 +9.9 ps
Global route, edges short           0                   2
Router markers, opens               0, 0                0, 0
Slice clock pins at SS              n/a                 206.3 to 209.2 ps
Core clock spread, both levels, SS  60.8 ps             62.9 ps
==================================  ==================  ==================

The ECO put delay buffers ahead of the clock pins of ``u_slice_2``,
``u_slice_4`` and ``u_slice_6``, which arrived 7.3 to 8.7 ps before the
median of the eight (200.8 ps) on the extracted wires, and trimmed the leaf
drive of ``u_slice_0`` and ``u_slice_1``. Its budget scenes ended with setup
-27.0 ps at SS (``egr_data`` outputs, then the ``ing_data`` pins of every
instance at up to -17.9 ps) and hold +5.5 ps, from -149.6 ps and -51.6 ps
before their first round, and the flat check found the same classes short
(run record narooma_rpl flat 7).

3 Sign-off
----------

``make signoff`` on a clean clone of 0e7c7d6 rebuilt both levels from
synthesis and ran the whole sign-off of each, the own checks and the
equivalence check, in 7,493 s (124.9 minutes). Its slice final DEF and top ECO
DEF were byte-identical to those of the working checkout from which the flow
figures above were read. Sign-off's verdicts were ``SIGNOFF PASS rpl_slice: 27
passed`` and ``SIGNOFF PASS narooma_rpl: 28 passed``, and the equivalence of
both levels passed (17 s and 23 s). Among the own checks, flat timing failed
(run record narooma_rpl flat 7), and scan shift (40 chains), the four-state
reset, clock skew, SLVT share, the occupancy loop (7 stages), the n-well taps
and the floorplan check passed, so the target failed on the own checks. In
the clone the lock check found no lock to compare against (N/A); run on its
own in the working checkout at 90a9d58, whose ``signoff/`` limits are those of
0e7c7d6, it passed at both levels. The figures went to ``runs/signoff.csv``.

===========================================  ===========
Phase                                        Minutes
===========================================  ===========
Slice from synthesis to GDS                  9.2
Slice sign-off beside the top's layout       30.3
Top sign-off beside own checks, equivalence  85.6
===========================================  ===========

=============================  ==================  ==================
Figure (top)                   Route 11            Route 12
=============================  ==================  ==================
Setup at SS                    +11.3 ps            +13.4 ps
Hold at FF                     +7.9 ps             +7.5 ps
Power at TT, workload          399.5 mW            399.4 mW
Static IR drop, VDD / VSS      1.79% / 1.68%       1.80% / 1.69%
Coverage, lines and branches   98.9%, 98.6%        98.9%, 98.7%
Mutants, all and control       100%, 100%          100%, 100%
Standard-cell area             7,470.4 um2         7,400.3 um2
Synthesized cells              30,475              30,409
Core clock skew, both levels   60.8 / 60.5 ps      72.2 / 67.7 ps
SLVT share, slice and top      11.8%, 24.1%        15.1%, 16.8%
DRC, judged rules              0                   0
=============================  ==================  ==================

Timing, power and IR drop are estimates. Skew is at SS and FF over the
registers and SRAM clock pins of both levels (limit 120 ps).
