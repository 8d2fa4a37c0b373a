narooma_rpl placement 1
=======================

First full-size run of the top from synthesis through detailed placement, with
the eight slices as hardened blocks taken from the placed slice (abstract LEF
and one Liberty view per corner), on the top RTL as released for layout.

.. image:: narooma_rpl_place_1.png
   :width: 30%

1 Result
--------

The placed top meets setup in functional and shift mode at SS with ideal
clocks, the 5% derates and the setup uncertainty in, with the scan flops
swapped and stitched. Slack inside the slices is not part of these figures,
since the slice views stand for it. All figures rest on the placed slice
abstract and on typical-only SRAM views inside it, so they are estimates.

The figures of the run are listed below.

=================================== ======================================
Figure                              Value
=================================== ======================================
Die                                 275.886 x 974.700 um
Slice outline                       263.790 x 106.920 um
Channels                            6 x 11.880 um (44 rows)
Band                                48.060 um (178 rows)
Synthesized cells                   30,289 (8,083 registers)
Instances after placement           64,109 (15,966 taps and end caps)
Port buffers                        4,533
Cell area after placement           7,368 um2 (17% of the area beside the slices)
SLVT share                          9.0%
Setup WNS, TNS (func, SS)           +36.6 ps, 0 ps
Setup WNS by clock (func, SS)       core_clk +36.6 ps, ctrl_clk +703.2 ps
Hold WNS (func, SS, ideal)          +19.9 ps
Setup, hold WNS (shift, SS)         +531.3 ps, +19.9 ps
Scan chains 32 to 35                2,646, 2,647, 2,647 (core_clk), 139 (ctrl_clk)
Bump sources                        120 VDD, 120 VSS bumps at 32.4 um, 360 points on M9
=================================== ======================================

The worst functional endpoints lie in the occupancy accumulator, where the
weight and over-share registers compare the summed occupancy with the share.
The egress ready input of the two outer lower slices follows::

  u_occupancy.wgt_over_share[24]/D   841.9  805.3   36.6 (MET)
  u_occupancy.wgt_weight[36]/D       845.0  796.5   48.5 (MET)
  u_slice_7/egr_ready                481.2  432.5   48.7 (MET)
  u_slice_4/egr_ready                481.1  432.3   48.8 (MET)

The other port paths have more room: ingress inputs +106 ps, egress outputs
+135 ps, the register port over 1.7 ns. The long legs of the occupancy loop,
from the channel registers of ``u_slice_3`` and ``u_slice_7`` to the
accumulator and back, keep +99 to +106 ps, and every channel register reaches
the band-facing pins of its slice with more than 230 ps. A second draw of the
global placement (seed 7) ended at +46.7 ps.

2 Runs that led here
--------------------

The first placement fenced each channel stage into the whole of its channel,
and the two stages beside the band into the two halves of the band. The placer
keeps other cells out of such a region, so the band logic went into the 6 um
port margins along the whole die height, and repair ended far short::

  [INFO GPL-1003] Available Free Area          9522.9070
  [INFO LPN-0116] The worst path runs from u_control_port.access_addr\[6\]$_DFFE_PP_/CLK
                  to u_registers.limit_offset\[442\]$_SDFFE_PP1P_/D, with slack -1061.342.

Each region is now a strip of 22 rows along the band-facing edge of its
slice, which leaves half of every channel and the middle 36 um of the band to
the band logic and to repair buffers. The free area rose to 27,576 um2.

A run with timing repair held to the synthesized logic (no pin swaps or
rebuilt cones, as in the slice flow) ended at -118 ps on the same summing
paths of the occupancy accumulator, and was not kept. Repair now rebuilds
cones (375 in this run), which the equivalence check has to follow.

With the scan port delays changed, the same script ended at -64.6 ps on the
same endpoints, 84 ps from the run before, so the result moves by that much
between draws. Repair now aims 30 ps past the clock (setup margin), which
gave +36.6 ps, and +46.7 ps with another seed.

The first early sign-off of the constraints failed on the scan ports in
functional mode::

  fail input_delay/func: 36 inputs have no set_input_delay: scan_in[0], ...
  fail paths: 1 of 15 exceptions match no path in any mode: set_false_path at
       constraints/narooma_rpl_func.sdc:103

The false path to ``scan_out`` was replaced by a nominal 100 ps on the clock of
each chain (a delay of zero fails, since the bound must lie above zero), and
shift mode drops the removal check at the reset synchronizers, whose outputs
test mode bypasses. That check had read -7.2 ps with ideal clocks.

The runs compare as follows. The first three ran on an earlier placed slice
and top RTL, the last two on the released ones.

====================================== ========== ========== ===========
Run                                    WNS (ps)   TNS (ps)   Failing
====================================== ========== ========== ===========
Stage regions over channels and band   -1061.2    -868,110   2,908
Stage strips, no rebuilt logic         -117.6     -7,061     141
Stage strips, repair rebuilds logic    +18.3      0          0
Released RTL and slice, no margin      -64.6      -2,147     104
Released RTL and slice, 30 ps margin   +36.6      0          0
====================================== ========== ========== ===========

3 Not checked
-------------

No clock tree, routing, extraction or fast corner was run, and hold is
judged with ideal clocks only. The power grid was built but not analysed for
IR drop, and its vias above M6 were not checked against the DRC deck. The
chains were traced by the floorplan check but not simulated. Early sign-off
ran on a configuration of the run's own, since the top's sign-off
configuration does not exist yet.
