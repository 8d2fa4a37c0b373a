narooma_rpl LVS 1
=================

LVS of the top on the merged GDS, with the slices' n-wells untapped (layout of
run narooma_rpl_route_5 rebuilt at commit 045b8a2) and after the fix (layout of
the grid trial of the IR record).

1 Cause
-------

The top placed ``TAPCELL_ASAP7_75t_R`` and the slice ``TAPCELL_ASAP7_75t_L``.
The two cells carry the same well tap and differ only in their Vt marker, but
sign-off's well check knows the taps of the merged GDS by the top's tap master,
so none of the slices' taps counted. The wide n-wells of each slice's strip
under the macro row run across the whole slice and are reported at their middle,
x = 137.943 um, which made the misses look like one column. The merged GDS
itself was found sound: every slice cell equals the slice's own GDS shape for
shape, in both orientations, and the top draws only M7 to M9 and their vias
over the slices. Folding the block's renamed copies of kit cells (``NAME$1``)
into the top's cells did not change the count, so the merge was left as it was.

2 Fix
-----

The top's taps and end caps use the slice's master. A first LVS run on the old
layout with only the tap master swapped in the DEF and GDS passed the well
check, and the rebuilt layout passed it too.

::

    fail wells: 7240 n-wells reach no tap (fill every row): 137.943,647.742 um, ...
    pass wells 0 n-wells reach no tap (fill every row)
    pass opens 0 of 63545 nets open

3 Result
--------

====================  =============  =============
Item                  Before         After
====================  =============  =============
wells                 7,240 fail     pass
opens                 0 of 64,184    0 of 63,545
shorts, ports         pass           pass
gds/wires, gds/cells  pass           pass
====================  =============  =============

4 Not checked
-------------

The kit has no LVS deck. The check traces metal and vias to the cells' pins,
takes the slices as traced to their pins without looking inside, and extracts
no device.
