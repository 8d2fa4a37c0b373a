narooma_rpl route 1
===================

First run of the top from its placed database through the clock trees,
global and detailed routing, fill and GDS. The slices are timed by the views of
the placed slice (``build/narooma_rpl/views``), because the routed slice was not
clean when this run started. Timing figures are the flow's own, with
parasitics extracted from the routed top, and rest on those views, so they are
estimates.

1 Result
--------

The top routes with no router marker and meets hold at FF, but it misses setup
at SS on the paths from its ports to the slice pins. The figures of each stage
are listed below (core_clk; ctrl_clk meets with more than 640 ps everywhere).

=======================  ===========  ===========  ===========  ========
Stage                    Setup (SS)   Hold (SS)    Hold (FF)    Markers
=======================  ===========  ===========  ===========  ========
Placement, ideal clocks  +36.6 ps     +19.9 ps     n/a          n/a
Clock tree               -27.3 ps     -19.0 ps     -68.4 ps     n/a
Global route, repaired   -274.2 ps    +15.7 ps     -52.4 ps     n/a
Final                    -153.1 ps    +20.1 ps     +9.0 ps      0
=======================  ===========  ===========  ===========  ========

The clock reaches the top's 7,942 core registers within 24.3 ps of each other
at SS, between 374.8 and 399.1 ps. Each slice pin is reached at 180 to 203 ps,
so that the slice registers, with the view's insertion of 198.6 ps, lie within
26.7 ps of the top's at SS.

2 Cause
-------

The worst paths all end at a slice's ``egr_ready`` or ``ing_`` pins, from the
top's ports::

  u_slice_1/egr_ready (rpl_slice)       866.4 1019.5 -153.1 (VIOLATED)
  u_slice_3/egr_ready (rpl_slice)       863.9 1015.5 -151.6 (VIOLATED)
  u_slice_0/egr_ready (rpl_slice)       848.3  996.2 -147.9 (VIOLATED)

The port buffer and 6 um of wire take about 30 ps, but hold repair at FF put
delay cells on the same paths, because the slice view asks for hold time at
its input pins that the top's zero minimum input delay does not give. The
flat timing check found the same on the placed levels, where hold buffers
ahead of ``ing_data`` used about 200 ps of the 390 ps budget. The two budgets
that meet at these pins, the top's port budget and the slice's own minimum
input delay, are not yet derived from one another.

The views also came from the placed slice, whose clock insertion differs from
the routed slice's (262 ps mean at SS against the 198.6 ps of the view), so
the tree balanced the slices to the wrong latency.

3 Fix for the next run
----------------------

The slice budgets are to be revised once from flat timing of the routed
levels, with a minimum input delay at the slice pins that covers the hold the
slice needs, so that neither level adds delay on these paths. The top is then
rerun from its clock tree on views of the routed slice.

4 Not checked
-------------

No sign-off check has run on this layout. The top's GDS holds the slices as
empty cells, since the slice has no GDS yet.
