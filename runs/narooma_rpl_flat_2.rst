narooma_rpl flat 2
==================

Flat timing of the top and its eight slices on rpl_slice route 6 and
narooma_rpl route 8 (commit 667888b), the first pair built with budget set 2
of the specification, section 7.2, at both levels and closed in sign-off's
slack check. The method is that of narooma_rpl flat 1: ``make
check-flat-timing`` on OpenROAD's extraction of both levels, one corner and
one mode of the top's SDC in each session, and each port's margin as its flat
slack less the slice's own slack through the same pins. All figures rest on
the SRAMs' typical-only views and are in ps.

1 Result
--------

The worst flat slack of each run is listed below, beside the later build of
flat 1 (budget set 1).

=========  ==================  ==================
Run        Set 1 (flat 1)      Set 2 (this run)
           (setup / hold)      (setup / hold)
=========  ==================  ==================
func SS    +6.5 / +18.0        +5.1 / +23.3
func FF    +204.2 / +7.4       +212.2 / +10.1
shift SS   +582.2 / +18.0      +618.0 / +23.3
shift FF   +755.4 / +7.4       +772.5 / +10.1
=========  ==================  ==================

Every path meets in both modes at both corners, and every loaded net carries
parasitics. The check still fails, on 102 cases of an instance's port group
whose margin is negative in one run (against 243 under set 1 on flat 1's later
build, and 169 on the set-2 pair of route 6 before the top's egress hold
padding was stopped). The whole check took 139 s.

::

    run             setup        TNS  fails     hold  fails  slice setup  slice hold  worst port margin  short bits
    func_SS           5.1        0.0      0     23.3      0         18.6        27.0              -81.7         824
    func_FF         212.2        0.0      0     10.1      0        204.5        10.7               -9.6        1015
    shift_SS        618.0        0.0      0     23.3      0       5074.5        27.0              -14.7          63
    shift_FF        772.5        0.0      0     10.1      0       5216.6        10.7               -9.6        1015
    FAIL flat timing: 102 misses (139 s)

2 Slice ports
-------------

The tables give, for each instance and interface, the worst flat slack and the
worst margin over the interface's ports, as slack / margin, copied from the
check's ``interfaces.txt``. The functional mode comes first.

