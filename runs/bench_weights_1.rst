Testbench run weights 1
=======================

The ``weights`` run of the top testbench sends two targets per slice, with
frames split between them in the ratio of their weights, through a congested
egress (ready half of the time). It checks each period in which both targets
have an allowed copy in the window against the deficit bound of the
Narooma-RPL Specification, section 2.5, and checks that the heavier target
takes more segments over those periods.

1 Failure
---------

The first runs on the full RTL failed the second check on five slices. The
deficit bound held in every period. The lines below are from the run on the
commit that added the slice RTL::

  BENCH FAIL cycle 9348: slice 1: targets 1 and 9 (weights 2:1) took 94:616 segments while both waited
  BENCH FAIL cycle 9348: slice 2: targets 2 and 10 (weights 3:1) took 0:377 segments while both waited
  BENCH FAIL cycle 9348: slice 4: targets 4 and 12 (weights 1:3) took 426:0 segments while both waited

2 Cause
-------

Two rules of the scheduler combined. A target counted as idle whenever it had
no copy in the window, and an idle target holds its quantum, so a target whose
frames entered the window one at a time was handed a fresh quantum after every
pick. The turn also passed to the next target at every pick, so the lighter
target's frame was picked as soon as it appeared, ahead of the heavier
target's waiting copies. In a waveform, the deficit of target 10 on slice 2
fell from 64 to 17 at each pick and was back at 64 two cycles later.

3 Fix
-----

The scheduler now counts the copies held per target anywhere in the slice,
and a target is idle only when none is held. A target whose copies wait only
behind the window keeps its deficit and takes no refill. The turn stays with
the picked target while it stays eligible, and the cycle in which the picked
target is held off picks nothing when that target still has a positive
deficit and another pending copy.

The segments taken while both targets waited are compared below.

=====  =======  ============  ===========
Slice  Weights  Before        After
=====  =======  ============  ===========
1      2:1      94:616        1228:520
2      3:1      0:377         1183:424
3      1:2      612:94        566:1133
4      1:3      426:0         472:1235
7      5:3      524:806       855:95
=====  =======  ============  ===========

All twelve runs pass after the fix, with a line rate of 1000 per mille, a copy
rate of 517 per mille and a latency of 10 cycles. A target that holds the turn
is still picked at most every second cycle, as before, and the rate figures
did not fall.

4 Not checked
-------------

The check compares totals over the periods in which both targets wait. It does
not hold each period to the weight ratio, because the window is eight frames
deep and most periods hold only a few picks.
