=============================
Narooma-RPL Integration Notes
=============================

1 Block
=======

Narooma-RPL (``narooma_rpl``) is handed to the chip as one hard block of about
276 by 975 um in ASAP7, with eight ``rpl_slice`` partitions inside. It takes
the eight ingress streams of the switch classifier on its west edge and drives
eight egress streams towards host DMA on its east edge. The register port and
both clocks enter at the west end of the central band. The LEF view gives the
position of every pin.

The hand-off views listed below are built by the Makefile from a clean
checkout (the README names the targets). None of them is committed.

==============  ==============================================================
View            Contents
==============  ==============================================================
GDS             Merged layout of the top with the eight slices and all SRAMs
LEF             Abstract with pins, obstructions on M1 to M9, supply pins
Liberty         Timing views of the block at the slow corner (SS, 0.63 V,
                100 C), the typical corner (TT) and the fast corner (FF,
                0.77 V, 0 C), each written in a session of its own
Netlist         Routed Verilog netlist of the top, with the slice netlist
SPEF            Extracted parasitics of the top and the slice, one file per
                corner
SDC             Constraints of the ``func`` and ``shift`` modes
==============  ==============================================================

The SRAM macros have a typical view only. Timing through them therefore
carries a 10% derate, and every SRAM power figure of the block is an
estimate.

2 Clocks
========

The block needs the clocks listed below at its pins. The uncertainties are the
allowance for the chip's jitter and margin, and the chip's clock must stay
within them.

=============  ===========  ==========  ====================  ============================
Clock          func         shift       Uncertainty           Relation
=============  ===========  ==========  ====================  ============================
``core_clk``   901 ps       10 ns       27 ps setup, 8 ps     asynchronous to ``ctrl_clk``
                                        hold
``ctrl_clk``   4.0 ns       10 ns       27 ps setup, 8 ps     asynchronous to ``core_clk``
                                        hold
=============  ===========  ==========  ====================  ============================

The core clock tree of the block starts at the ``core_clk`` pin at the west end
of the band. The I/O budgets of section 4 count from the mean clock arrival at
the block's port registers, not from the clock pin. The chip must therefore
launch and capture the ``ing_`` and ``egr_`` signals with a clock that arrives
at the block's registers at that mean, taking the block's insertion delay from
its Liberty view. Every path between the two clocks lies inside the block.

3 Resets
========

Both resets are active low. They may be asserted asynchronously at any time
and released at any time, because each has its own synchronizer inside the
block. The clock of each domain must run while its reset is asserted, for at
least the minimum length below, because the logic behind the synchronizers
resets synchronously.

================  =========================  =====================================
Reset             Minimum length             Domain
================  =========================  =====================================
``core_rst_n``    32 ``core_clk`` cycles     slices and all core logic of the top
``ctrl_rst_n``    8 ``ctrl_clk`` cycles      register port
================  =========================  =====================================

After ``core_rst_n`` is released each slice clears its lookup table, in the
number of core cycles given in the Narooma-RPL Interface Specification,
section 10.1. ``ing_ready`` stays 0 until then, and STATUS reads 0xFF when
every slice is ready. A slice then discards ingress segments until the first
segment with sop, so the classifier need not stop in mid-frame. A core reset
ends any copy in progress at egress without ``egr_eop``, and the DMA side must
drop such a partial copy. It is followed by a copy that starts with
``egr_sop``. A core reset also returns every top register to its reset value,
so the block must be configured again after it. A control reset alone leaves
traffic and configuration untouched.

4 Port budgets
==============

The block I/O budgets are listed below. They are the specification's and are
the same for every slice's ports. The minimum input and output delays are 0 ps.

============  =====  ===========  ============  =====================  ======
Ports         Mode   Input delay  Output delay  Driver                 Load
============  =====  ===========  ============  =====================  ======
``ing_*``     func   360 ps       360 ps        ``BUFx2_ASAP7_75t_R``  4 fF
``egr_*``     func   405 ps       405 ps        ``BUFx2_ASAP7_75t_R``  10 fF
``reg_*``     func   2.0 ns       2.0 ns        ``BUFx2_ASAP7_75t_R``  10 fF
every port    shift  4.0 ns       4.0 ns        ``BUFx2_ASAP7_75t_R``  10 fF
============  =====  ===========  ============  =====================  ======

