rpl_slice sizing 1
==================

The window depth ``WINDOW_FRAMES`` is the slice's sizing parameter, planned at 8
and accepted from 2 to 12, and it is set to bring the slice nearest to the
estimate of 32,000 cells. The slice was synthesized at four depths with the
flow's synthesis script and settings (SS libraries, registers kept, scan
twins excluded), on the RTL of commit e2fefe0 and later, which holds the
scheduler's kept turn.

1 Result
--------

The cell counts at each depth are listed below.

=================  ========  ===================
``WINDOW_FRAMES``  Cells     From 32,000
=================  ========  ===================
5                  31,167    -833
6                  32,427    +427
7                  33,916    +1,916
8                  34,961    +2,961
=================  ========  ===================

The first synthesis, before the scheduler counted held copies and kept the
turn, gave 33,438 cells at 8 (run record rpl_slice placement 1). Each frame of
window depth costs about 1,300 to 1,500 cells, mostly in the window's slot
registers, its age matrix and the scheduler's allowed-copy logic over the
slots.

2 Decision
----------

The depth is set to 6, the nearest to 32,000 cells. The descriptor bound
falls to 128 + 6 = 134 frames held. All twelve testbench runs pass at 6, with
a line rate of 1000 per mille, a copy rate of 508 per mille and a latency of
10 cycles.

3 Not checked
-------------

The loss of copy throughput behind rate-limited targets at the shallower
window was not measured against the depth of 8. The routing records
rpl_slice route 1 and narooma_rpl route 1 were made at a depth of 8.
