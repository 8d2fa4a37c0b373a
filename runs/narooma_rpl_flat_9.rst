narooma_rpl flat 9
==================

Flat timing of rpl_slice route 8 and narooma_rpl route 14 (the top laid out
anew on the register port mend, with the ECO of commit fde1dfe), by ``make
check-flat-timing`` within ``make signoff`` on a clean clone of commit
fde1dfe. Both levels are on OpenROAD's extraction, with propagated clocks.
All figures rest on the SRAMs' typical-only views and are in ps.

1 Result
--------

Every path meets in both modes at both corners, and no port group of any
instance is short of budget set 2: the check passes.

::

    run             setup        TNS  fails     hold  fails  slice setup  slice hold  worst port margin  short bits
    func_SS           5.8        0.0      0     21.4      0         11.3        21.4                0.9           0
    func_FF         226.2        0.0      0      9.0      0        218.8         9.0                4.1           0
    shift_SS        650.9        0.0      0     21.4      0       5034.1        21.4                7.0           0
    shift_FF        780.9        0.0      0      9.0      0       5231.8         9.0                4.1           0
    PASS flat timing (186 s)

The top ECO DEF of that run is byte-identical to that of trial H of the
route 14 record, made in a scratch clone, whose flat timing gave the same
table.

2 Each class
------------

The worst margin of each class over the eight instances, both modes and
both corners (margin: flat slack less the slice's own at the same bit),
beside flat 8's. The flat 8 column is that of its run record, and the flat
9 column was computed from this run's port tables.

========================  =======  =======  =======================================
Class, check              Flat 8   Flat 9   Worst bit in flat 9
========================  =======  =======  =======================================
``ing_`` inputs, setup    +4.1     +6.7     ``u_slice_5/ing_data[247]``, func SS
``ing_`` inputs, hold     +5.7     +7.0     ``u_slice_0/ing_data[48]``, func SS
``egr_`` outputs, setup   +8.4     +4.4     ``u_slice_6/egr_data[221]``, func SS
``egr_`` outputs, hold    +3.1     +4.1     ``u_slice_2/egr_data[184]``, func FF
``egr_ready``, setup      +1.5     +0.9     ``u_slice_0/egr_ready``, func SS
``egr_ready``, hold       +18.7    +18.3    ``u_slice_1/egr_ready``, func FF
Band ``wgt_`` inputs      +5.6     +75.0    ``u_slice_7/wgt_rate_ok[28]``, func SS
Band outputs, hold        +7.5     +15.6    ``u_slice_7/occ_write_mask[16]``, func FF
Scan outputs, setup       +1.0     +12.5    ``u_slice_6/scan_out[0]``, func SS
Scan inputs, setup        +9.1     +9.1     ``u_slice_7/scan_in[2]``, func SS
``cfg_rdata``, hold       +15.7    +14.8    ``u_slice_3/cfg_rdata[49]``, func FF
========================  =======  =======  =======================================

The other classes (configuration, occupancy read, reset) keep more than 24
ps of margin.

3 Each instance
---------------

Worst margin over the ``ing_``, ``egr_``, band and reset interfaces, both
modes and both corners (setup / hold), from the check's interface table:

=========  ============  ============
Instance   Flat 8        Flat 9
=========  ============  ============
u_slice_0  +2.6 / +4.6   +0.9 / +6.6
u_slice_1  +2.9 / +6.3   +1.2 / +7.5
u_slice_2  +3.3 / +3.1   +1.3 / +4.1
u_slice_3  +2.3 / +6.3   +1.6 / +6.1
u_slice_4  +4.0 / +5.1   +1.0 / +5.8
u_slice_5  +4.9 / +8.2   +1.1 / +10.0
u_slice_6  +2.8 / +6.8   +1.0 / +8.3
u_slice_7  +1.5 / +7.5   +0.9 / +12.1
=========  ============  ============

4 Observations
--------------

- The least setup margin of every instance is now ``egr_ready`` (+0.9 to
  +1.6 ps), which the ECO trims by each slice's clock drive and no path
  repair can reach (run record narooma_rpl route 14).
- The egress outputs keep at least 4.1 ps of hold with the 4 ps guard of
  the budget scene, and at least 4.4 ps of setup after the hold buffers of
  late paths were sized.
- The scan outputs and band inputs, which were the thinnest classes of flat
  8, keep 12.5 ps or more.

5 Other own checks
------------------

In the same run: clock skew over both levels with the SRAM clock pins
71.2 ps at SS and 75.1 ps at FF (limit 120 ps), SLVT share 15.1% at the
slice and 21.3% at the top (19.7% on route 13; limit 35%), the occupancy
loop at 7 register stages (limit 8) and no n-well without a tap.