The ingress budget assumes a classifier that abuts the block's west edge, and
the egress budget a DMA interface across one routing channel on the east edge.
An input delay is the time the chip takes before the block's pin, and an
output delay the time it takes after it, so the chip must meet its part of the
901 ps cycle on each ``ing_`` and ``egr_`` net. Every block output is driven
from a flip-flop and every block input reaches one through at most a few
gates. The inputs are held to the driver and the outputs to the load above.

5 Supply
========

The block has one supply pair, VDD and VSS, at 0.70 V nominal. The top's M8
and M9 carry the supply mesh, and the block expects its feed at bump points on
M9, at the positions and pitch that its power-grid settings state. The chip's
bumps must sit at those points, or closer together, for the IR-drop figure of
the block to hold.

The static IR-drop limit is 3% per rail (21 mV at 0.70 V). The block uses 0.5%
inside each slice and 2.5% from the bump points through the top, so no part of
the 3% is left for the chip between its bumps and the block. The SRAM power,
on which the IR analysis rests, is an estimate of 3.5 mW for each of the 64
frame-buffer macros and 1.5 mW for each of the 16 other macros, 248 mW in all,
at full rate.

The block uses M2 to M7 for signals (M1 inside the cells) and M8 and M9 for
its supply. The chip
must route nothing over the block.

6 Scan
======

Scan is full, with 36 chains on ``scan_in[35:0]`` and ``scan_out[35:0]``. Bit
4s + c is chain c of slice s (s = 0 to 7, c = 0 to 3), bits 32 to 34 are the
top's ``core_clk`` chains and bit 35 its ``ctrl_clk`` chain. No chain mixes
clocks. The chain lengths are recorded in runs/.

To shift, the tester sets ``scan_en`` and ``test_mode`` to 1 and runs both
clocks at 10 ns, with the 4.0 ns budgets of section 4. In ``test_mode`` the
reset synchronizers pass the reset pins straight through, so the resets are
controlled by the tester. In functional use ``scan_en`` and ``test_mode`` must
be tied or driven to 0.

7 Slices inside the block
=========================

The eight ``rpl_slice`` partitions are placed as listed below (Narooma-RPL
Specification, sections 6.2 to 6.4). The figures are those of the release
1.0 layout.

=====================  ======================================================
Item                   Placement
=====================  ======================================================
Stacks                 ``u_slice_0`` to ``u_slice_3`` above the band in R0,
                       ``u_slice_0`` next to it; ``u_slice_4`` to
                       ``u_slice_7`` below it, flipped about the horizontal
                       axis (MX), ``u_slice_4`` next to it
Channels               11.88 um between slices, each holding its slice's
                       channel stage on the band-facing side; ``u_slice_0``
                       and ``u_slice_4`` have theirs in the band
Pin sides              ``ing_`` on the west edge, ``egr_`` on the east edge,
                       band ports, clock, reset and test on the band-facing
                       edge, the clock pin at its middle; pins on M4 and M5
Halos                  1.08 um at the sides and 0.54 um at the ends; no row
                       enters a slice
=====================  ======================================================

