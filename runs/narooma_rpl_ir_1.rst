narooma_rpl IR 1
================

Static IR drop of the top, rebuilt on a new supply grid above M6 (commit
22b1789), on a trial layout of the top: commit 045b8a2 with the tap, row, grid
and routing-layer changes of this record and the LVS and DRC records (on main as
commits 00f213d to 92dac56). The trial predates the later RTL and flow changes,
so it is called the grid trial here; its database was not kept. Power
rests on the specification's SRAM estimates, so all figures are estimates.

.. image:: narooma_rpl_ir_1.png
   :width: 60%

The picture shows M7 (blue), M8 (orange), M9 (purple) and the slice's M6 pins
(green) at the middle of ``u_slice_0``'s band-facing edge, before (left) and
after (right). The middle M7 pair is cut across the edge, at the clock pin.

1 Cause
-------

Sign-off takes a hardened block's current at the middle of its supply pins. For
the slice that is the middle of each of its twenty M6 pins, on the die's centre
line (x = 137.943 um), 6.7 mA a pin at 47.0 mW. The old M7 straps of VDD stood
at 131.6 and 153.2 um, so each pin's current crossed 6.3 um (4.4 mA) and 15.3
um (2.3 mA) of the 0.288 um pin first, about 37 mV of the 67 mV. The rest lay in
the M7 straps and the M8 and M9 mesh, whose straps were 1.6 um at 10.8 um, a
seventh of each layer for a rail. An own run of the same analysis on the old
floorplan (OpenROAD's analyze_power_grid, sign-off's layer resistances and bump
points, the slices alone) read the recorded 9.61%, and its current file shows
the pin segments:

::

    M6,131.6000,916.9560,M6,137.9430,916.9560,4.365e-03
    M6,137.9430,916.9560,M6,153.2000,916.9560,2.274e-03

2 Fix
-----

The grid is derived in the specification, section 7.3. One VDD and VSS pair of
M7 straps stands astride the centre line (0.308 um from it each), and the pairs
repeat every 21.6 um as before. M8 and M9 are 2.0 um wide on a 6.0 um pitch, at
the 1.0 um spacing that the kit's deck asks of long wide metal. The first
layout with the pair overflowed global routing by 4 tracks on 3 gcell edges,
all at slice clock pins under the pair, so the pair is now cut across each
slice's band-facing edge. The bump points are the same bumps, now two or three
points each (315 for each rail), and ``signoff/narooma_rpl.toml`` holds the new
list.

::

    pass drop/VDD 1.7823 % (at most 2.5), 12.5 mV at u_slice_7 (137.943, 52.356)
    pass drop/VSS 1.6721 % (at most 2.5), 11.7 mV at u_slice_7 (137.943, 52.74)
    M6,137.6350,14.5560,M7,137.6350,14.5560,7.142e-03

3 Result
--------

=============================  ===============  ===============
Figure                         Before           After
=============================  ===============  ===============
Static drop, VDD               9.61% (67.3 mV)  1.78% (12.5 mV)
Static drop, VSS               7.04%            1.67% (11.7 mV)
Power at TT (workload)         397.3 mW         396.9 mW
Global-route overflow          0                0
Router markers (route, ECO)    0                0
Setup at SS, ECO (flow)        +7.9 ps          +14.4 ps
Hold at FF, ECO (flow)         +8.7 ps          +7.1 ps
Bump points, VDD and VSS       120, 240         315, 315
=============================  ===============  ===============

Sign-off's placement, grid, macros and routing checks pass on the new layout
(6 of 6 routing items, wire length 954,690 um against 936,215 um before).
Its slack check passes too (setup +4.5 ps at SS from
``u_channel_3.cfg_rdata[55]`` to ``u_registers.data_high[23]``, hold +6.7 ps at
FF), where run narooma_rpl_route_5 missed setup by 34.7 ps.

The clock-tree stage read -97.0 ps of setup at SS before global-route repair
(+17.4 ps before), and the final stage -1.7 ps of hold at FF before the ECO,
which both recovered.

4 Not checked
-------------

The build holds no whole sign-off run of the slice, whose power the check
takes by default, and a partial run is not taken. The ir run after the fix
therefore read the top's configuration with ``macro_mw.rpl_slice = 47.035``
(the slice's own power run) from a working copy outside the project. The
project's configuration keeps the default. The whole sign-off of
the top was not run, nor the flat timing and skew checks across both levels.
