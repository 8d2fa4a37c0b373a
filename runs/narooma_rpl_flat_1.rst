narooma_rpl flat 1
==================

First flat timing of the top and its eight slices on OpenROAD's extraction,
with every slice port's margin against the slice budget. It ran on two routed
builds of both levels: the baseline build that preceded this work, and the next
build, whose top ECO repairs on OpenROAD's extraction (commit 1839a6b). All
figures rest on the SRAMs' typical-only views and are in ps.

1 Method
--------

``make check-flat-timing`` (``scripts/flat_timing.py``) extracts each routed
level with OpenROAD's extractor, the kit's ``rcx_patterns.rules`` and the cut
resistance of ``flow/common/via_resistance.tcl``. A SPEF of the flow is taken
only when its header names OpenROAD and it is as new as its DEF, which holds
for the later build's top (``8_eco.spef``) and for neither level of the
baseline. ASAP7 has one RC set, so one SPEF per level serves the slow corner
(max RC) and the fast one (min RC).

Both netlists are linked with their hierarchy, and each slice instance reads
the slice's SPEF by its path. Each session loads one corner and one mode of the
top's SDC (``func`` and ``shift`` at SS and FF), with the SDC's 5% derates, 10%
on the SRAMs, and propagated clocks. A loaded net without parasitics fails the
run. In each mode and corner the slice is then timed alone under its own
constraints, and a port's margin is its flat slack less the slice's own slack
through the same pins. That is the top-side slack T of the rebudget rule in
section 7.2 of the specification (flat slack about S + T), so a negative margin
is time that the top takes beyond the budget the slice was signed off with. For
the worst bit of each group short of its budget, the flat path's part outside
the slice is split into port buffers, hold buffers, other buffers, logic and
wire (``shortfall.txt``).

On the later build the whole check took 165 s: both netlists, the slice's
extraction (about 40 s, the top's SPEF came from the flow) and eight timing
sessions on three threads.

2 Result
--------

The worst flat slack of each run is listed below, for the baseline as the check
read it before (the top's SPEF from the layout tool's extraction) and with
OpenROAD's extraction, and for the later build.

=========  ==================  ==================  ==================
Run        Baseline, before    Baseline            Later build
           (setup / hold)      (setup / hold)      (setup / hold)
=========  ==================  ==================  ==================
func SS    +3.0 / +21.6        -42.9 / +22.1       +6.5 / +18.0
func FF    +219.3 / +8.7       +216.3 / +5.0       +204.2 / +7.4
shift SS   +567.8 / +11.1      +576.8 / +3.9       +582.2 / +18.0
shift FF   +729.8 / -20.4      +731.6 / -23.8      +755.4 / +7.4
=========  ==================  ==================  ==================

On the baseline the top's SPEF equals sign-off's apart from its date, and the
func SS miss (``u_control_port.access_addr`` to ``u_registers.data_low``, eight
endpoints, with ``scan_out[14]`` at -12.6) is one the old figure passed. The
later build meets setup and hold in all four runs, and its func SS setup and FF
hold equal the top flow's own final report (+6.5 and +7.4). The check still
fails there, on 243 cases of a port group of one instance whose margin is
negative in one run (1,596 port bits at func SS, 1,649 at func FF).

3 Slice ports
-------------

The tables below give, for each instance and interface, the worst flat slack
and the worst margin over the interface's ports (``band`` holds ``wgt_``,
``occ_`` and ``cfg_``, ``test`` the scan ports), from the later build, as slack
/ margin. The functional mode comes first.

