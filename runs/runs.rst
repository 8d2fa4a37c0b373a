Runs
====

The table lists each run of the flow with the last stage that it reached.
Slacks are in ps (setup at SS, hold at FF where the run loads it, SS with ideal
clocks at placement), overflow in global-route tracks over the derated
capacity, DRC in detailed-router markers, and area is the standard-cell area in
um2. Figures rest on the SRAMs' typical-only timing views, so they are
estimates until sign-off.

==================== ===== =============== ====== ======= ====== ======== ===== ====== =======
Run                  Level Stage reached   WNS    TNS     Hold   Overflow DRC   Area   Commit
==================== ===== =============== ====== ======= ====== ======== ===== ====== =======
rpl_slice_place_1    slice detailed place  +20.5  0       +16.4  n/a      n/a   6,219  5d6ca9d
narooma_rpl_place_1  top   detailed place  +36.6  0       +19.9  n/a      n/a   7,368  a635e1e
rpl_slice_route_1    slice GDS             +22.6  0       +9.9   20,484   48    7,333  64edb36
narooma_rpl_route_1  top   GDS             -153.1 -1656.8 +9.0   9        0     n/a    64edb36
rpl_slice_sizing_1   slice synthesis       n/a    n/a     n/a    n/a      n/a   n/a    15d7eb3
rpl_slice_route_2    slice GDS             +24.8  0       +11.9  7,482    0     n/a    15d7eb3
narooma_rpl_route_2  top   global route    n/a    n/a     n/a    88 edges n/a   n/a    15d7eb3
rpl_slice_route_3    slice GDS             +32.3  0       +10.1  11,817   0     6,593  34af8c1
narooma_rpl_route_3  top   ECO             -16.3  -97.5   +5.3   0        0     n/a    793acd1
narooma_rpl_route_4  top   global route    -195.6 -24279  +10.0  0        n/a   n/a    793acd1
narooma_rpl_route_5  top   ECO, GDS        +7.9   0       +8.7   0        0     7,975  34af8c1
rpl_slice_route_4    slice GDS             +30.0  0       +11.7  2,897    0     6,849  c9ad1b0
rpl_slice_route_5    slice GDS             +22.8  0       +10.0  26,380   0     n/a    1201268
narooma_rpl_route_6  top   ECO, GDS        +3.8   0       +7.5   1        0     n/a    1201268
narooma_rpl_route_7  top   ECO, GDS        -4.6   -11.9   +7.6   n/a      0     n/a    ab1e239
rpl_slice_route_6    slice GDS             +23.3  0       +7.9   26,380   0     7,636  667888b
narooma_rpl_route_8  top   ECO, GDS        +5.1   0       +10.1  0        0     n/a    667888b
rpl_slice_route_7    slice GDS             +22.0  0       +8.4   25,170   0     7,338  fd08948
narooma_rpl_route_9  top   ECO, GDS        +4.9   0       +7.9   0        0     7,327  98e5970
narooma_rpl_route_10 top   ECO, GDS        +11.2  0       +7.9   0        0     7,445  e9ebbf7
narooma_rpl_route_11 top   ECO, GDS        +11.3  0       +7.9   0        0     7,470  7360884
rpl_slice_route_8    slice GDS             +13.3  0       +8.7   19,842   0     7,491  0e7c7d6
narooma_rpl_route_12 top   ECO, GDS        +13.1  0       +7.5   2        0     7,400  0e7c7d6
narooma_rpl_route_13 top   ECO, GDS        +13.1  0       +7.5   2        0     7,421  3ee6b2e
narooma_rpl_route_14 top   ECO, GDS        +5.8   0       +9.1   3        0     7,393  fde1dfe
==================== ===== =============== ====== ======= ====== ======== ===== ====== =======

The routed figures are the flow's own; from narooma_rpl route 6 on, the top's
ECO line is on OpenROAD's extraction, as sign-off's is. Sign-off gave setup +44.9 ps and hold
+3.6 ps on the layout of rpl_slice route 1, and +38.2 ps and +9.1 ps on that of
route 3, whose whole sign-off passed (``rpl_slice_signoff_1.rst`` records the
runs before it). Top routes 3 and 4 ran on working copies whose changes landed
in the commit named. The whole sign-off figures of each level are in
``signoff.csv``. Sign-off timing gave +34.4 ps and +8.5 ps on the layout of
rpl_slice route 4, whose SRAM clock attach and insertion delay are recorded in
``rpl_slice_sram_clock_1.rst`` and ``rpl_slice_insertion_1.rst``. The
testbench runs that decided something are recorded beside these in
``bench_weights_1.rst``, and the choice of the window depth in
``rpl_slice_sizing_1.rst``. A grid trial of the top (commit 045b8a2 with the
supply grid of the specification, section 7.3, the slice's tap master, no edge
rows and signal routing from M2) is recorded in ``narooma_rpl_lvs_1.rst``,
``narooma_rpl_ir_1.rst`` and ``narooma_rpl_drc_1.rst``. Slice route 6 and top route 8 are the
first pair whose ECO line (setup, hold and the slew and load limits) is timed
on OpenROAD's extraction at both levels; sign-off's slack and electrical
checks pass on both. Their flat timing under budget set 2 is
``narooma_rpl_flat_2.rst``, beside set 1's in ``narooma_rpl_flat_1.rst``, and
the same layouts rebuilt from a clean checkout of 862a0ef, with each short
group's window and two trials of the top's clock step and port buffers, in
``narooma_rpl_flat_3.rst``. The release 1.0 run, ``make
signoff`` and ``make handoff`` from a clean checkout of d100958 with SIGNOFF
PASS at both levels, is ``release_1_0.rst``; its layouts are those of slice
route 6 and top route 8, byte for byte. Slice route 7 is the slice on the RTL with the word check at the head, with
the placer's draw pinned, and top route 9 the top on it, with the ECO's
repeater step; the whole sign-off of both passed, and their flat timing is
``narooma_rpl_flat_4.rst``. Top route 10 reruns only the ECO of route 9, with
budget scenes that meet the slice port budgets; its flat timing is
``narooma_rpl_flat_5.rst``. Top route 11 reruns only the ECO of route 10,
which now trims the leaf drive of early slice clock pins; its flat timing is
``narooma_rpl_flat_6.rst``, and its whole sign-off and that of slice route 7
come from ``make signoff`` on a clean clone of 8af95cf, which rebuilt both
layouts with the figures of both runs.
Slice route 8 is the slice on the RTL whose ingress admission counts the
segment that ``ing_ready`` lets in next, with its ECO reading the constraints
on the extracted wires, and top route 12 the top on it with the register port
that drops a request held across a control reset. Their whole sign-off comes
from ``make signoff`` on a clean clone of 0e7c7d6, and their flat timing,
which leaves 15 port groups short of budget set 2, is
``narooma_rpl_flat_7.rst``. Top route 13 reruns only the ECO of route 12,
with a step that makes the ingress port buffers faster, puts each level with
its port and takes spare hold buffers out of late paths; its whole sign-off
and slice route 8's come from ``make signoff`` on a clean clone of 3ee6b2e,
and its flat timing, with no port group short, is ``narooma_rpl_flat_8.rst``.
Top route 14 is the top laid out anew from synthesis on the register port
that takes an access raised as the control reset is released, on slice route
8, with the ECO's sizing of hold and input port buffers on late paths, its
egress hold guard and its trim of slice clock drives for ``egr_ready``; its
whole sign-off and slice route 8's come from ``make signoff`` on a clean
clone of fde1dfe, and its flat timing, with no port group short, is
``narooma_rpl_flat_9.rst``.
