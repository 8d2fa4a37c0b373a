narooma_rpl DRC 1
=================

DRC of the top on the mended GDS, first on the layout of run
narooma_rpl_route_5 rebuilt at commit 045b8a2, then on that of
the grid trial of the IR record. The same record covers the supply rails
that ended past the die edge.

1 Cause
-------

The deck judged 549 of the die's 2,744 windows and found two markers of one
rule that stock blocks do not break, both in the band, on the M1 pins of a
``MAJx2`` and an ``XOR2x2`` cell. The router had joined two V1 vias on one pin
with a short M1 wire, which lay over the cell's V0 contact and widened the M1
there. The top routed signals from M1, where the slice starts at M2. The
routed DEF of route 5 held 14,536 such M1 wire segments.

::

    fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along
      the direction perpendicular to the M1 length' at (94.69, 486.68) in
      narooma_rpl, (165.32, 473.44) in narooma_rpl; stock blocks have none
    note: the deck ran on 549 of the die's 2744 windows; --seed draws others

The global router warned GRT-0041 for VDD and VSS. The core was the whole die,
so the first and last rows lay on the die's south and north edges, and their
outer rails (9 nm, half a rail) and the via stacks on them (up to 23 nm) stood
past the edge in the port margins beside ``u_slice_7`` and ``u_slice_3``.

2 Fix
-----

The top's signals are routed from M2, as the slice's are, and the router
reaches the cells' M1 pins by V1 alone. Route 6 has no M1 wire segment. The
floorplan removes the two rows on the die's edges before the taps and the
grid go in, so no supply shape ends outside the die, and the flow's logs hold
no GRT-0041.

3 Result
--------

The run on the grid trial judged the same 549 windows and found no marker in the
judged rules.

::

    fail pending/*: nothing fails under the pending row narooma_rpl:drc: remove the row
    note: the deck ran on 549 of the die's 2744 windows; --seed draws others
    note: 517092 markers lie in 16 rules that stock blocks break too, and are not judged

==============================  ==================  ==================
Figure                          Route 5 layout      Grid trial       
==============================  ==================  ==================
V0.M1.AUX.3 markers             2                   0
Other judged rules              pass                pass
Stock-rule markers, not judged  356,123 (19 rules)  517,092 (16 rules)
V7.M8.AUX.2 among them          83,132              238,196
Router M1 wire segments         14,536              0
Supply shapes past the die      30 (GRT-0041)       0
==============================  ==================  ==================

The stock markers grew with the denser M8 of the new grid, whose V7 arrays
each break V7.M8.AUX.2 as the stock grids' do. M1.S.4-5, M1.S.6 and most V1.S.4
markers went with the router's M1 wires.

4 Not checked
-------------

The deck ran on a sample of windows, so markers may stand in the others. The
markers of the rules that stock blocks break too are counted and not judged.