=========  =========  ===============  ===============  ===============  ===============
Instance   Interface  SS setup         SS hold          FF setup         FF hold
=========  =========  ===============  ===============  ===============  ===============
u_slice_0  ing        +18.9 / -18.6    +136.2 / -3.6    +223.8 / -5.2    +53.6 / -17.7
u_slice_0  egr        +21.1 / -0.8     +110.7 / +18.3   +206.0 / +0.4    +34.1 / +1.6
u_slice_0  band       +126.1 / -82.7   +128.4 / -39.8   +478.0 / +157.9  +31.6 / -38.5
u_slice_0  reset      +465.5 / +288.6  +242.8 / +143.1  +668.0 / +339.5  +107.4 / +81.8
u_slice_0  test       +220.8 / +47.0   +162.4 / +45.2   +479.4 / +157.3  +62.4 / +14.6
u_slice_1  ing        +29.0 / -8.2     +123.3 / -16.0   +236.2 / +6.9    +39.8 / -13.3
u_slice_1  egr        +30.7 / +8.8     +104.0 / +8.5    +217.5 / +11.8   +38.7 / +3.4
u_slice_1  band       +251.5 / +51.5   +115.0 / -17.8   +580.1 / +262.6  +38.3 / -13.4
u_slice_1  reset      +477.9 / +301.0  +237.9 / +138.2  +678.4 / +349.9  +101.5 / +75.9
u_slice_1  test       +83.6 / -91.9    +327.4 / +208.7  +400.5 / +109.5  +142.2 / +106.0
u_slice_2  ing        +19.1 / -18.3    +135.8 / -7.4    +226.0 / -3.1    +51.1 / -23.7
u_slice_2  egr        +20.2 / -20.3    +100.6 / +7.5    +207.4 / +1.7    +29.1 / -4.1
u_slice_2  band       +261.7 / +51.7   +126.7 / -34.6   +593.2 / +272.5  +33.4 / -34.2
u_slice_2  reset      +455.6 / +278.6  +261.3 / +161.6  +656.5 / +328.0  +123.7 / +98.1
u_slice_2  test       +95.1 / -71.3    +362.2 / +245.1  +385.1 / +77.6   +176.0 / +128.2
u_slice_3  ing        +31.1 / -6.0     +122.1 / +4.0    +237.2 / +8.6    +37.7 / -12.7
u_slice_3  egr        +32.8 / +10.8    +101.8 / +19.1   +219.0 / +13.3   +39.5 / +6.9
u_slice_3  band       +213.0 / +5.3    +110.1 / -15.2   +555.6 / +235.3  +40.7 / -14.8
u_slice_3  reset      +440.2 / +263.2  +267.6 / +167.9  +665.9 / +337.4  +112.3 / +86.7
u_slice_3  test       +24.9 / -160.4   +414.1 / +285.0  +338.3 / +38.2   +224.3 / +168.9
u_slice_4  ing        +17.9 / -20.1    +137.5 / -2.2    +222.8 / -6.3    +54.9 / -6.7
u_slice_4  egr        +19.7 / -2.3     +116.8 / +25.4   +204.9 / -0.8    +39.9 / +5.8
u_slice_4  band       +114.7 / -94.0   +128.0 / -31.8   +452.4 / +132.2  +32.1 / -34.4
u_slice_4  reset      +439.1 / +262.2  +260.6 / +160.8  +653.8 / +325.3  +117.7 / +92.1
u_slice_4  test       +191.7 / +29.3   +171.2 / +54.1   +471.5 / +149.4  +67.3 / +19.6
u_slice_5  ing        +29.5 / -8.2     +123.1 / -15.4   +234.6 / +5.0    +41.4 / -7.9
u_slice_5  egr        +31.6 / +9.6     +103.1 / +25.2   +216.2 / +10.5   +44.5 / +11.6
u_slice_5  band       +254.6 / +49.6   +124.9 / -20.6   +580.4 / +261.2  +39.4 / -23.9
u_slice_5  reset      +445.8 / +268.9  +257.1 / +157.3  +660.5 / +332.0  +111.0 / +85.4
u_slice_5  test       +124.1 / -32.2   +251.4 / +158.4  +409.5 / +107.1  +108.5 / +84.4
u_slice_6  ing        +17.0 / -20.8    +138.3 / -1.2    +222.4 / -6.7    +55.1 / -20.9
u_slice_6  egr        +18.5 / -3.4     +102.9 / +10.8   +204.2 / -1.5    +28.9 / -3.7
u_slice_6  band       +281.6 / +76.5   +185.1 / +25.0   +589.4 / +270.4  +61.1 / -7.4
u_slice_6  reset      +437.0 / +260.0  +277.0 / +177.3  +652.9 / +324.4  +127.2 / +101.6
u_slice_6  test       +40.0 / -133.8   +398.0 / +266.6  +375.3 / +82.9   +207.4 / +143.4
u_slice_7  ing        +27.6 / -9.8     +125.5 / +4.9    +232.8 / +3.5    +43.4 / -13.5
u_slice_7  egr        +28.5 / +6.6     +106.4 / +21.0   +213.9 / +8.3    +38.8 / +6.2
u_slice_7  band       +239.5 / +39.4   +130.3 / -19.6   +568.1 / +247.8  +39.9 / -25.5
u_slice_7  reset      +476.6 / +299.7  +238.9 / +139.2  +673.6 / +345.1  +105.2 / +79.6
u_slice_7  test       +45.5 / -116.9   +405.9 / +183.0  +353.5 / +31.4   +220.5 / +123.5
=========  =========  ===============  ===============  ===============  ===============

