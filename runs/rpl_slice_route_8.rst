rpl_slice route 8
=================

Eighth run of the slice to GDS, on the RTL whose ingress admission counts the
segment that ``ing_ready`` lets in next (commits 4a17635 and 0fd5cd0). Every
stage ran again from synthesis. The layout recorded here is that of commit
0e7c7d6, whose ECO stage reads the constraints on the extracted wires.
Figures rest on the SRAMs' typical-only views, so they are estimates.

.. image:: rpl_slice_route_8.png
   :width: 60%

1 Netlist
---------

The first synthesis of the new admission (4a17635) routed with setup +0.7 ps
at SS in the flow's report, and ``ing_sop`` reached ``u_ingress.ready_q``
through nine cells (+2.8 ps):

::

    412.0  664.7 ^ input external delay
      2.8  667.5 ^ ing_sop (in)
     56.7  724.2 ^ input6389/Y (BUFx4_ASAP7_75t_R)
     ...    (seven cells)
     22.1 1099.8 v _66135_/Y (OA21x2_ASAP7_75t_SL)
            2.8   slack (MET)

The outcome is now formed from the slice's own state for each kind of
incoming segment and selected by ``ing_valid``, ``ing_sop`` and ``ing_eop``
last (0fd5cd0, proved sequentially equal to the first form). Synthesis gave
37,884 cells (38,369 on route 7), and the flow's setup at SS rose to +11.1
ps.

2 Cause of the hold miss
------------------------

The whole sign-off of that layout (commit 0fd5cd0) failed one check, hold at
FF, on one input:

::

    FAIL  slack        34 of 36 items passed
      fail hold/func/FF: -0.000496 ns (at least 0), ing_data[238] to
      u_ingress.held_data[238]$_DFF_P_/D; 1 of 18629 endpoints miss

The ECO's last round on OpenROAD's extraction had read the worst hold as
+9.0 ps. The ECO read the SDC before it extracted the wires, so the register
nearest the mean clock arrival, from which the port budgets count, was chosen
on arrivals without wire parasitics. Timed on sign-off's SPEF with all three
corners loaded, that register's early arrival at FF is 154.8 ps, against
142.7 ps for the one chosen on the extracted wires, and the path above reads
+11.9 ps against -0.3 ps. The ECO now reads the SDC without the tree first,
extracts, and reads it again with the tree, as the top's ECO and the port
slack stage already did (0e7c7d6). The routed report stage had the same
order and read setup -12.0 ps where sign-off reads +12.4 ps, and it was put
in the same order (90a9d58, report only).

3 Result
--------

The table compares the flow's figures with route 7's.

==================================  ==================  ==================
Figure                              Route 7             Route 8
==================================  ==================  ==================
Synthesized cells                   38,369              37,884
Global route overflow (adjusted)    25,170              19,842
Gcell edges short of tracks         0                   0
Detailed route, stage time          9.8 min             1.6 min
Router markers, opens               0, 0                0, 0
Setup at SS, OpenROAD's extraction  +22.0 ps            +13.3 ps
Hold at FF, OpenROAD's extraction   +8.4 ps             +8.7 ps
Cells after the ECO (no fill)       53,578              59,325
Hold buffers                        7,086               9,378
==================================  ==================  ==================

The stage times of both routes were taken with other runs beside them, so
they compare only roughly. The ECO's first round on OpenROAD's extraction
read hold +4.2 ps (+6.8 ps before the fix) and its second +8.7 ps.

4 Sign-off
----------

The whole sign-off of this layout ran in ``make signoff`` on a clean clone
of 0e7c7d6 (``signoff run signoff/rpl_slice.toml -j 6 --record``, beside the
top's flow) and gave ``SIGNOFF PASS rpl_slice: 27 passed``, its figures in
``runs/signoff.csv``. Its slice final DEF was byte-identical to the one of the
working checkout from which the figures above were read.

=============================  ==================  ==================
Figure                         Route 7             Route 8
=============================  ==================  ==================
Setup at SS                    +13.3 ps            +12.4 ps
Hold at FF                     +8.4 ps             +8.7 ps
Power at TT, workload          47.3 mW             47.5 mW
Static IR drop, worst rail     0.45%               0.38%
Standard-cell area             7,338.3 um2         7,491.1 um2
Wire length                    0.717 m             0.707 m
Coverage, lines and branches   100%, 100%          100%, 100%
Mutants, all and control       100%, 90.0%         100%, 90.0%
=============================  ==================  ==================

Timing, power and IR drop are estimates. The two control mutants that survive
are those of route 7 (the reader's slot-2 close and bank 0's RAM enable held
on), which the ports cannot tell apart. The drc check ran on 60 of the die's
297 windows, as sign-off draws them.

5 Not checked
-------------

Only the placer's pinned draw was routed. The slice's routing margin over
the macro row was not measured beyond the overflow above.