=========  =========  ==================  ==================  ==================  ==================
Instance   Interface  SS setup            SS hold             FF setup            FF hold
=========  =========  ==================  ==================  ==================  ==================
u_slice_0  ing        +31.2 / -17.1       +136.7 / -0.9       +233.3 / +11.1      +60.5 / +24.7
u_slice_0  egr        +20.9 / -1.1        +93.9 / +11.4       +216.6 / +12.0      +34.6 / -2.0
u_slice_0  band       +202.8 / +42.0      +122.7 / -14.7      +559.9 / +260.1     +39.2 / +8.5
u_slice_0  reset      +413.5 / +275.2     +302.4 / +146.6     +643.8 / +334.2     +136.7 / +88.3
u_slice_0  test       +196.0 / +116.2     +82.9 / +33.9       +477.1 / +232.0     +39.5 / +1.9
u_slice_1  ing        +33.7 / -2.6        +126.2 / -10.2      +244.0 / +24.2      +48.8 / +18.2
u_slice_1  egr        +30.4 / +8.4        +96.0 / +13.7       +227.2 / +22.6      +34.4 / +4.1
u_slice_1  band       +200.2 / +39.4      +128.3 / -1.7       +552.1 / +252.2     +40.8 / +7.7
u_slice_1  reset      +414.2 / +275.9     +300.2 / +144.4     +643.2 / +333.5     +132.8 / +84.3
u_slice_1  test       +107.5 / +3.6       +197.4 / +148.3     +380.5 / +171.8     +101.2 / +63.6
u_slice_2  ing        +26.8 / -11.2       +141.1 / +4.3       +231.5 / +13.9      +61.5 / +18.4
u_slice_2  egr        +17.6 / -4.3        +100.4 / +18.2      +214.9 / +10.3      +28.4 / -8.2
u_slice_2  band       +222.4 / +56.3      +147.9 / -8.5       +569.0 / +272.4     +40.4 / -7.3
u_slice_2  reset      +414.4 / +276.0     +304.8 / +149.1     +636.5 / +326.8     +144.0 / +95.5
u_slice_2  test       +77.5 / +4.9        +206.0 / +156.9     +393.9 / +153.7     +125.8 / +88.2
u_slice_3  ing        +35.2 / +0.5        +121.3 / -11.2      +246.1 / +25.9      +46.5 / +17.6
u_slice_3  egr        +31.0 / +9.0        +95.3 / +13.0       +227.7 / +23.1      +33.8 / +4.3
u_slice_3  band       +227.8 / +67.0      +128.6 / +7.8       +569.3 / +269.2     +41.9 / +9.9
u_slice_3  reset      +420.9 / +282.6     +293.2 / +137.5     +649.7 / +340.0     +128.1 / +79.7
u_slice_3  test       +92.4 / +19.8       +324.1 / +256.3     +351.5 / +141.5     +177.5 / +139.9
u_slice_4  ing        +27.4 / -17.2       +140.7 / +3.9       +229.4 / +8.9       +64.6 / +20.2
u_slice_4  egr        +17.3 / -4.6        +89.7 / +7.6        +212.4 / +7.9       +30.4 / -6.3
u_slice_4  band       +150.0 / -16.2      +131.4 / -12.0      +454.5 / +152.4     +32.3 / -6.9
u_slice_4  reset      +374.6 / +236.3     +340.1 / +184.4     +622.4 / +312.7     +156.3 / +107.9
u_slice_4  test       +213.8 / +122.4     +129.4 / +45.5      +472.6 / +227.5     +57.9 / +14.4
u_slice_5  ing        +40.0 / -0.6        +123.3 / -13.8      +244.2 / +24.5      +49.0 / +18.6
u_slice_5  egr        +32.6 / +5.8        +93.5 / +11.2       +227.2 / +22.7      +34.6 / +8.4
u_slice_5  band       +256.5 / +90.4      +123.3 / -5.2       +584.0 / +282.0     +39.7 / +6.7
u_slice_5  reset      +410.2 / +271.8     +307.5 / +151.8     +636.4 / +326.7     +141.6 / +93.2
u_slice_5  test       +181.6 / +59.1      +167.1 / +118.0     +432.2 / +200.8     +96.4 / +58.8
u_slice_6  ing        +23.6 / -13.9       +140.7 / +7.2       +230.5 / +11.6      +64.7 / +23.7
u_slice_6  egr        +14.4 / -7.6        +86.8 / +4.5        +212.2 / +7.6       +33.5 / -3.0
u_slice_6  band       +233.7 / +71.9      +131.8 / -4.4       +552.4 / +258.6     +41.5 / +1.8
u_slice_6  reset      +367.1 / +228.8     +337.5 / +181.8     +613.1 / +303.4     +158.3 / +109.9
u_slice_6  test       +112.1 / +34.2      +238.3 / +189.2     +400.7 / +155.6     +131.8 / +94.2
u_slice_7  ing        +36.6 / -0.9        +128.0 / -8.7       +242.3 / +24.4      +49.6 / +20.7
u_slice_7  egr        +28.3 / +6.4        +98.6 / +16.2       +225.2 / +20.7      +37.0 / +17.0
u_slice_7  band       +201.3 / +35.2      +125.6 / -12.8      +557.8 / +255.8     +38.1 / -9.6
u_slice_7  reset      +391.0 / +252.7     +315.6 / +159.9     +632.1 / +322.4     +138.6 / +90.1
u_slice_7  test       +80.0 / -81.7       +291.8 / +236.4     +354.5 / +129.8     +198.2 / +160.6
=========  =========  ==================  ==================  ==================  ==================

