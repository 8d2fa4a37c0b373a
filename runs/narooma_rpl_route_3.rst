narooma_rpl route 3
===================

Third run of the top through routing, the first on the views of the routed
window-6 slice (abstract and one timing view per corner, each written in a
session of its own from constraints without driving cells). It found the cause
of the congestion of route 2 and routed clean. Timing figures are the flow's
own and rest on the SRAMs' typical-only views, so they are estimates.

1 Cause of the congestion
-------------------------

With the routed slice's views the global route again ended with GRT-0116, on
five gcell edges at x = 5.7 to 6.3 um, where the west margin meets the slices.
The nets there ran from hold buffers to slice ``ing_data`` pins. The clock
tree stage had added 1,310 hold buffers, counted by what each drives::

  scan inputs of top registers (SI)        513
  slice pins ing_data and ing_*            515
  chained behind other hold buffers        254

The top's tree reached the slice registers 21 to 38 ps after the mean of its
own registers at FF. A top port launches at that mean with a minimum input
delay of 0, so every ingress bit needed that skew again as hold delay at the
top, and all of it went into the 6 um margin beside 2,000 port buffers.

2 Fix
-----

The slice's constraints were rebudgeted once for the skew between the levels
(see the slice constraints, section on skew): the slice meets hold for inputs
that change 30 ps before its mean and delivers its outputs 55 ps sooner, so the
hold delay sits inside the slice, where rows have room. A window of 45 ps was
tried first and cost the slice's ingress paths 75 ps of setup at SS. The top's
tree was also given SLVT buffers: in a run with the builder's own choice it
chose RVT, the top's mean arrival rose to 587 ps at SS and setup after the tree
fell to -251 ps.

3 Result
--------

=======================  ============  ===========  ========  ========
Stage                    Setup (SS)    Hold (FF)    Overflow  Markers
=======================  ============  ===========  ========  ========
Clock tree               -209.7 ps     +10.0 ps     n/a       n/a
Global route, repaired   -16.3 ps      +9.2 ps      0         n/a
Detailed route, final    -16.3 ps      +9.3 ps      n/a       0
ECO, six rounds          -16.3 ps      +5.3 ps      n/a       0
=======================  ============  ===========  ========  ========

The 18 ends that missed were port to slice-pin paths into the slices whose
registers lie nearest the top's mean (10 ps at FF, 24 ps at SS), with the
45 ps window in the slice. A sign-off run of slack, electrical, clocks,
structure, crossings and the layout checks on this layout passed clocks,
routing, structure, the constraint checks, placement, grid and macros, and
failed setup by 17.1 ps on ``ing_data[1355]`` into ``u_slice_5/ing_data[75]``,
33 pins over the 320 ps slew limit on the scan enable tree and one long wire,
and 88 clock crossings that were not yet listed.

4 Follow-up
-----------

The slice window went to 30 ps (rpl_slice route 3), the crossings were listed,
and the ECO stage releases the scan enable from case analysis so that its tree
is repaired for slew. The GDS merge stopped on the SRAMs, which have no layout
at either level; the top's merge now allows them.