The shift mode follows. Its setup slacks hold the 10 ns period.

=========  =========  =================  ===============  =================  ===============
Instance   Interface  SS setup           SS hold          FF setup           FF hold
=========  =========  =================  ===============  =================  ===============
u_slice_0  ing        +5477.9 / +251.4   +136.2 / -3.6    +5682.8 / +264.8   +53.6 / -17.8
u_slice_0  egr        +5525.1 / +251.4   +110.7 / +18.3   +5710.0 / +270.4   +34.1 / +1.6
u_slice_0  band       +9225.1 / +3762.3  +128.4 / -39.8   +9577.0 / +4002.9  +31.6 / -38.5
u_slice_0  reset      +9564.5 / +4188.6  +242.8 / +143.1  +9767.0 / +4239.5  +107.4 / +81.8
u_slice_0  test       +5419.8 / -8.0     +162.4 / +45.2   +5678.4 / +142.5   +62.4 / +14.6
u_slice_1  ing        +5488.0 / +244.6   +123.3 / -16.0   +5695.2 / +248.2   +39.8 / -13.4
u_slice_1  egr        +5534.7 / +228.2   +104.0 / +8.5    +5721.5 / +258.9   +38.7 / +3.4
u_slice_1  band       +9350.5 / +3896.5  +115.0 / -17.8   +9679.1 / +4107.6  +38.3 / -13.4
u_slice_1  reset      +9576.9 / +4201.0  +237.9 / +138.2  +9777.4 / +4249.9  +101.5 / +75.9
u_slice_1  test       +5282.6 / -146.9   +327.4 / +208.7  +5599.5 / +54.5    +142.2 / +106.0
u_slice_2  ing        +5478.1 / +251.7   +135.8 / -7.8    +5685.0 / +260.2   +51.1 / -23.9
u_slice_2  egr        +5524.2 / +194.7   +100.6 / +7.5    +5711.4 / +245.3   +29.1 / -4.1
u_slice_2  band       +9360.7 / +3896.7  +126.7 / -34.6   +9692.2 / +4117.5  +33.4 / -34.2
u_slice_2  reset      +9554.6 / +4178.6  +261.3 / +161.6  +9755.5 / +4228.0  +123.7 / +98.1
u_slice_2  test       +5294.1 / -126.3   +362.2 / +245.1  +5584.1 / +43.2    +176.0 / +128.2
u_slice_3  ing        +5490.1 / +244.4   +122.1 / +3.7    +5696.2 / +247.5   +37.7 / -12.8
u_slice_3  egr        +5536.8 / +228.1   +101.8 / +19.1   +5723.0 / +258.0   +39.5 / +6.9
u_slice_3  band       +9312.0 / +3850.3  +110.1 / -15.2   +9654.6 / +4080.3  +40.7 / -14.8
u_slice_3  reset      +9539.2 / +4163.2  +267.6 / +167.9  +9764.9 / +4237.4  +112.3 / +86.7
u_slice_3  test       +5223.9 / -197.5   +414.1 / +285.0  +5537.3 / -3.6     +224.3 / +168.9
u_slice_4  ing        +5476.9 / +249.9   +137.5 / -2.2    +5681.8 / +263.7   +54.9 / -6.0
u_slice_4  egr        +5523.7 / +213.7   +116.8 / +25.4   +5708.9 / +260.8   +39.9 / +5.8
u_slice_4  band       +9213.7 / +3751.0  +128.0 / -31.8   +9551.4 / +3977.2  +32.1 / -34.4
u_slice_4  reset      +9538.1 / +4162.1  +260.6 / +160.8  +9752.8 / +4225.3  +117.7 / +92.1
u_slice_4  test       +5390.7 / +29.3    +171.2 / +54.1   +5670.5 / +149.4   +67.3 / +19.6
u_slice_5  ing        +5488.5 / +255.7   +123.1 / -15.4   +5693.6 / +258.0   +41.4 / -8.0
u_slice_5  egr        +5535.6 / +238.7   +103.1 / +25.2   +5720.2 / +268.6   +44.5 / +11.6
u_slice_5  band       +9353.6 / +3894.6  +124.9 / -20.6   +9679.4 / +4106.2  +39.4 / -23.9
u_slice_5  reset      +9544.8 / +4168.9  +257.1 / +157.3  +9759.5 / +4232.0  +111.0 / +85.4
u_slice_5  test       +5323.1 / -61.1    +251.4 / +158.4  +5608.5 / +98.1    +108.5 / +84.4
u_slice_6  ing        +5476.0 / +249.2   +138.3 / -1.2    +5681.4 / +263.3   +55.1 / -20.2
u_slice_6  egr        +5522.5 / +249.0   +102.9 / +10.8   +5708.2 / +268.5   +28.9 / -3.7
u_slice_6  band       +9380.6 / +3921.5  +185.1 / +25.0   +9688.4 / +4115.4  +61.1 / -7.4
u_slice_6  reset      +9536.0 / +4160.0  +277.0 / +177.3  +9751.9 / +4224.4  +127.2 / +101.6
u_slice_6  test       +5239.0 / -188.8   +398.0 / +266.6  +5574.3 / +33.4    +207.4 / +143.4
u_slice_7  ing        +5486.6 / +253.8   +125.5 / +4.9    +5691.8 / +256.8   +43.4 / -13.5
u_slice_7  egr        +5532.5 / +236.9   +106.4 / +21.0   +5717.9 / +267.4   +38.8 / +6.2
u_slice_7  band       +9338.5 / +3884.4  +130.3 / -19.6   +9667.1 / +4092.8  +39.9 / -25.5
u_slice_7  reset      +9575.6 / +4199.7  +238.9 / +139.2  +9772.6 / +4245.1  +105.2 / +79.6
u_slice_7  test       +5244.5 / -130.6   +405.9 / +183.0  +5552.5 / +31.4    +220.5 / +123.5
=========  =========  =================  ===============  =================  ===============

