narooma_rpl flat 8
==================

Flat timing of rpl_slice route 8 and narooma_rpl route 13 (the ECO with the
port path step), by ``make check-flat-timing`` within ``make signoff`` on a
clean clone of commit 3ee6b2e. Both levels are on OpenROAD's extraction, with
propagated clocks. All figures rest on the SRAMs' typical-only views and are
in ps.

1 Result
--------

Every path meets in both modes at both corners, and no port group of any
instance is short of budget set 2: the check passes.

::

    run             setup        TNS  fails     hold  fails  slice setup  slice hold  worst port margin  short bits
    func_SS          13.1        0.0      0     21.4      0         11.3        21.4                1.0           0
    func_FF         228.0        0.0      0      7.5      0        218.8         9.0                3.1           0
    shift_SS        630.7        0.0      0     21.4      0       5034.1        21.4                5.7           0
    shift_FF        777.8        0.0      0      7.5      0       5231.8         9.0                3.1           0
    PASS flat timing (164 s)

The same check on the working checkout's copy of the layout made in a
scratch clone (the same ECO with comments only changed since) gave the same
tables, and the two top ECO DEFs are byte-identical.

2 Each class
------------

The worst margin of each class over the eight instances, both modes and
both corners (margin: flat slack less the slice's own at the same bit),
beside flat 7's. Both columns were computed from the two runs' port tables
by the same script.

========================  =======  =======  =======================================
Class, check              Flat 7   Flat 8   Worst bit in flat 8
========================  =======  =======  =======================================
``ing_`` inputs, setup    -18.7    +4.1     ``u_slice_6/ing_data[192]``, func SS
``ing_`` inputs, hold     +5.6     +5.7     ``u_slice_4/ing_data[48]``, func SS
``egr_`` outputs, setup   -19.4    +8.4     ``u_slice_2/egr_data[210]``, func SS
``egr_`` outputs, hold    +3.7     +3.1     ``u_slice_2/egr_data[93]``, func FF
``egr_ready``, setup      +1.5     +1.5     ``u_slice_7/egr_ready``, func SS
``egr_ready``, hold       +19.3    +18.7    ``u_slice_3/egr_ready``, func FF
Band ``wgt_`` inputs      -10.4    +5.6     ``u_slice_0/wgt_weight[119]``, func SS
Band outputs, hold        +7.5     +7.5     ``u_slice_7/occ_write_mask[13]``, func SS
Scan outputs, setup       -16.1    +1.0     ``u_slice_6/scan_out[2]``, func SS
Scan inputs, setup        +3.0     +9.1     ``u_slice_6/scan_in[0]``, func SS
``cfg_rdata``, hold       +15.7    +15.7    ``u_slice_2/cfg_rdata[30]``, func FF
========================  =======  =======  =======================================

The other classes (configuration, occupancy read, reset) keep more than 28
ps of margin in both runs.

3 Each instance
---------------

Worst margin over the ``ing_``, ``egr_``, band and reset interfaces, both
modes and both corners (setup / hold), from the check's interface table:

=========  ============  ============
Instance   Flat 7        Flat 8
=========  ============  ============
u_slice_0  -18.7 / +8.3  +2.6 / +4.6
u_slice_1  -14.7 / +6.9  +2.9 / +6.3
u_slice_2  -10.4 / +3.7  +3.3 / +3.1
u_slice_3  -11.6 / +6.9  +2.3 / +6.3
u_slice_4  -19.4 / +5.6  +4.0 / +5.1
u_slice_5  -16.4 / +7.9  +4.9 / +8.2
u_slice_6  -10.3 / +5.7  +2.8 / +6.8
u_slice_7  -9.8 / +7.5   +1.5 / +7.5
=========  ============  ============

4 Observations
--------------

- The ingress margins no longer follow one port buffer delay. The worst
  ``ing_data`` bit of four instances takes 17.2 to 18.4 ps from the port to
  the slice pin; that of the other four (``ing_data[192]`` of ``u_slice_0``,
  ``u_slice_5`` and ``u_slice_6``, ``ing_data[31]`` of ``u_slice_4``) takes
  45.7 to 50.6 ps and still keeps at least 4.1 ps of margin. On the two
  of these read in a timing probe (``u_slice_0`` and ``u_slice_4``), the
  slice pin loads the port buffer with 7.9 and 7.4 fF, and the buffer is an
  RVT BUFx4 that a repair after placement sized up from BUFx2, which the
  step leaves (it takes BUFx2 only); the slice alone sees the same pin load
  from its own driving cell. In flat 7 the worst bits took 31.2 to 38.5 ps.
- The egress outputs gained 27.8 ps at the worst bit with the hold buffers
  out, and their hold margin fell by 0.6 ps at the worst bit.
- The scan outputs and the band input that were short, which no port path
  step touched, gained 17.1 and 16.0 ps: the budget rounds, no longer held
  at the egress end, repaired them.
- The least margin is the scan output of ``u_slice_6`` at +1.0 ps, then
  ``egr_ready`` of ``u_slice_7`` at +1.5 ps, both setup at SS.

5 Other own checks
------------------

In the same run: clock skew over both levels with the SRAM clock pins
72.2 ps at SS and 67.7 ps at FF (limit 120 ps), SLVT share 15.1% at the
slice and 19.7% at the top (16.8% on route 12; limit 35%), and the occupancy
loop at 7 register stages (limit 8).
