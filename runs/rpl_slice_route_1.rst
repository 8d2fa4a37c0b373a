rpl_slice route 1
=================

First full-size run of the slice from its placed database through the clock
tree, global and detailed routing, fill, a timing ECO on extracted wires and
the GDS, on the RTL with the revised copy scheduler.

1 Result
--------

Timing closes at both corners with margin, but the route is not clean. The
router leaves 48 markers, 46 of them M6 shorts at the pin edge of
``u_frame_buffer.g_bank[1].u_high``, so the slice is not signed off. The
figures of the final database, from the flow's own extraction, are given
below.

============================ ====== ====== ======
Figure                       SS     TT     FF
============================ ====== ====== ======
Setup WNS (ps)               +22.6  +120.6 +183.4
Setup TNS (ps)               0      0      0
Hold WNS (ps)                +23.7  +16.8  +9.9
Mean clock insertion (ps)    262.3  199.0  163.7
Register clock spread (ps)   62.3   47.3   48.2
Latest SRAM clock pin (ps)   304.2  235.5  197.0
============================ ====== ====== ======

The table below lists the size of the routed slice.

============================== ==========================
Figure                         Value
============================== ==========================
Cells (no fillers)             53,180
Clock buffers                  517
Hold buffers                   7,091
SLVT share                     7.7 %
Cell area                      7,333 um2
Utilization                    70.4 %
Global route overflow          20,484 tracks (derated)
Router markers                 48
============================== ==========================

The mean insertion delay is the reference of the port budgets, and the top
clocks each slice pin early by it.

2 Clock tree
------------

The tree is built of LVT BUFx8 to BUFx24 on M4 to M6, timed with M5's wire
values, and bounded to 30 ps of skew. The SRAM clock pins are taken off
``core_clk`` before the tree. Each SRAM then gets its own BUFx12 beside its
clock pin, fed from the nearest ungated leaf's input net or a net up to three
levels above it, whichever brings the pin closest to the mean register
arrival. The first try hung every SRAM on a leaf beside the nearest leaf
buffer, and two of those leaves sat behind clock gates, which would have
stopped the SRAMs with the gate. Fed beside the leaf buffer instead of the
pin, the SRAMs were 60 ps late and needed 4,492 hold buffers, against 3,228
with the buffer at the pin.

After the tree the constraints are read again with ``clock_tree_built`` set,
and setup and hold are repaired with SS and FF loaded, with a 10 ps margin
each::

  SS: setup WNS 35.0 TNS 0.0, hold WNS 24.8, clock 246.9 / 257.8 / 295.0
  FF: setup WNS 206.9 TNS 0.0, hold WNS 9.3, clock 145.1 / 159.7 / 175.8

Two changes to the tree were tried and dropped. A 20 um bound on the leaf
clusters doubled the clock buffers (962) and the hold buffers (13,961).
Moving far registers onto nearer leaves of the same gate fixed the one slow
clock pin, but the route that followed gave worse clock slews (98 ps at SS).

3 Routing
---------

The first route on the earlier RTL ended with M4 spacing markers between the
back-to-back frame-buffer macros, which stood 20 nm apart, and with the
lookup macro's ``rd_out[0]`` hemmed in by the descriptor macro below it. The
floorplan now keeps 0.1 um beside each slot (wide-metal spacing is 72 nm)
and 0.96 um between the two small macros, and those markers are gone.

On the current RTL the global route overflows the derated capacity by
20,484 tracks, 14,290 of them on M6, and the detailed route needs 16.6
minutes and three calls to come down to 52 markers::

  [WARNING DRT-9910] 163 violations are left after 9 rounds; this call does not close the route.
  [INFO DRT-9984] Why: the count falls too slowly to reach 0. Cure: fewer wires over blocks
  (most over u_frame_buffer.g_bank\[1\].u_high.u_macro)

The cause is in the placement. The write drivers of every bank and the read
AND-OR of all four banks sit in one place, around x = 150 um, instead of in
each bank's pair channel. Synthesis turned the RTL's per-bank read chain into
gates that take two banks each, so the placer has nothing that ties them to
one bank. The 256-bit buses of banks 0 and 1 then cross the central macro
pair on M6, the only horizontal layer over the macros. Fencing each bank's
cells into its channel moved the write side but not the read side, and
raised the overflow to 103,661 tracks, so it was dropped. The layout tool's
fences keep all other cells out, so a guide that lets them in could not be
had.

The ECO stage repairs on extracted wires and reroutes. It brought hold at FF
from +1.5 ps to +10.1 ps with 17 buffers on the clean route of the earlier
RTL. On the current one its rounds that touched the crowded area were undone,
and 48 markers and 4 slew violations remain.

4 Runs
------

The runs compare as follows. Slacks are in ps at SS (setup) and FF (hold),
from the flow's extraction.

============================= ======== ====== ======== ======= ==========
Run                           Overflow Setup  Hold FF  Markers Signoff
============================= ======== ====== ======== ======= ==========
Earlier RTL, first floorplan  9,057    n/a    n/a      4       not run
Macro gaps                    12,801   +34.1  +6.7     0       slack PASS
Scan enable slew repaired     12,801   +39.7  +10.1    0       not run
Current RTL, three calls      20,484   +22.6  +9.9     48      FAIL
============================= ======== ====== ======== ======= ==========

On the second row, ``signoff --only slack,electrical,clocks`` passed all 36
slack items and failed two others::

  fail slew/func/SS: 17 pins over; worst rebuffer418/A 0.4845 ns (at most 0.32)
  fail slew/func/TT: 63.874 ps (at most 60), u_ingress.held_data[201]$_DFF_P_/CLK

The first is the scan enable tree, which design repair leaves alone under
case analysis, so the stages now release it around ``repair_design``. The
second is one register 38 um from its leaf buffer.

On the final layout, ``signoff --only slack,electrical,clocks,routing``
passed every slack item (setup +44.9 ps, hold +3.6 ps) and every clocks item,
port skew and clock slew included. Routing and electrical failed::

  fail rules/Short/M6: 55 in .../routing/violations.txt: _03361_ and _03948_ at 150.564 100.560 um, ...
  fail shorts: 44 shorts: _10048_ to _10153_ on M4 at 117.052 21.708 um, ...
  fail slew/func/SS: 3 pins over; worst u_ingress.held_data[150]$_DFF_P_/D 0.4413 ns (at most 0.32)

Sign-off's hold slack (+3.6 ps) is 6 ps below the flow's (+9.9 ps at FF), so
the 10 ps margin of the ECO leaves little for flat timing at the top.

5 Not checked
-------------

Sign-off was run on the final layout with slack, electrical, clocks and
routing only, and power, IR, DRC, LVS, antenna, equivalence and the
simulations were not run on it. The SRAM paths rest on the kit's
typical-only view and are estimates. The shift mode was not timed by the
flow on the routed slice. The router warns that 34 SRAM pins are not entered
by half a wire width, which LVS may show as opens.

.. image:: rpl_slice_route_1.png
   :width: 100%