The shift mode follows. Its setup slacks hold the 10 ns period.

=========  =========  ==================  ==================  ==================  ==================
Instance   Interface  SS setup            SS hold             FF setup            FF hold
=========  =========  ==================  ==================  ==================  ==================
u_slice_0  ing        +5490.2 / +230.9    +136.7 / -0.9       +5692.3 / +259.1    +60.5 / +24.5
u_slice_0  egr        +5524.9 / +233.2    +93.9 / +11.4       +5720.6 / +264.2    +34.6 / -2.0
u_slice_0  band       +9301.8 / +3883.0   +122.7 / -14.7      +9658.9 / +4101.1   +39.2 / +8.5
u_slice_0  reset      +9512.5 / +4175.2   +302.4 / +146.6     +9742.8 / +4234.2   +136.7 / +88.3
u_slice_0  test       +5395.0 / +307.2    +82.9 / +33.9       +5676.1 / +423.0    +39.5 / +1.9
u_slice_1  ing        +5492.7 / +245.4    +126.2 / -10.2      +5703.0 / +263.5    +48.8 / +18.2
u_slice_1  egr        +5534.4 / +234.3    +96.0 / +13.7       +5731.2 / +248.1    +34.4 / +4.1
u_slice_1  band       +9299.2 / +3880.4   +128.3 / -1.7       +9651.1 / +4093.2   +40.8 / +7.7
u_slice_1  reset      +9513.2 / +4175.9   +300.2 / +144.4     +9742.2 / +4233.5   +132.8 / +84.3
u_slice_1  test       +5306.5 / +194.6    +197.4 / +148.3     +5579.5 / +362.8    +101.2 / +63.6
u_slice_2  ing        +5485.8 / +236.8    +141.1 / +4.3       +5690.5 / +261.9    +61.5 / +18.2
u_slice_2  egr        +5521.6 / +249.2    +100.4 / +18.2      +5718.9 / +262.4    +28.4 / -8.2
u_slice_2  band       +9321.4 / +3897.3   +147.9 / -8.5       +9668.0 / +4113.7   +40.4 / -7.3
u_slice_2  reset      +9513.4 / +4176.0   +304.8 / +149.1     +9735.5 / +4226.8   +144.0 / +95.5
u_slice_2  test       +5276.5 / +195.9    +206.0 / +156.9     +5592.9 / +344.7    +125.8 / +88.2
u_slice_3  ing        +5494.2 / +248.5    +121.3 / -11.2      +5705.1 / +263.6    +46.5 / +17.6
u_slice_3  egr        +5535.0 / +254.8    +95.3 / +13.0       +5731.7 / +247.9    +33.8 / +4.3
u_slice_3  band       +9326.8 / +3908.0   +128.6 / +7.8       +9668.3 / +4110.2   +41.9 / +9.9
u_slice_3  reset      +9519.9 / +4182.6   +293.2 / +137.5     +9748.7 / +4240.0   +128.1 / +79.7
u_slice_3  test       +5291.4 / +210.8    +324.1 / +256.3     +5550.5 / +332.5    +177.5 / +139.9
u_slice_4  ing        +5486.4 / +230.8    +140.7 / +3.9       +5688.4 / +256.9    +64.6 / +20.1
u_slice_4  egr        +5521.3 / +238.0    +89.7 / +7.6        +5716.4 / +264.9    +30.4 / -6.3
u_slice_4  band       +9249.0 / +3824.8   +131.4 / -12.0      +9553.5 / +3993.4   +32.3 / -6.9
u_slice_4  reset      +9473.6 / +4136.3   +340.1 / +184.4     +9721.4 / +4212.7   +156.3 / +107.9
u_slice_4  test       +5412.8 / +313.4    +129.4 / +45.5      +5671.6 / +418.5    +57.9 / +14.4
u_slice_5  ing        +5499.0 / +247.4    +123.3 / -13.8      +5703.2 / +272.5    +49.0 / +18.6
u_slice_5  egr        +5536.6 / +220.8    +93.5 / +11.2       +5731.2 / +252.4    +34.6 / +8.4
u_slice_5  band       +9355.5 / +3931.4   +123.3 / -5.2       +9683.0 / +4123.0   +39.7 / +6.7
u_slice_5  reset      +9509.2 / +4171.8   +307.5 / +151.8     +9735.4 / +4226.7   +141.6 / +93.2
u_slice_5  test       +5380.6 / +250.1    +167.1 / +118.0     +5631.2 / +391.8    +96.4 / +58.8
u_slice_6  ing        +5482.6 / +234.1    +140.7 / +7.2       +5689.5 / +259.6    +64.7 / +23.6
u_slice_6  egr        +5518.4 / +241.6    +86.8 / +4.5        +5716.2 / +264.6    +33.5 / -3.0
u_slice_6  band       +9332.7 / +3912.9   +131.8 / -4.4       +9651.4 / +4113.1   +41.5 / +1.8
u_slice_6  reset      +9466.1 / +4128.8   +337.5 / +181.8     +9712.1 / +4203.4   +158.3 / +109.9
u_slice_6  test       +5311.1 / +225.2    +238.3 / +189.2     +5599.7 / +346.6    +131.8 / +94.2
u_slice_7  ing        +5495.6 / +247.1    +128.0 / -8.7       +5701.3 / +272.4    +49.6 / +20.7
u_slice_7  egr        +5532.3 / +226.1    +98.6 / +16.2       +5729.2 / +272.4    +37.0 / +17.0
u_slice_7  band       +9300.3 / +3876.2   +125.6 / -12.8      +9656.8 / +4096.8   +38.1 / -9.6
u_slice_7  reset      +9490.0 / +4152.7   +315.6 / +159.9     +9731.1 / +4222.4   +138.6 / +90.1
u_slice_7  test       +5279.0 / +109.3    +291.8 / +236.4     +5553.5 / +320.8    +198.2 / +160.6
=========  =========  ==================  ==================  ==================  ==================

