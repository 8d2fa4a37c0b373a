narooma_rpl route 2
===================

Second run of the top through routing, on the slice sized to a window of six
frames, from a clean checkout as continuous integration runs it. It stopped at
global routing.

1 Failure
---------

Global routing ended with congestion and the stage stopped on it::

  [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill,
  up to 149% near (22.8, 351.1) um.
  [ERROR GRT-0116] Global routing finished with congestion.

Over the whole die the demand is low (13.7% of the tracks, M7 at 9.6%), and 88
gcell edges are short of tracks, all near the west die edge beside the lower
slices, where the ``ing_`` port pins, their port buffers and the slice's west
pins meet.

2 Cause
-------

Not yet diagnosed. The first routed top (route 1) passed global routing on the
views of the window-8 slice. The slice's placement, and with it the order and
layer of its west pins, changed with the new depth, and the top places its
``ing_`` pins level with the slice pins they feed, so the margin between the die
edge and the slice now carries crossing wires in the 6 um beside the port
buffers. The congestion map of this run and the pin order of both levels are
the first things to read.

3 Consequence
-------------

Continuous integration carries the top through placement and early sign-off,
and the slice through routing, until the top routes again.