Each slice needs its ``core_clk`` pin at T - I, where T is the mean clock
arrival at the top's registers and I the slice's mean insertion delay from
its pin (252.0 ps at SS in the slice's sign-off), so that its registers
arrive at the same mean as the top's and one set of port budgets serves all
eight. In the release layout the slice pins arrive at 186.1 to 204.9 ps at SS
and the core skew over both levels, SRAM clock pins included, is 71.8 ps at
SS. The top's tree gives a slice pin that arrives more than 10 ps before the
median of the eight a delay buffer.

Each slice has ten VDD and ten VSS pins on M6 across its whole width. The top
feeds them through pairs of M7 straps at a 21.6 um pitch, one pair astride the
die's centre line where sign-off takes each slice's current, with M8 and M9
at 2.0 um on a 6.0 um pitch above (specification, section 7.3). Each slice
draws 47.7 mW at TT on the workload, and the top's static drop was 1.81% with
all eight in the release run (estimates).

8 Register port
===============

The chip drives the register port on ``ctrl_clk``, with the 2.0 ns budgets of
section 4. Every ``reg_`` input is registered inside the block. An access is
driven as follows:

1. Wait until ``reg_ack`` is 0.
2. Set ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, and raise
   ``reg_req`` in the same cycle or later. Hold all four stable.
3. Wait for ``reg_ack`` = 1. After a read, take ``reg_rdata`` while
   ``reg_ack`` is 1.
4. Drop ``reg_req``.
5. Wait for ``reg_ack`` = 0 before the next access.

The time to ``reg_ack`` is not fixed. A top register answers within the bound
given in the Narooma-RPL Interface Specification, section 7, and a slice
access waits for the slice, which serves its frame traffic first and holds
accesses during the lookup clear. A driver should therefore wait without a
short time-out. A 64-bit slice register is written with SLICE_DATA_LO and
SLICE_DATA_HI first and then the slice address. A read of a slice address
returns the low half and leaves the high half in SLICE_DATA_HI.

An access cut by a control reset is not acknowledged. A ``reg_req`` that is 1
at any ``ctrl_clk`` edge during the reset is not taken after it, so the chip's
side must drop ``reg_req`` and raise it again to start the next access.

After a core reset, configure the block in this order:

1. Read STATUS until it is 0xFF.
2. Write SHARE, WEIGHT, RATE and BURST of each target in use. Extra copies
   can take a target's occupancy at most 2,368 segments past its SHARE, and
   normal copies are not bounded by it.
3. Write the lookup entries that should replicate.

The register map, the handshake and every reset outcome are given in the
Narooma-RPL Interface Specification.

9 Slice port budgets
====================

Each ``rpl_slice`` is signed off alone against port budgets that split the
cycle between the slice and the top at the slice pin. Budget set 2 replaces
set 1 after the flat timing of both routed levels, by the rule of the
Narooma-RPL Specification, section 7.2.1. The two sets are listed below in ps,
counted from the mean clock arrival at the slice's registers, as min / max.
Set 1 already held the allowance for the skew between the levels (outputs due
55 ps sooner, inputs that change 30 ps early).

=========  ==================  ======  =======  ============  ============  ==============================================
Interface  Port group          Delay   Mode     Set 1         Set 2         Reason for the change
=========  ==================  ======  =======  ============  ============  ==============================================
Ingress    ``ing_`` inputs     input   func     -30 / 390     -48 / 412     Top's port buffer up to 32 ps and the flat
                                                                            launch reference up to 37 ps after the mean
Ingress    ``ing_`` inputs     input   shift    -30 / 4300    -48 / 4300    Hold as in func
Ingress    ``ing_ready``       output  func     0 / 445       -29 / 445     Top's capture up to 24 ps short on hold
Ingress    ``ing_ready``       output  shift    0 / 4300      -29 / 4300    Hold as in func
Egress     ``egr_`` outputs    output  func     0 / 490       -10 / 490     Top's side up to 4 ps short on hold at FF
Egress     ``egr_`` outputs    output  shift    0 / 4300      -10 / 4300    Hold as in func
Egress     ``egr_ready``       input   func     -30 / 435     -30 / 448     Top's port buffer, 3 ps short at SS
Egress     ``egr_ready``       input   shift    -30 / 4300    -30 / 4300    None
Band       ``wgt_``, ``cfg_``  input   func     -30 / 400     -30 / 400     None
           inputs
Band       ``occ_``, ``cfg_``  output  func     0 / 455       -38 / 459     Channel registers capture up to 40 ps after
           outputs                                                          the slice's mean, setup 5 ps on
                                                                            ``u_slice_3``
Band       both                both    shift    as func min,  as func min,  Hold as in func
                                                max 4300      max 4300
Reset      ``core_rst_n``      input   both     -30 / 400,    unchanged     None
                                                4300 shift
Scan       ``scan_in``         input   func     -30 / 400     -30 / 470     Top's scan route of up to 520 ps; the top
                                                                            keeps 100 ps on its own scan ports
Scan       ``scan_out``        output  func     0 / 455       0 / 507       As ``scan_in``
Scan       ``scan_in``         input   shift    -30 / 4300    -30 / 4561    Top's scan route, 160 ps short of 300 ps
Scan       ``scan_out``        output  shift    0 / 4300      0 / 4598      Top's scan route, 198 ps short of 300 ps
=========  ==================  ======  =======  ============  ============  ==============================================

The surplus hold buffers on the ``egr_data`` paths and the far channel
registers of ``occ_read_target`` and ``occ_read_valid`` were found to be
defects of the top, and set 2 does not absorb them. The top's hold repair no
longer pads egress ports that meet the hold margin (run narooma_rpl route 8),
and no hold buffer stands on the worst egress path of any instance since. The
far channel registers remain (16.2 ps short on ``u_slice_4``).

The slice's own worst slack on the changed groups, timed alone on its routed
database and OpenROAD's extraction, is listed below under both sets.

==================  ============  ========  ========
Port group          Check         Set 1     Set 2
==================  ============  ========  ========
``ing_`` inputs     setup, SS     25.2      3.2
``ing_`` inputs     hold, FF      15.2      -2.8
``ing_ready``       hold, FF      97.7      68.7
``egr_`` outputs    hold, FF      54.0      44.0
``egr_ready``       setup, SS     25.6      12.6
Band outputs        setup, SS     119.7     115.7
Band outputs        hold, FF      40.9      2.9
``scan_in``         setup, SS     142.0     72.0
``scan_out``        setup, SS     76.9      24.9
``scan_in``         shift, SS     5,341.0   5,080.0
``scan_out``        shift, SS     5,330.9   5,032.9
==================  ============  ========  ========

The ``ing_`` inputs missed hold by 2.8 ps at FF under set 2 (``ing_eop``)
before the slice was closed again. Closed with set 2 (run rpl_slice route 6),
the slice meets hold by +10.7 ps at FF and setup by +18.8 ps at SS in
sign-off, these inputs included.

10 Flat port timing per instance
================================

Both sets were checked by flat timing of the two levels on OpenROAD's
extraction, in both modes at SS and FF: set 1 on the routed pair of run
narooma_rpl flat 1, set 2 on rpl_slice route 6 and narooma_rpl route 8 (run
narooma_rpl flat 2). The run records give each instance's worst slack and
margin per interface (``ing_``, ``egr_``, band, reset and test) in setup and
hold, in both modes and at both corners. The margin is the flat slack less
the slice's own slack through the same pins, so a negative margin is time
that the top takes beyond the budget. The table below gives each instance's
worst over all interfaces but the scan ports, in ps.

=========  =====  ===========  ==========  ============  ===========
Instance   Set    Setup slack  Hold slack  Setup margin  Hold margin
=========  =====  ===========  ==========  ============  ===========
u_slice_0  1      +18.9        +31.6       -82.7         -39.8
           2      +20.9        +34.6       -17.1         -14.7
u_slice_1  1      +29.0        +38.3       -8.2          -17.8
           2      +30.4        +34.4       -2.6          -10.2
u_slice_2  1      +19.1        +29.1       -20.3         -34.6
           2      +17.6        +28.4       -11.2         -8.5
u_slice_3  1      +31.1        +37.7       -6.0          -15.2
           2      +31.0        +33.8       +0.5          -11.2
u_slice_4  1      +17.9        +32.1       -94.0         -34.4
           2      +17.3        +30.4       -17.2         -12.0
u_slice_5  1      +29.5        +39.4       -8.2          -23.9
           2      +32.6        +34.6       -0.6          -13.8
u_slice_6  1      +17.0        +28.9       -20.8         -20.9
           2      +14.4        +33.5       -13.9         -4.4
u_slice_7  1      +27.6        +38.8       -9.8          -25.5
           2      +28.3        +37.0       -0.9          -12.8
=========  =====  ===========  ==========  ============  ===========

Set 2 is one set of constraints for all eight instances in both
orientations, with no per-instance constraint or exception. With it every
flat path of all eight instances meets in both modes at SS and FF, but on
that pair 102 port groups still took more than the budget gave them, by up to
17.2 ps outside the scan ports and by up to 81.7 ps on the functional scan
ports, where the top keeps a nominal 100 ps outside. Set 2 is the one
revision allowed, so the shortfall was taken to the top.

The top's ECO repairs toward the budgets in budget scenes that carry each
slice port's own slack as a margin at the slice pins, and lines the slice
clock pins up on the extracted wires (Narooma-RPL Specification, section
7.2.3). On the later layouts (rpl_slice route 7 with narooma_rpl route 9,
then route 10 with the budget scenes, then route 11 with the slice clock
drive trim, then rpl_slice route 8 with narooma_rpl route 12 on the ingress
admission, then route 13 with the port path step, then route 14 on the register port
mend with the buffer sizing and the ``egr_ready`` trim; runs narooma_rpl
flat 4 to flat 9) the worst margins of each
instance over the ``ing_``, ``egr_``, band and reset interfaces, both modes
and both corners, are these (ps; setup / hold):

=========  ================  ================  ================  ================  ================  ================
Instance   Route 9           Route 10          Route 11          Route 12          Route 13          Route 14
=========  ================  ================  ================  ================  ================  ================
u_slice_0  -0.8 / -17.3      +1.0 / +3.7       +6.2 / +4.7       -18.7 / +8.3      +2.6 / +4.6       +0.9 / +6.6
u_slice_1  -1.7 / -15.2      +3.7 / +9.2       +3.2 / +9.6       -14.7 / +6.9      +2.9 / +6.3       +1.2 / +7.5
u_slice_2  -4.4 / -16.9      +0.7 / +4.1       +2.7 / +2.9       -10.4 / +3.7      +3.3 / +3.1       +1.3 / +4.1
u_slice_3  -4.5 / -14.3      -0.04 / +5.0      +4.1 / +5.7       -11.6 / +6.9      +2.3 / +6.3       +1.6 / +6.1
u_slice_4  -3.9 / -29.0      +1.8 / +2.1       +1.3 / +5.0       -19.4 / +5.6      +4.0 / +5.1       +1.0 / +5.8
u_slice_5  -1.9 / -26.2      +3.8 / +1.7       +3.2 / +2.7       -16.4 / +7.9      +4.9 / +8.2       +1.1 / +10.0
u_slice_6  -11.4 / -26.7     +3.4 / +4.0       +2.8 / +2.1       -10.3 / +5.7      +2.8 / +6.8       +1.0 / +8.3
u_slice_7  +1.6 / -21.6      +1.3 / +2.6       +5.4 / +5.0       -9.8 / +7.5       +1.5 / +7.5       +0.9 / +12.1
=========  ================  ================  ================  ================  ================  ================

On route 10 one port group was left short: ``egr_ready`` of ``u_slice_3``,
setup at SS, by 0.04 ps. On route 11 none was: every instance met set 2 at
every port group, with at least 1.3 ps of setup and 2.1 ps of hold margin.
On route 12, 15 groups were short in setup at SS: the ingress inputs of
every instance, which followed the top's port buffer delay, and the egress
outputs, scan outputs or band inputs of four instances (run narooma_rpl
flat 7). On route 13 the top's ECO first made the ingress port buffers
faster and put each level with its port, and took out hold buffers that late
paths no longer needed (specification, section 7.2.3); every instance met
set 2 at every port group, with at least 1.5 ps of setup and 3.1 ps of hold
margin on these interfaces (run narooma_rpl flat 8). On route 14, the
current layout, the top was laid out anew on the register port mend; the ECO
also sizes the hold buffers and input port buffers of late paths before and
after the budget rounds, guards the egress outputs' hold, and trims the
clock of a slice whose ``egr_ready`` is short in the budget scene. Every
instance meets set 2 at every port group, with at least 0.9 ps of setup and
4.1 ps of hold margin on these interfaces (run narooma_rpl flat 9). The
budget scenes, the port path step and the clock step steer the flow only;
the constraints of both levels and the set of budgets are those of set 2.

The slice with the word check at the head was closed again with set 2 (run
rpl_slice route 7) and the top laid out on it (narooma_rpl route 9). Flat
timing of that pair (run narooma_rpl flat 4) again meets every path in both
modes at SS and FF, with 80 port groups short of the budget. The worst
margins are -29.0 ps on band-output hold, -11.4 ps on ingress setup and
-4.3 ps on egress, and the functional scan ports are no longer short. The run
record gives each instance's worst slack and margin.

