rpl_slice insertion 1
=====================

Study of the slice's clock insertion delay, the mean arrival at the registers
that the top's port budgets count from. It rose from 262 ps at a window of
eight frames to 355 ps at six (rpl_slice route 2), and was 349.5 ps at SS
in the baseline rerun of this study. The layout after the fix is the one of
rpl_slice route 4, whose picture is shown.

.. image:: rpl_slice_route_4.png
   :width: 60%

1 Cause
-------

The tree itself was not at fault. Timed right after the tree builder, before
the SRAM clocks were attached, the baseline tree had a mean arrival of
235.3 ps at SS and 147.8 ps at FF, five buffers deep (BUFx24 root, BUFx16f,
two BUFx8, BUFx12 leaf, 30 to 55 ps each at SS). The SRAM clock attach then
tapped the root net ``core_clk`` for one SRAM and the root buffer's output for
two others, each with a wire of 60 to 170 um to the north edge. The root net
is driven by the port's driving cell (BUFx2 in the constraints), so the whole
tree slowed. The stage delays on one register's clock path at SS were as
follows, in ps.

========================  ================  ==========================
Stage                     Tree alone        After the SRAM taps
========================  ================  ==========================
Port (load 32.4 fF)       7.4               85.3 (slew 258 ps)
Root BUFx24               30.5              65.4
Second level BUFx16f      41.5              71.4
Register mean             235.3             380.1 (CTS estimate)
========================  ================  ==========================

The root tap alone moved the mean from 235.9 to 355.5 ps at SS and from 148.0
to 190.5 ps at FF, and the two taps on the root buffer's output 25 ps more.
Extracted after routing, the baseline's mean was 349.5 ps at SS and 194.0 ps
at FF. The NDR, the buffer list and the clock wire setting were the same in
both readings, so the 145 ps between them belong to the taps alone. The run
at a window of eight was not repeated. A set of taps that missed the root net
would account for the 93 ps between the two windows, but that is not shown.

2 Fix
-----

The SRAM attach leaves nets of ports alone and scores each tap with the move
of the register mean that it causes (rpl_slice SRAM clock 1). The attached
SRAMs now move the mean by 0.4 ps at SS.

=========================  =============  =============  =============
Figure                     Route 3        Baseline       Route 4
=========================  =============  =============  =============
Mean arrival, SS           372.5 ps       349.5 ps       252.5 ps
Mean arrival, FF           198.9 ps       194.0 ps       156.1 ps
Sign-off latency, SS       n/a            n/a            252.1 ps
Clock buffers              n/a            559            420
Setup, SS                  +32.3 ps       +22.5 ps       +30.0 ps
Hold, FF                   +10.1 ps       +10.0 ps       +11.7 ps
=========================  =============  =============  =============

The mean at SS is 97 ps lower than in the baseline, and with the 5% clock
derates the early and late paths of each port differ by about 10 ps less.

3 Not done
----------

What remains is the tree builder's own latency, which moves with the
netlist: with the RTL of rpl_slice route 4 it built seven to eight levels
(256 to 278 ps in its estimate, 252.5 ps extracted), with the earlier netlist
five to six (235.0 ps extracted). No setting of the builder was changed to
cut levels, so that figure stays open. The top's own tree must follow the new
insertion through the slice's timing views, which its flow reads.
