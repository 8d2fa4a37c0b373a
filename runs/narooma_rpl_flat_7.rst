narooma_rpl flat 7
==================

Flat timing of rpl_slice route 8 and narooma_rpl route 12, by ``make
check-flat-timing`` at commit 0e7c7d6. Both levels are on OpenROAD's
extraction, with propagated clocks. All figures rest on the SRAMs'
typical-only views and are in ps.

1 Result
--------

Every path meets in both modes at both corners, but 15 port groups are short
of budget set 2, all in setup at SS, so the check fails:

::

    run             setup        TNS  fails     hold  fails  slice setup  slice hold  worst port margin  short bits
    func_SS          13.1        0.0      0     21.4      0         11.3        21.4              -19.4        1091
    func_FF         228.6        0.0      0      7.5      0        218.8         9.0                3.7           0
    shift_SS        630.7        0.0      0     21.4      0       5034.1        21.4                5.6           0
    shift_FF        777.8        0.0      0      7.5      0       5231.8         9.0                3.7           0
    FAIL flat timing: 15 misses (197 s)

The short groups, with the worst bit of each and the top's part of its path
(clock: the launch with its external delay, or the capture, against the
instance's mean register arrival; port: port buffer; hold: hold buffers):

=========  ====================  =======  ======  =====  =====  =====
Instance   Worst bit             Margin   Clock   Port   Hold   Logic
=========  ====================  =======  ======  =====  =====  =====
u_slice_0  ``ing_data[21]``      -18.7    399.5   38.1   0      0
u_slice_0  ``wgt_weight[119]``   -10.4    107.1   0      0      279.3
u_slice_1  ``ing_data[152]``     -14.7    397.6   34.4   0      0
u_slice_1  ``ing_dest_func[2]``  -1.4     396.1   26.3   0      0
u_slice_2  ``egr_data[106]``     -9.1     -8.2    28.5   86.6   0
u_slice_2  ``egr_func[1]``       -8.7     -8.2    18.4   95.0   0
u_slice_2  ``ing_data[96]``      -10.4    396.7   32.1   0      0
u_slice_3  ``ing_data[99]``      -11.6    397.7   33.9   0      0
u_slice_4  ``egr_data[106]``     -19.4    -19.7   18.5   92.8   0
u_slice_4  ``ing_data[243]``     -11.8    395.9   35.2   0      0
u_slice_5  ``ing_data[163]``     -16.4    398.2   38.5   0      0
u_slice_6  ``ing_data[243]``     -10.3    396.2   33.9   0      0
u_slice_6  ``scan_out[2]``       -16.1    -18.5   0      0      370.3
u_slice_7  ``ing_data[96]``      -9.8     397.6   31.2   0      0
u_slice_7  ``scan_out[2]``       -10.6    -17.9   0      0      311.1
=========  ====================  =======  ======  =====  =====  =====

2 Observations
--------------

The following was read from the check's tables and the ECO's log.

- The ingress inputs are short on all eight instances, and the margin
  follows the port buffer's delay: 31.2 ps of buffer gives -9.8, and 38.1 to
  38.5 ps give -16.4 to -18.7. The port buffer of each instance's worst bit is
  an RVT BUFx2, as are 1,094 of the 2,206 buffers on the ``ing_`` ports (463
  more are LVT BUFx2, 570 SLVT BUFx3). The budget of
  412 ps counts 360 ps at the top's ports and the flat launch reference up to
  37 ps after the slice's mean, which leaves about 15 ps for the port buffer
  and its wire.
- The egress outputs are short on ``u_slice_2`` and ``u_slice_4``, whose
  clock pins took a delay buffer in the ECO, and their paths carry 87 to 95 ps
  of hold buffers on the top's side.
- The scan outputs of ``u_slice_6`` and ``u_slice_7`` and one band input of
  ``u_slice_0`` run through 279 to 370 ps of repeaters on the top's side.
- The slices' mean register arrival lies within 2 ps of the die's (443.7 to
  445.9 ps against 443.9 ps at SS), and the clock pins within 3 ps of each
  other (206.3 to 209.2 ps).
- The ECO's budget scene at SS read the same classes short (setup -27.0 ps
  after its last round), so its repair did not reach them.

3 Trial
-------

A first trial reran only the top's ECO, in a scratch clone of 90a9d58 with a copy
of this build, with the 1,627 BUFx2 cells on the ``ing_`` port nets swapped
for SLVT BUFx3 ahead of the budget scenes' repair. The change was not
committed, and its layout had no sign-off.

====================================  ==================  ==================
Figure                                Route 12            Trial
====================================  ==================  ==================
Short port groups                     15                  9
Short bits                            1,091               21
``ing_data`` worst margin             -18.7               -2.8
Worst ``ing_data`` port buffer        38.5 ps             44.9 ps (one bit)
Egress outputs, worst margin          -19.4               -19.2
Scan outputs, worst margin            -16.1               -16.3
``wgt_weight`` of ``u_slice_0``       -10.4               -10.5
Top setup at SS, hold at FF (ECO)     +13.1, +7.5 ps      +13.1, +8.3 ps
====================================  ==================  ==================

The port buffers account for the ingress shortfall. The egress outputs, the
scan outputs and the band input are separate causes and did not move.

A second trial did the same without the ECO's delay buffers ahead of early
slice clock pins, to see whether those buffers made the egress outputs of
``u_slice_2`` and ``u_slice_4`` late. It ended with 18 short groups (357
bits): egress outputs short on five instances by up to 15.2 ps, ``egr_ready``
on four by up to 0.9 ps, ``ing_data`` on two by up to 6.8 ps and scan outputs
on two by up to 16.5 ps, with top setup +11.7 ps. The delay buffers are
therefore not the cause of the egress shortfall.

4 Not checked
-------------

Route 11's port buffer cells and delays, which would show what changed since
flat 6, were not measured, since its layout was not rebuilt.
