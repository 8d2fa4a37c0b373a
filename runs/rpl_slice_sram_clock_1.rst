rpl_slice SRAM clock 1
======================

Run of the slice from the clock tree to GDS that sets how the ten SRAM clock
pins hang on the register tree. The layout is the one of rpl_slice route 4,
whose picture is shown. Figures are the flow's extracted ones unless marked
as sign-off, and rest on the SRAMs' typical-only views.

.. image:: rpl_slice_route_4.png
   :width: 60%

1 Cause
-------

The clock pins sit at the north edge of the macro row, 40 to 170 um of wire
from the nearest tree net that no clock gate stops. The attach of route 3 put
one BUFx12 beside each pin and fed it from the nearest leaf or up to three
levels above it, whichever brought that pin closest to the register mean
taken once at SS. Three faults followed from that rule:

* It walked up to the root net, which the port's driving cell drives. One
  such tap (bank 3, high half) loaded that net with 32.4 fF, the port's delay
  rose from 7.4 to 85.3 ps with a slew of 258 ps, and every register moved
  120 ps later, so the target that the tap had aimed at was gone (rpl_slice
  insertion 1).
* Each pin was judged alone. Later taps on the same net slowed the SRAMs
  already on it: three taps on one net left bank 0 high 52 ps after the mean,
  where its own choice had read +14 ps.
* FF was never looked at, and neither was the spread of the SRAM pins.

2 Fix
-----

The attach in ``flow/rpl_slice/cts.tcl`` now leaves the nets of ports alone,
and tries each net from the output of the three nearest leaves up to three
levels above, with one buffer at the pin or with a second buffer beside the
tapped net's driver, which takes the long wire off the tree net. Each choice
is timed at SS and FF with every attached SRAM pin and the register mean taken
again, and is scored by the worst SRAM gap plus the move of the register mean;
a second pass chooses again with all SRAMs in place. Leaves are found by
query, as the ungated buffers that drive register clock pins. The CTS stage
takes 4 minutes instead of 0.7.

The choices of the last pass lie 9.4 ps before to 5.4 ps after the mean at
SS in the estimate, and the extracted pins follow within 5 ps, a little
earlier::

  corner  clk min   clk mean   clk max   SRAM min   SRAM max
  SS        237.3      252.5     275.9      239.0      256.4
  FF        143.0      156.1     176.7      150.0      160.7

3 Result
--------

The arrivals of the registers and SRAM clock pins before and after are
compared below, in ps. Route 3 is the signed-off layout, and the baseline is
the same flow rerun with the test_mode port removed.

=============================  ==============  ==============  ==============
Figure                         Route 3         Baseline        Route 4
=============================  ==============  ==============  ==============
Registers, SS                  343.3 to 406.7  333.7 to 374.6  237.3 to 275.9
SRAM clock pins, SS            197.8 to 415.8  n/a to 375.0    239.0 to 256.4
Registers, FF                  180.8 to 225.0  177.4 to 219.5  143.0 to 176.7
SRAM clock pins, FF            104.3 to 223.2  n/a to 208.7    150.0 to 160.7
Registers and SRAMs, SS        218.0           n/a             38.6
Registers and SRAMs, FF        120.8           n/a             33.7
Hold buffers                   n/a             7,594           6,749
=============================  ==============  ==============  ==============

The SRAM pins now lie inside the register spread at both corners, 1.7 ps
after the earliest register at SS and 7.0 ps at FF, and 19.5 and 16.0 ps
before the latest. The hold buffers fell from 7,594 to 6,749, though the
share at the SRAM inputs was not counted apart. Sign-off
timing of the route 4 layout passed (setup +34.4 ps, hold +8.5 ps, clock skew
40.3 ps, port skew 16.8 ps).

``make check-skew`` counts the SRAM clock pins with the registers of both
levels from this run on. The flat run that the check reads now marks each
sink as a register or a memory, and the check fails if any slice shows no
SRAM pin. Route 5 of the top read 82.5 ps over the registers alone at SS,
with the SRAM pins between 278.8 and 511.3 ps left out. The flat run of
route 4, with the top rerun through its ECO stage on the new slice views,
gave the figures below, in ps.

=======  =========  =====  ==============  ==============  =====
Corner   Registers  SRAMs  Registers       SRAM pins       Skew
=======  =========  =====  ==============  ==============  =====
SS       79,518     80     402.5 to 468.0  406.2 to 444.2  65.6
FF       79,518     80     263.7 to 318.8  270.9 to 300.6  55.1
=======  =========  =====  ==============  ==============  =====

With the bound tightened to 50 ps the same run failed
(``scripts/clock_skew.py --limit 50``, exit 1)::

  SS          79518     80     402.5     468.0    65.6
  FF          79518     80     263.7     318.8    55.1
  FAIL clock skew: above 50 ps

4 Not checked
-------------

Route 3 had no SRAM minimum in its report. Its figures above come from the
route 3 database extracted again with the same rules, and the baseline's
minimum was not kept. The flat run's port tables still fall short of the
slice budgets by up to 164.7 ps at SS (221 ports, with every path of the
flat run meeting setup and hold), the open budget split of the top's route
5; it was not looked at here. The pass that reached
this layout is the greedy one above, not a search over all SRAMs together,
and the gaps depend on where the tree builder puts its leaves, so a new
netlist can land elsewhere in the spread.
