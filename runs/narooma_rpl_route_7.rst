narooma_rpl route 7
===================

Seventh run of the top, at commit ab1e239, on the routed slice of rpl_slice
route 5. It differs from route 6 only in the top's functional budget on its
own scan ports, which went back from 0 to 100 ps because sign-off's
constraint check asks an external delay above 0 there. That change reran
the whole top from synthesis, and the layout came out otherwise. Figures are
estimates (the SRAMs' typical-only views inside the slices).

.. image:: narooma_rpl_route_7.png
   :width: 30%

1 Result
--------

The ECO line is on OpenROAD's extraction, the others on the layout tool's
estimates or extraction (ps).

=======================  ============  ===========  ========
Stage                    Setup (SS)    Hold (FF)    Markers
=======================  ============  ===========  ========
Placement                +43.4         n/a          n/a
Clock tree, repaired     -3.4          +10.0        n/a
Global route, repaired   +2.9          +9.1         n/a
Detailed route, final    0.0           +8.6         0
ECO                      -4.6          +7.6         0
=======================  ============  ===========  ========

The first round on OpenROAD's extraction found -45.6 ps and repaired it to
-6.9 ps; the next rounds stopped with ``RSZ-9933``: at that slack the repair
prices 1% of the period at 14.2% of area and took no further step. The four
failing ends are slice pins of ``u_slice_5`` on the ingress path
(``ing_data[134]`` -4.6 ps, ``ing_data[32]``, ``ing_data[141]``,
``egr_ready``), the top's part of a port-to-slice path under budget set 2.
Shift-mode hold reads +7.6 ps at FF.

2 Sign-off timing
-----------------

``signoff run --only corners,parasitics,slack,clocks,electrical`` on this
layout agreed with the flow within a few ps:

.. code-block:: text

   FAIL  slack   fail setup/func/SS: -0.003627 ns (at least 0),
                 ing_data[1414] to u_slice_5/ing_data[134]; 3 of 20793 endpoints miss
   FAIL  electrical  fail slew/func/SS: 61 pins over; worst rebuffer19289/A 0.3814 ns

Corners, parasitics and clocks passed. The slew misses lie on nets that the
ECO's design repair judged on the layout tool's own extraction.

3 Not done
----------

The repair's area price was not raised for the rounds on OpenROAD's
extraction, and the whole sign-off run of this layout was not made.