4 Budget shortfall by class
---------------------------

The last flat run (narooma_rpl route 5) found 267 port groups short of their
budget, ``egr_data`` by up to 201.6 ps, and the same check reads 292 and
194.7 ps on the baseline build. Part of that came from the measure. It compared
the arrival at the first cell inside the slice with the slice's mean register
arrival plus the budget, so it charged the top with the drive into the slice's
own input wire and the late clock of the budget's reference register, both of
which the slice's own timing carries. The ``ing_data[61]`` input of
``u_slice_0`` read 83.9 ps short, while its flat slack (+144.7) beat the
slice's own (+139.7). Against the slice's own slack the baseline's worst
ingress margin is -25.2 rather than -95.9. The rest falls into the classes
below.

**Hold buffers on the egress ports.** On the baseline the top had 5,513 hold
buffers between the slices' ``egr_data`` pins and their port buffers, up to
seven a bit on 1,297 of the 2,048 bits, and they cost 183 to 237 ps at SS where
the budget leaves the top 85 ps. The path of ``u_slice_0``'s worst bit shows
them (func SS).

::

  2    1.4   37.8   94.0  553.7 ^ u_slice_0/u_egress.egr_data[181]$_DFF_P_/QN
  1    0.9   12.0   31.0  601.9 v u_slice_0/output4880/Y (BUFx2_ASAP7_75t_R)
  1    0.5   14.9   39.4  641.4 v hold30684/Y (BUFx4_ASAP7_75t_R)
  ...  five more hold buffers of 28 ps each ...
  1    0.6   10.6   28.0  811.9 v hold49707/Y (BUFx2_ASAP7_75t_R)
  1   10.6   63.3   55.9  867.8 v output3211/Y (BUFx2_ASAP7_75t_R)
                     -405.0  926.0   output external delay
                              56.6   slack (MET)

