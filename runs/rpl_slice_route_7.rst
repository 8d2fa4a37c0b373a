rpl_slice route 7
=================

Seventh run of the slice to GDS, at commit fd08948, on the RTL with the word
check at the head (Narooma-RPL Design Review, finding T-1). Every stage ran
again from synthesis. Figures rest on the SRAMs' typical-only views, so they
are estimates.

.. image:: rpl_slice_route_7.png
   :width: 60%

1 Cause
-------

The word check adds an 8-bit count from the descriptor queue to ingress and
a compare, about 20 cells. Synthesis, which is timing driven, nevertheless
returned a different netlist (38,369 cells against 37,916, with its latest
path moved from the scheduler's held counts to the reader's charge). The
first global route of that netlist stopped with congestion:

::

    Total  2409327  1202476  49.91%  17 / 9 / 30492
    22% of the die asks for more than detailed routing can fill, up to 146%
    near (148.2, 101.5) um ... 118 gcell edges short of free tracks
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report puts the worst edges in the single gcell row above the
macro row (capacity 41, usage 56 to 58), crossed by the frame buffer's read
and forward buses. Over the macros only M6 runs east to west, so a bus net
whose pins all sit at the tops of the channels takes that row or M6. The
placement had put 432 long bus nets (over 20 um) with every pin above
y = 100 um, against 257 in route 6.

2 Trials
--------

Each trial started from the same netlist and was judged at global route.

===========================  ==============================  =================
Trial                        Edges short of free tracks      Setup at SS after
                                                             repair (flow)
===========================  ==============================  =================
Route 6 netlist (reference)  0                               -40.5 ps
Layer adjustment 0.15        121                             not reached
Layer adjustment 0.10        117                             not reached
Placement density 0.55       478                             not reached
Placement density 0.50       384                             not reached
Route with congestion        300 (after repair)              not reached
allowed
Placer draw 2                0 (285 long bus nets on top)    -46.5 ps
Placer draw 3                0 (299)                         -179.2 ps
Placer draw 4                0 (293)                         -253.6 ps
===========================  ==============================  =================

A lower reserve on the layers only moved the overflow, and a lower density
made it worse. With congestion allowed, the detailed router still had 7,163
markers after its fifth pass (173 in route 6), and the run was stopped.

3 Fix
-----

The placer's draw is now pinned in the flow (``PLACE_SEED``), at draw 2,
which left global route with no edge short of tracks and the repaired setup
closest to route 6's. This is not a fix at the cause: the slice routes with
little to spare over the macro row, and a later netlist can need another
draw. The bus plan over the macros remains open.

4 Result
--------

The table compares the flow's figures of both routes.

==================================  ==================  ==================
Figure                              Route 6             Route 7
==================================  ==================  ==================
Synthesized cells                   37,916              38,369
Global route overflow (adjusted)    26,927              25,170
Detailed route, stage time          29.6 min            9.8 min
Router markers, opens               0, 0                0, 0
Setup at SS, OpenROAD's extraction  +23.3 ps            +22.0 ps
Hold at FF, OpenROAD's extraction   +7.9 ps             +8.4 ps
Pins over a slew or load limit      0                   0
Cells after the ECO (no fill)       55,260              53,578
Hold buffers                        9,449               7,086
==================================  ==================  ==================

The stage times of route 6 were taken with CI's other lanes running beside
it, and those of route 7 with other runs beside it, so they compare only
roughly.

5 Sign-off
----------

The whole sign-off run of this layout (``signoff run signoff/rpl_slice.toml
-j 6 --record``, 56.6 minutes beside the top's flow) gave SIGNOFF PASS with 28
checks passed, its figures in ``runs/signoff.csv``.

=============================  ==================  ==================
Figure                         Route 6 (release)   Route 7
=============================  ==================  ==================
Setup at SS                    +18.8 ps            +13.3 ps
Hold at FF                     +10.7 ps            +8.4 ps
Power at TT, workload          47.7 mW             47.3 mW
Static IR drop, worst rail     0.43%               0.45%
Coverage, lines and branches   99.7%, 100%         100%, 100%
Mutants, all and control       93.3%, 95.0%        100%, 90.0%
=============================  ==================  ==================

Timing, power and IR drop are estimates. The two control mutants that survive
are the ones that the ports cannot tell apart (the reader's slot-2 close and
bank 0's RAM enable held on). The drc check ran on 60 of the die's 297
windows, as sign-off draws them.

6 Not checked
-------------

Only draws 1 to 4 of the placer were tried, each judged at global route, and
only draw 2 was routed. The slice's routing margin over the macro row was not
measured beyond the counts above.