3 Shortfall by class
--------------------

The check's ``shortfall.txt`` splits the flat path outside the slice for the
worst bit of each short group. No hold buffer stands on the worst egress path
of any instance, where route 6 had up to six. What is left:

- Ingress setup short by up to 17.2 ps (``u_slice_4``) and hold by up to
  13.8 ps (``u_slice_5``). The top's port buffers take 22 to 36 ps against
  the 25 ps that the budget allows, and the flat reference register's clock
  sits 20 to 37 ps from the instance's mean.
- Band outputs' hold short by up to 14.7 ps (``occ_write_mask``,
  ``cfg_rdata``), with under 1 ps of wire to the channel registers, which
  capture after the slice's mean.
- ``u_slice_4``'s ``occ_read_target`` setup short by 16.2 ps: 241 ps of
  buffers, 64 ps of logic and 135 ps of wire to a channel register placed
  away from the pin.
- Egress short by up to 8.2 ps (hold at FF, ``u_slice_2``).
- The functional scan ports short by up to 81.7 ps (``u_slice_7``) against
  the top's nominal 100 ps outside, with +80.0 ps of flat slack.

4 Statement on the one set
--------------------------

Budget set 2 is one set of constraints for all eight instances in both
orientations, with no per-instance constraint or exception, and with it every
flat path of all eight meets in both modes at SS and FF. It does not hold with
margin at every port: the 102 groups above take more than the budget gives
them, by at most 17.2 ps outside the functional scan ports. Set 2 is the one
revision allowed, so these stay open in ``signoff/pending``.

5 Not done
----------

The typical corner, crosstalk and the SRAMs' slow and fast behaviour were not
timed. The flat session's mean clock arrival averages the registers of both
levels, so the flat slack of the top's port paths is not sign-off's.