None of them is needed. Timed as sign-off times the top (the slice's FF view),
every egress port keeps about 7 ps of hold or more with all its hold buffers
taken out (11 to 15 ps a buffer at FF), above the ECO's 5 ps margin, and the
flat run keeps about 21 ps. The view's arcs are not the cause: its fast
clock-to-output of ``egr_data[181]`` (197.2) matches the flat path from the
slice pin (200.5). They came from the top's hold repair at global route, which
found 105 endpoints at most 3.1 ps short and inserted 9,214 buffers. This is a
defect of the top's implementation, and a rebudget must not absorb it. The
later build has 26 such buffers on 13 bits (``u_slice_2`` and ``u_slice_4``),
also surplus (33 ps of hold left without them), and they still cost
``u_slice_2``'s ``egr_data`` 20.3 ps.

**Channel registers away from their pins.** ``occ_read_target`` and
``occ_read_valid`` of ``u_slice_0`` and ``u_slice_4`` take 246 to 342 ps of
buffers, 63 to 106 ps of logic and about 100 ps of wire to their channel
registers, where the budget counts on 12 um of wire and a buffer; the margin is
-48.5 to -94.0 at func SS (flat slack +114.7 or more). The pins sit about
195 um from the west end of the slices' south edge, and the channel stages
place their ``occ_read_mask`` registers near the west end (x from 10 to 46 um),
behind the decode of the target into a mask. For these two slices the route
runs through the band. This is the top's placement, and it should be fixed
there rather than in the budget.

**Port buffers and the reference clock on ingress.** The ingress inputs are
short by 5 to 21 ps at func SS and up to 7 ps at FF, with no hold buffer on
them. The top's port buffers take up to 32 ps at SS against the 25 ps that the
budget assumed, and the input delay counts from the late clock of the flat
reference register, 21 to 37 ps after the instance's mean, where the slice
alone saw its reference 27 ps after its own mean on the baseline. The
difference is the derate on the longer flat clock path and the offset of the
flat mean, which averages both levels, from each instance's mean. Neither is a
defect, and both belong to the budget.

**Clock arrival against the mean on the band outputs' hold.** ``cfg_rdata``,
``cfg_rvalid``, ``cfg_ready`` and ``occ_write_mask`` are short on hold by up to
38.5 ps at FF, with only 0.2 to 0.7 ps of wire between the slice pin and the
channel register. The channel registers capture up to 25 ps after the slice's
mean, while the budget's output hold of 0 ps lets the slice's data change at
its mean. The top's reports count a slice's registers at the pin arrival plus
the view's ``max_clock_tree_path``, the latest register (268.5 at SS, 183.9 at
FF), which stands 25 ps above the mean that the budgets count from, so the
slice registers lie 10 to 25 ps after the top's mean at SS and -4 to +12 ps at
FF rather than the 34 to 50 ps (SS) and 21 to 38 ps (FF) that the top's summary
gives. The flat hold slack stays at +31.6 or more, and the core skew over both
levels is 68.1 ps at SS and 62.3 ps at FF, within 120. This is a matter for the
budget (an output hold window, as the inputs have) once the tree's target
counts the mean.

**Scan routes.** The scan ports run from each slice to the top's scan ports at
the west end of the band through 181 to 433 ps of buffers and up to 87 ps of
wire, against the 300 ps that the shift budget allows, so they are up to
197.5 ps short in shift mode with over 5.2 ns of flat slack. In func mode the
top constrains the scan ports with a nominal 100 ps outside, and
``u_slice_3``'s ``scan_in`` is 160.4 ps short there with +24.9 ps of flat slack
(``scan_out[14]`` missed by 12.6 ps on the baseline). Neither is a defect of
the paths. The shift budget needs the top's real route, and the func constraint
on the scan ports is the top's own choice.

5 Not done
----------

The check fails on both builds, on the budget margins above, and on the
baseline also on the func SS setup miss and on the shift FF hold of
``core_rst_n`` through the test-mode bypass (-23.8). It was shown to fail on
bad inputs: a missing slice SPEF stops it with ``FAIL flat timing: rpl_slice:
no SPEF /tmp/flatx/bad/none.spef``, and a slice SPEF with one net in fifty
removed puts lines such as ``func_SS flat: 7152 loaded nets without parasitics,
first driven by u_slice_0/_33577_/Y`` ahead of its other misses.

The surplus hold buffers and the channel registers were not repaired, and no
budget was revised. The typical corner, crosstalk and the SRAMs' slow and fast
behaviour were not timed. The flat session's mean clock arrival averages the
registers of both levels, 15.5 ps later at SS than the top's own mean that
sign-off uses, so the flat slack of the top's port paths is not sign-off's.
Only the worst bit of each short group is traced, since the timer's path
objects run out after about a thousand in one session.
