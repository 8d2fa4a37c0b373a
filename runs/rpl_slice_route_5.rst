rpl_slice route 5
=================

Fifth run of the slice to GDS, at commit 1201268: the one-pick scheduler of
the specification's section 2.5, the frame buffer and SRAM clock attach of
rpl_slice route 4, and budget set 2 of the specification's section 7.2. It is
the slice under narooma_rpl route 6. Figures are the flow's own, on the
layout tool's extraction, and rest on the SRAMs' typical-only views, so they
are estimates.

.. image:: rpl_slice_route_5.png
   :width: 60%

1 Size and congestion
---------------------

The scheduler's next copy and held turn took synthesis from 32,367 to 37,926
cells (registers 8,947 to 8,679) and the starting utilization of the fixed
outline to 63.3%. A next copy registered for every target would have taken
6,432 cells more and 64.4%, over the floorplan's bound, so only the picked
target's is registered. The first global route overflowed by 26,380 tracks
against 2,897 in route 4, and the detailed router left 22 markers, 19 of them
after the ECO: shorts on M6 in two bank channels (x = 150.2 to 150.9 um and
166.7 to 167.9 um, y = 92 to 101 um), on forward-bus nets among others.

2 Fix
-----

Neither the router's own passes nor a mending pass cleared the 19 shorts.
Taking one pin of each of the 38 nets off and back inside an incremental
session, so that both routers take them again, cleared them in one try once
the nets could use M1; from M2 up three tries left all 19. Two other tries
failed at global route (GRT-0116): the forward bus back as one OR (71,482
tracks over) and the read bus alone kept in synthesis (29,209).

3 Result
--------

==================  ===========  ===========
Figure              Route 4      Route 5
==================  ===========  ===========
Cells (synthesis)   32,367       37,926
Setup at SS         +30.0 ps     +22.8 ps
Hold at FF          +11.7 ps     +10.0 ps
Register clock SS   237 to 276   234 to 288 ps
SRAM clock SS       239 to 256   235 to 261 ps
Router markers      0            0 (after the reroute)
==================  ===========  ===========

The overflow of the first global route is open: the detailed router and the
reroute clear it, but global route does not end at zero.
