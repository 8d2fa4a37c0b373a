narooma_rpl flat 4
==================

Flat timing of rpl_slice route 7 and narooma_rpl route 9, the layouts of the
word check at the head, by ``make checks`` at commit 98e5970 (the check of
narooma_rpl flat 3). Both levels are on OpenROAD's extraction, with
propagated clocks. All figures rest on the SRAMs' typical-only views and are
in ps.

1 Result
--------

Every path meets in both modes at both corners. The check still fails, on 80
port groups that take more of the cycle than budget set 2 gives the top.

::

    run        setup    TNS  fails   hold  fails  slice setup  slice hold  worst port margin  short bits
    func_SS      5.4    0.0      0   22.2      0         13.2        23.9              -29.0         241
    func_FF    212.0    0.0      0    7.9      0        192.8         8.4              -22.3         387
    shift_SS   611.2    0.0      0   22.2      0       5052.7        23.9              -29.0         179
    shift_FF   765.9    0.0      0    7.9      0       5200.9         8.4              -22.3         387
    FAIL flat timing: 80 misses (310 s)

The table compares the short groups by class with flat 3, the release
layouts.

============================  ===========  ===========
Class (worst margin)          Flat 3       Flat 4
============================  ===========  ===========
Misses                        102          80
Ingress setup                 -17.2        -11.4
Ingress hold                  -13.8        -5.1
Band outputs, hold            -14.7        -29.0
Occupancy read, setup         -16.2        -0.8
Egress                        -8.2         -4.3
Functional scan ports         -81.7        none short
Least window of a short bit   21.8         29.2
============================  ===========  ===========

The worst band-output misses are ``cfg_rdata`` and ``occ_write_mask`` hold
(``u_slice_4`` -29.0, ``u_slice_6`` -26.7, ``u_slice_5`` -26.2). The clock
step of route 9 put delay buffers ahead of the clock pins of ``u_slice_0``, 2
and 4, where route 8 had none. Why the band outputs lost hold margin, on
buffered and unbuffered instances alike, was not examined. Every short bit
still has a window of at least 29.2 ps (ingress at least 50.3 ps), so the
misses remain the top's placement of its part of the path, as flat 3 found.

2 Each instance
---------------

Worst slack and margin over the ``ing_``, ``egr_``, band, reset and test
interfaces, both modes and both corners.

=========  ===========  ==========  ============  ===========
Instance   Setup slack  Hold slack  Setup margin  Hold margin
=========  ===========  ==========  ============  ===========
u_slice_0  +22.0        +22.4       -0.8          -17.3
u_slice_1  +19.0        +33.7       -1.7          -15.2
u_slice_2  +15.9        +32.3       -4.4          -16.9
u_slice_3  +15.2        +33.4       -4.5          -14.3
u_slice_4  +17.2        +29.1       -3.9          -29.0
u_slice_5  +19.0        +30.7       -1.9          -26.2
u_slice_6  +8.9         +27.4       -11.4         -26.7
u_slice_7  +21.2        +30.9       +1.6          -21.6
=========  ===========  ==========  ============  ===========

3 Not done
----------

No new attempt on the class was made on this pair. The other own checks of
the same ``make checks`` run passed: scan shift through 40 chains, four-state
reset, core skew with the 80 SRAM clock pins (68.4 ps at SS, 66.3 ps at FF),
SLVT share (slice 11.8%, top 24.9%), occupancy loop (7 stages) and the n-well
taps of the merged GDS.
