rpl_slice route 4
=================

Fourth run of the slice to GDS, at a window of six frames, with the SRAM
clock attach of rpl_slice SRAM clock 1 and the read and forward buses of the
frame buffer kept as one stage a bank. It looks at why the first global route
of route 3 overflowed by 11,817 tracks, most on M6 over the macro row, while
the detailed router cleared it.

.. image:: rpl_slice_route_4.png
   :width: 60%

1 Cause
-------

The congestion report of the baseline (the flow rerun after the test_mode
port went) was sorted by the nets through each overflowing gcell edge. Over
the macro row the overflow sat over the middle pair (x = 117 to 151 um), and
the read data of banks 0 and 1 (the ``rd_out`` nets of their SRAMs) ran
through 29% of those edges. All 512 of these bits crossed the middle of the
row, although the read bus of the RTL is a chain that passes each bit once
from channel to channel. Synthesis had joined the four stages of the chain
into gates that take the data of two banks at once, bank 0 with bank 3
(AO332), so each such gate sat somewhere between the far channels. The
forwarded write-buffer data was one OR over the eight entries of all banks,
and its register entered the read chain at bank 0, so the placer put that
register and the start of the read chain at x = 154 um, mid-row.

2 Fix
-----

The synthesis script keeps the nets that a level lists in ``KEEP_NETS``
(dont_touch, so no logic is merged across them), and the slice lists its
read and forward buses. In the RTL, the forward data now runs east through
the channels as one AND-OR stage a bank, like the read bus, and joins the
read data at its register by the east edge. The function is unchanged: both
the routed netlist of this run and that of the run before the RTL change are
proved equivalent to the new RTL (``make slice-equiv``, 37 s each).

The read bus stages now sit in the channels, one bank after the other: the
gates that drive the four stages have a median x of 104, 113, 159 and 203 um,
where they stood at 153, 153, 164 and 203 um with the read bus kept alone.
The runs compare as follows.

=====================================  ========  ========  ========  ========
Figure                                 Route 3   Baseline  Read bus  Route 4
=====================================  ========  ========  ========  ========
Overflow, first route                  11,817    13,048    7,442     2,897
Overflow after repair                  10,576    9,354     6,974     2,549
M6 share, first route                  71%       61%       72%       58%
Die above 100% of routable             11.7%     13.6%     n/a       3.9%
Router markers                         0         0         0         0
Detailed route                         n/a       1.5 min   0.7 min   0.7 min
Setup (SS), flow                       +32.3 ps  +22.5 ps  +24.8 ps  +30.0 ps
Hold (FF), flow                        +10.1 ps  +10.0 ps  +11.4 ps  +11.7 ps
Cells                                  n/a       49,289    49,812    49,238
=====================================  ========  ========  ========  ========

The congestion report of route 4's first global route, by layer::

  M2    370412   109999   29.70%   4 / 0 /  148
  M3    535495   227684   42.52%   0 / 3 /  445
  M4    400325   177942   44.45%   5 / 0 /  241
  M5    623157   208313   33.43%   0 / 1 /  373
  M6    477686   282900   59.22%   4 / 0 / 1690

Sign-off timing of this layout passed: setup +34.4 ps and hold +8.5 ps, all
eight timing checks (``--only timing``).

3 What failed
-------------

Two other plans were tried on this netlist and dropped. Global-route
capacity on M6 over the macros, set back to the full tracks with a region
adjustment of 0, read 2.5% less M6 capacity in the tool's own table and
13,242 tracks of overflow; the cause was not found. Holding each register
that drives an SRAM input (1,086) beside its pin through global placement
drew the bank logic into the channel tops and ended global routing at 37,877
tracks with GRT-0116.

4 Open
------

The overflow left lies at the top of the two middle channels (x = 101 to
117 and 151 to 167 um, y above 80 um), vertical on M3 and M5 inside the
channel and on M6 at the macro edges beside it. There the forward stages
(median y 86 to 89 um) meet the write-buffer registers, whose banks 0 and 1
still spread over channels 0 to 2, and about one read stage in ten, whose
SRAM pin lies 50 um lower. Removing the 3,786 hold buffers of the tree stage
before a trial global route left the overflow at 2,888 tracks, so they are
not the cause. The detailed router clears this overflow, but global routing
does not yet end at zero.
