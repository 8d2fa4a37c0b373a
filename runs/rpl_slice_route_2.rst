rpl_slice route 2
=================

Second run of the slice through the clock tree, routing, fill, ECO and GDS,
on the RTL sized to a window of six frames (run record rpl_slice sizing 1),
from a clean checkout as continuous integration runs it. Timing figures are
the flow's own, with parasitics extracted from the routed layout, and rest on
the SRAMs' typical-only views, so they are estimates until sign-off.

1 Result
--------

The slice routes with no router marker, and the ECO stage writes the final
views and the GDS. The figures are compared with the first run below.

=============================  ===============  ===============
Figure                         Route 1 (8)      Route 2 (6)
=============================  ===============  ===============
Synthesized cells              34,961           32,427
Placed setup, hold (SS)        n/a              +26.3, +17.5 ps
Global route overflow          20,484           7,482
Overflow on M6                 14,290           5,891
Router markers, final          48               0
Final setup (SS)               +22.6 ps         +24.8 ps
Final hold (FF)                +9.9 ps          +11.9 ps
Clock mean at registers (SS)   262.3 ps         354.9 ps
Detailed route, wall time      16.6 min         under 1 min
=============================  ===============  ===============

The window's slots, age matrix and allowed-copy logic shrink with the depth,
which took about 2,500 cells out of the strip and the pair channels and eased
the horizontal demand over the macro row. M6 still carries most of the
congestion (62% of its tracks asked for), so the bus plan of route 1 stays the
next fix if the design grows again.

2 Not checked
-------------

No sign-off check has run on this layout yet. The clock insertion at SS rose to
355 ps (from 262 ps), which the top's tree and views must take into account;
the cause was not examined. The run was made in a clean checkout by the
continuous integration script, not in the project's build folder.
