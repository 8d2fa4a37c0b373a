=========================
Narooma-RPL Specification
=========================

1 Design
========

Narooma-RPL is the frame replication arbiter of the SmartNIC's embedded
switch, on a chip that carries two 400GbE ports and host PCIe. The switch
classifier sends every frame to its normal destination function. This block
stores each frame once and sends it to host DMA as the normal copy plus extra
copies for promiscuous, trust-mode and sniffer functions. A target is one of 32
functions (the PF and the VFs), numbered 0 to 31. The normal destination of a
frame is also a target number.

The block takes eight ingress streams. Each stream is served by one slice
(``rpl_slice``), a hardened partition placed eight times. The top
(``narooma_rpl``) holds the slices and the logic that they use together: the
per-target rate limiters, the buffer occupancy summed over all slices and the
weights derived from it, the registers and the control port. The design is
built in ASAP7 for a core clock of 1.11 GHz (901 ps) at SS, 0.63 V, 100 C. At
full size it holds about 290,000 cells (about 32,000 in each slice and 30,000
in the top's own logic) and 80 SRAMs.

The names below are fixed, because the sign-off limits and the scripts find
objects by them.

============================  ================================================
Item                          Name
============================  ================================================
Top level and module          ``narooma_rpl``
Slice level and module        ``rpl_slice``
Slice instances               ``u_slice_0`` to ``u_slice_7`` (slice s serves
                              ingress stream s)
Channel stages                ``u_channel_0`` to ``u_channel_7``
Other top instances           ``u_rate_limiter``, ``u_occupancy``,
                              ``u_registers``, ``u_control_port``,
                              ``u_core_reset_sync``, ``u_ctrl_reset_sync``
Core clock                    ``core_clk``, 901 ps
Control clock                 ``ctrl_clk``, 4.0 ns, asynchronous to the core
Resets                        ``core_rst_n``, ``ctrl_rst_n``, active low
Modes                         ``func`` and ``shift``
Sizing parameter              ``WINDOW_FRAMES`` of ``rpl_slice``
============================  ================================================

Frames are 64 to 9,216 bytes long and travel as 32-byte segments of 256 bits,
so a frame has 2 to 288 segments. Normal copies are lossless. An extra copy can
be dropped when its frame is admitted, if its target holds more than its share
of the buffer. A slice takes and sends one segment per cycle, and with one
extra copy of every 1,514-byte frame it sustains one ingress segment every two
cycles. Without contention the head segment of a normal copy leaves the slice
at most 12 cycles after it entered.

The ports, protocols and registers are given in the Narooma-RPL Interface
Specification. This document gives the design behind them, its timing and its
physical plan.

2 Slice
=======

2.1 Units
---------

A slice handles one ingress stream. Its units are listed below in data-flow
order, one module per unit.

========================  ==================================================  ==============================
Module                    Function                                            Memory
========================  ==================================================  ==============================
``rpl_ingress``           Ingress register, head detection, lookup index
``rpl_lookup``            Replication lookup, arbitration of the lookup port  one 128x64 (``fakeram7_128x64``)
``rpl_admission``         Copy mask, share drops, occupancy events
``rpl_frame_buffer``      Four banks, write buffer, read multiplexer          eight 256x128 (``fakeram_256x128``)
``rpl_descriptor_queue``  Descriptor FIFO behind the window, window bypass    one 128x64 (``fakeram7_128x64``)
``rpl_window``            The ``WINDOW_FRAMES`` oldest frames with copies
                          still to pick
``rpl_copy_scheduler``    Deficit-weighted pick of one copy per cycle
``rpl_reader``            Segment read sequence of the current copy
``rpl_egress``            Mirror-tag build, tag shifter, egress register and
                          skid buffer
``rpl_slice_config``      Configuration port, lookup programming and clear,
                          counters
========================  ==================================================  ==============================

Every output of the slice is driven straight from a flip-flop, and every input
reaches a flip-flop through at most a few gates. The slice ports can then have
tight budgets that are equal for all eight instances.

2.2 Ingress and admission
-------------------------

A segment enters the ingress register at an edge where ``ing_valid`` and
``ing_ready`` are both high. The first segment of a frame (the head, marked by
``ing_sop``) carries the source function, the VLAN class and the normal
destination. The head reads the lookup entry at index ``{src_func,
vlan_class}``, that is src_func x 4 + vlan_class (0 to 127). Bits [31:0] of
the 64-bit entry are the extra target mask and bits [63:32] the mirror tag
word.

The copy mask of a frame is its normal destination plus the mask bits of its
entry. A mask bit equal to the normal destination is ignored, so a frame never
gets a tagged copy to its own normal destination. An extra copy to target t is
dropped at the head when ``wgt_over_share[t]`` is set, as the slice sees it
when it forms the mask, and each dropped copy counts once in CNT_DROPS. The
normal copy is never dropped. It waits for buffer space through backpressure
instead.

Every segment written into the ring is reported on ``occ_write_mask`` with the
frame's admitted mask (normal destination included), for one cycle and at the
same fixed delay for every segment. Every segment read for a copy is reported
by one pulse of ``occ_read_valid`` with the copy's target on
``occ_read_target``. Each target in a frame's admitted mask therefore gets
exactly as many read events as the frame has segments, and the occupancy is
back at zero when the slice is empty. The extra segment that a mirror tag can
add is not counted.

A segment with ``ing_sop`` that arrives while a frame is open is taken as an
ordinary segment of that frame. A frame that reaches 288 segments without
``ing_eop`` is closed there, with its 288th segment stored as the last and an
empty count of 0. The segments that follow, up to and including the next
``ing_eop``, are accepted and discarded, and each counts in CNT_DISCARDS.
Shorter frames, of one segment or of two segments below 64 bytes, are handled
like any other frame, although they lie below the supported length.

2.3 Frame buffer and ring
-------------------------

The frame buffer is a ring of 1,024 segments (32 KB) in four banks. A bank is
two 256x128 macros side by side, giving 256 words of 256 bits. Segment address
a is held in bank a mod 4, so consecutive segments use consecutive banks. A
frame occupies consecutive ring addresses, and frames lie in ingress order.

The ring follows these rules:

* A head segment is accepted only when the ring has room for a frame of the
  maximum length (288 segments) and a descriptor slot is free, and it reserves
  both. At ``ing_eop`` the part of the 288 segments that the frame did not use
  is returned.
* A head segment is also accepted only when the descriptor memory has a word
  for its frame. The count held against the 128 words is that of the frames
  accepted at the head whose descriptors have not yet left the memory: those
  in the memory, the one waiting for its write, and those in their lookup
  cycle (cycle 1 of section 2.7) and their admission cycle (cycle 2). A
  frame that will be bypassed into the window is counted until its admission
  cycle, which only makes the check stricter.
* ``ing_ready`` is registered, so its value for cycle t+1 is formed in cycle
  t for the segment that it lets in. The ring use, the frames held and the
  word count are taken after the segment processed in cycle t (a head in
  cycle t counts), and the segment transferred in cycle t is counted as well
  (one ring segment, and one frame and one word if it is a head).
  ``ing_ready`` is 0 when the next segment could be a head, that is, when the
  slice is between frames after the segment transferred in cycle t or with
  none transferred, and these counts leave it no room (a head needs a word
  count of at most 127). Room freed in cycle t+1 only adds room, so no head is
  transferred without room and no segment waits in the ingress register.
* Ring space is freed in frame order, when the oldest frame has read or
  dropped all of its copies.
* Every SRAM is single ported. A read has priority over a write to the same
  bank. The write then waits in the write buffer and is written in the next
  cycle in which its bank is free. A read of a segment that is still in the
  write buffer is served from it.
* ``ing_ready`` is deasserted while the write buffer is full and while the
  segment that it would let in could be a head without room.

The reservation is needed because copies are cut-through. Without it, an open
frame whose copy was picked could stall its writer on a full ring, while the
ring waits for a starved copy of an older frame and the reader waits for the
writer. Only one frame of a slice is open at a time, so at most 288 segments
are ever reserved. The bounds that follow from the rules are derived in the
table below.

==============================================  ================  ==================================
Quantity                                        Value             Derivation
==============================================  ================  ==================================
Longest frame                                   288 segments      9,216 bytes / 32 bytes
Ring                                            1,024 segments    4 banks x 256 words
Segments held when a head is still accepted     at most 735       1,023 - 288
Frames held (open frame included)               at most 134       128 descriptor words + 6 window
                                                                  slots (130 to 140 over the
                                                                  range of ``WINDOW_FRAMES``)
Ring used by 134 frames of 64 bytes             268 segments      134 x 2
==============================================  ================  ==================================

One ring segment always stays free, so that a full ring is told from an
empty one, and 1,023 segments count for the room of a head. The last row shows
that for short frames the descriptor bound, not the ring, stops ingress. The
descriptor slot is therefore reserved at the head as well, so a frame always
has a descriptor to write at its ``ing_eop``.

The descriptor slot alone bounds the memory only while descriptors move into
the window. A write takes the descriptor memory ahead of a read, so frames of
one segment at one head a cycle, which write a descriptor in every cycle,
leave the window short of its slots while the memory fills. The word check
stops such a stream with the memory at most full, and the reads that follow
fill the window. With the window full, the word check and the descriptor slot
agree, so the bound of 134 frames held is unchanged (Narooma-RPL Design
Review, finding T-1).

2.4 Descriptors and window
--------------------------

A descriptor holds the frame length in bytes (14 bits), the normal destination
(5 bits), the admitted extra mask (32 bits) and the lookup index (7 bits), 58
of the 64 bits of a descriptor word. The ring start of a frame is not stored,
because it follows from the start and length of the frame before it.

The window holds the ``WINDOW_FRAMES`` oldest frames that still have copies to
pick. When the descriptor queue is empty and the window has a free slot, the
descriptor is bypassed into the window at the head, and the window entry gets
the length at ``ing_eop``. Every other descriptor is written complete into the
descriptor SRAM at ``ing_eop`` and moves into the window in frame order. The
window is therefore always refilled in frame order.

The tag word of a frame with extra copies is read from its lookup entry when
the frame enters the window. A slot is ready once it holds its tag word.
A frame without extra copies needs none, and a frame bypassed into the window
brings its tag word from its head lookup, so both are ready when they enter.
A frame moved in from the descriptor SRAM with extra copies is ready when its
window read returns. Every copy of a frame, the normal copy too, waits until
its slot is ready. The lookup port serves head lookups first, and
then window reads and register accesses. A register write to an entry between
a frame's head lookup and its window read therefore gives that frame the old
mask with the new tag word. The Interface Specification states this outcome.

2.5 Copy scheduler
------------------

The scheduler keeps one signed deficit per target, counted in segments. The
quantum of target t is q[t] = 64 x w[t], where w[t] is the target's nibble of
``wgt_weight`` and a weight of 0 counts as 1.

The window terms are judged on a registered view: the window as it stood in
the previous cycle, with one change. If a copy was picked in the previous
cycle, its target's allowed copy is replaced by that target's next copy. The
rates and deficits are those of the current cycle. The rules below decide each
cycle's pick on this view.

==================  ========================================================
Term                Rule
==================  ========================================================
Pending copy        A (frame, target) copy in the window that has not been
                    picked
Held copy           An admitted copy anywhere in the slice (window or
                    descriptor queue) that has not been picked
Allowed             The oldest pending copy of its target, in a ready slot
                    (section 2.4), and, for an extra copy, its frame's normal
                    copy already picked
Next copy           The second oldest pending copy of its target, under the
                    same conditions as an allowed copy
Eligible            Allowed, ``wgt_rate_ok[t]`` = 1 and deficit[t] > 0
Pick                At most one per cycle, and none while the command queue
                    has no room, among eligible copies, by deficit round
                    robin over targets. The turn stays with the picked
                    target while it stays eligible, then passes to the next
                    eligible target in target order
Held turn           When the target picked in the previous cycle has no next
                    copy, but had a second pending copy and its deficit is
                    still positive, no copy is picked in this cycle
Charge              At the pick, the segments of the frame written so far (the
                    whole length for a closed frame). Each later segment of an
                    open frame is charged when it is read.
Refill              After a cycle without a pick, when no copy is eligible but
                    some allowed copy has ``wgt_rate_ok`` = 1, every target
                    with a pending copy in the view gets
                    deficit = min(deficit + q, q). A target whose held copies
                    all wait behind the window keeps its deficit
Idle target         A target with no held copy holds deficit = q
==================  ========================================================

The normal copy of a frame is picked before its extra copies, so a tagged copy
never delays the head of the normal copy by a whole frame. Every segment is
charged exactly once, whether the frame was open or closed at the pick. A
target that has been idle holds its quantum, so its first pick needs no refill
cycle.

The refill is judged only on allowed copies. A pending copy that the order
rules hold back can keep a positive deficit for good, for example an extra copy
to a target at +64 that waits for its frame's normal copy while the normal
target waits for the refill. A refill that waited for every pending target to
reach a deficit of zero or less would then never come, and the slice would
hang. Under the rule above such a waiting copy never holds off the refill.

The deficits stay within bounds that follow from the rules. A deficit is at
most q[t], which is 960 segments at the weight of 15. A pick needs a deficit of
at least 1, and until the next pick of that target it can be charged only for
copies already picked. At most three copies are picked and not yet fully read
(one in the reader and two in the command queue), each of at most 288
segments, so a deficit never falls below 1 - 3 x 288 = -863. A signed counter
of 11 bits or more holds the range. A target that has an allowed copy in the
view with ``wgt_rate_ok`` set at a refill has a deficit of 0 or less, so that
refill adds exactly its quantum. Over any interval in which this holds at every
refill, the segments charged to the target differ from the sum of the quanta it
received by at most 960 + 863 = 1,823 segments, however long the interval. The
shares of backlogged targets therefore follow their weights.

A pick can be made in every cycle, with each pick's effect feeding the next
cycle's pick. This loop is the hardest timing path of the slice, and it is
closed by forwarding. The current pick's own charge is applied to the picked
target's deficit and to its positive bit for the next cycle, instead of
recomputing them from the window. This is the internal forwarding of the SHARP
paper (section Preliminaries, Graph Model, case 2), where a unit's result is
bypassed into its own next operation.

The pick's effect on the order rules is forwarded in the same way. Each
target's allowed copy and next copy (slot, charge and kind) are formed from the
window. The allowed copies are registered, and the next copy of the target
being picked is registered with the pick, since no other target's next copy is
ever used. A register holds the pick made in the previous cycle. That register
is clear after a cycle without a pick, and it is separate from the turn. It
selects the registered next copy for the picked target and the allowed copy for
every other target, so a target that holds the turn is picked in consecutive
cycles while it stays eligible, and the pick rate is one copy per cycle. The
select is driven by registers and sits beside them, so the loop keeps its
depth: the registered terms, the round-robin select over 32 targets, and the
choice of each target's next deficit and positive bit, both formed from
registers while the pick is made.

The effect of a pick on the other targets is not forwarded, and every window
change reaches the view one cycle late. Each such change can only add allowed
copies or remove the copy just picked. A new frame enters behind the target's
older copies, a slot only becomes ready, a slot retires only when all of its
copies are picked, and another target's pick clears only that target's copy.
The view therefore only delays a pick, and never lets a copy through ahead of
the order rules. The delays are these:

* The extra copies of a frame can be picked from the second cycle after the
  pick of its normal copy.
* A slot that becomes ready, or a frame that enters the window, is seen one
  cycle later.
* A copy that becomes allowed at the edge before a refill is not yet in the
  view. Its target is refilled as one whose pending copy is held back by the
  order rules, and a frame that enters at that edge does not refill its target,
  which keeps its deficit until the next refill.

The held turn covers the second of these delays. A target that picks a copy in
every cycle often reaches a slot that turns ready at the edge after its pick,
for example a frame moved in from the descriptor SRAM and still waiting for its
tag word. Without the held turn, the turn would pass to a lighter target
although the picked target still has a positive deficit and a copy about to be
allowed. With it, the held cycle picks nothing and the next cycle's view shows
the copy.

A refill is made only after a cycle without a pick, so that no target's
allowed copy in the view is the one just picked.

Keeping the turn makes the shares follow the weights even when a lighter
target's frames enter the window one at a time. With a turn that passed on at
every pick, such a target was picked as soon as its frame appeared, ahead of
the heavier target's waiting copies, and the heavier target took fewer
segments while both waited (testbench run ``weights``).
Retiming cannot shorten this loop, because retiming keeps the register count
of every loop (SHARP paper, section Optimization Phase in SHARP, Property 2).

The scheduler picks ahead into a two-entry command queue, so the reader starts
the next copy in the cycle after the last segment of the current one and
copies follow each other with no idle egress cycle.

2.6 Reader and egress
---------------------

The reader sends segment k of a copy only after segment k has been accepted
into the write path, so a copy of an open frame follows its writer at a fixed
distance. The read multiplexer is distributed over the bank pairs. Each pair
ANDs its read data with its registered bank select and ORs the result into the
bus that runs east over the macros, so only 256 read wires cross each macro.
That path is the SRAM clock-to-output (218 ps, plus the 10% derate of a
typical-only view, about 240 ps), about 170 um of M6 and four AND-OR stages,
within one cycle of 874 ps after the setup uncertainty.

The normal copy is the frame byte for byte. An extra copy is the 16-byte mirror
tag followed by the frame, so it is 16 bytes longer, and the tag shifter moves
the frame by half a segment behind the tag. The tag layout and byte order are
given in the Interface Specification. The egress register drives every
``egr_`` output from a flip-flop, and ``egr_ready`` reaches a flip-flop
through at most a few gates, so a skid buffer holds the segments already on
their way when ``egr_ready`` falls. With ``egr_ready`` at 0 the egress stage
holds seven segments (the egress register and the six entries of the skid
buffer), after which the reader reads no further. A frame stops counting as
held once all its copies have been read into that stage.

Copies of one slice to one target leave in ingress frame order. Within a frame
the normal copy is picked before the extra copies. Copies to different targets
interleave in any order, and a copy is never interrupted by another.

2.7 Cycle plan
--------------

The plan below is the budget for the head segment of a normal copy with no
contention and ``egr_ready`` held high. Cycle 0 is the edge at which
``ing_valid`` and ``ing_ready`` are both high, and the target is at most 12
cycles from that edge to the edge at which the segment is transferred at the
egress port.

=====  =======================  ==========================================================
Cycle  Unit                     Work
=====  =======================  ==========================================================
0      ingress                  Segment accepted into the ingress register
1      ingress, lookup          Lookup read started, segment presented to its bank
2      frame buffer, admission  Segment written, lookup data returned
3      admission, window        Copy mask and share drops formed, descriptor bypassed into
                                the window
4      scheduler                Copy picked
5      reader                   Read address registered at the bank
6      frame buffer             SRAM read
7      frame buffer             Read multiplexer registered beside the east edge
8      egress                   Tag shifter registered
9      egress                   Egress register, ``egr_valid`` high
10     egress                   Segment transferred at the egress port
=====  =======================  ==========================================================

The plan spends 10 of the 12 cycles, which leaves two stages for the floorplan
to use. The first frame after a reset and the first frame after an idle period
follow the same plan, because an idle target holds its quantum. Every later
segment of the copy follows at one per cycle when the frame arrives at one
segment per cycle.

2.8 Drops and share headroom
----------------------------

A drop is decided at the head, while the occupancy counts segments as they are
written, so the frame length is not known when the decision is made. The share
status that a slice uses also lags the occupancy by the occupancy loop, which
is at most 8 cycles (section 3.4). Take the last head admitted for target t
while the slices saw t under its share. The occupancy was within the share at
most 8 cycles before that admission. After that point each slice writes at most
one segment per cycle for those 8 cycles, and then only the rest of the one
frame that it has open, at most 288 segments in all. Extra copies can
therefore take the occupancy of t at most 8 x (288 + 8) = 2,368 segments past
SHARE[t].

Normal copies are never dropped and count in the occupancy as well, so they
are not bounded by SHARE, and a target that is the normal destination of the
traffic can go far past it.

The reset value 0x3FFF (16,383) lies above the largest possible occupancy of
8 x 1,024 = 8,192 segments, so no extra copy is dropped until SHARE is
programmed.

2.9 Configuration and counters
------------------------------

``rpl_slice_config`` takes the accesses of the top's register file over the
``cfg_`` port. It writes and reads lookup entries through the lookup port,
after head lookups, and holds four 32-bit counters (frames accepted, copies
transferred, extra copies dropped and ingress segments discarded), which wrap.
After every core reset it writes zero to all 128 lookup entries before the
slice takes traffic or accesses (section 5). The slice address map is given in
the Interface Specification.

3 Top
=====

3.1 Units
---------

The units of the top are listed below. Every flip-flop of the top except those
of ``rpl_control_port`` is on ``core_clk``.

=====================  ======================  ==============================================
Module                 Instance                Function
=====================  ======================  ==============================================
``rpl_rate_limiter``   ``u_rate_limiter``      32 token buckets, charged by the segments that
                                               all slices read for each target
``rpl_occupancy``      ``u_occupancy``         Per-target occupancy over all slices, weights
                                               and over-share status
``rpl_registers``      ``u_registers``         Register file in the core domain,
                                               configuration ports to the slices
``rpl_control_port``   ``u_control_port``      Register port on ``ctrl_clk`` and its crossing
``rpl_channel_stage``  ``u_channel_0`` to      One register stage per slice, placed in that
                       ``u_channel_7``         slice's channel
``rpl_reset_sync``     ``u_core_reset_sync``,  Reset synchronizers of the two domains
                       ``u_ctrl_reset_sync``
=====================  ======================  ==============================================

3.2 Rate limiter
----------------

Each target has a token bucket with signed tokens and 8 fraction bits. RATE[t]
gives tokens per cycle in 1/256 of a segment, and BURST[t] gives the bucket
depth in segments (reset 0x120, one frame of 288 segments). Every cycle the
bucket is updated as

   tokens = min(tokens + RATE[t] - 256 x n, 256 x BURST[t])

where n is the number of read events for t from all slices in that cycle (0 to
8). ``wgt_rate_ok[t]`` is set when RATE[t] is 0 or tokens > 0. After a reset
and while RATE[t] is 0 the bucket is full and the target is not limited.
Segments added by a mirror tag are not read events and are not charged.

3.3 Occupancy and weights
-------------------------

The occupancy of target t is the number of segments written for t minus the
number read for t, over all slices, in 14 bits. A segment counts once for each
target in its frame's admitted mask, so the occupancy of one target never
exceeds 8,192 segments. From it the band logic forms the status broadcast to
every slice:

* ``wgt_over_share[t]`` is set while occupancy[t] > SHARE[t].
* ``wgt_weight[t]`` is W while occupancy[t] <= SHARE[t] / 2, and min(15, 2W)
  above that, where W is WEIGHT[t] and a weight of 0 counts as 1. A target
  backlogged past half its share thus gets double weight, which drains it.

3.4 Occupancy loop
------------------

The occupancy loop runs from a slice's occupancy event to a pick of that slice
that uses the updated weights and status. The same loop carries the rate
limiter's charge and ``wgt_rate_ok``. Its registers are fixed and the same for
every slice, as listed below. The target is at most 8 cycles, and the design
uses 7.

=====  =============================  ==========================================
Stage  Register                       Placed in
=====  =============================  ==========================================
1      ``occ_`` output register       slice, band-facing edge
2      Channel register               top, the slice's channel
3      Event count register           band
4      Occupancy, token, weight and   band
       status register
5      Channel register               top, the slice's channel
6      ``wgt_`` input register        slice, band-facing edge
7      Pick register that uses them   slice
=====  =============================  ==========================================

The event count register holds, per target, the sum of the eight slices'
write and read events of one cycle, built as adder trees. The occupancy
counters, the token buckets and the weight and status outputs are all updated
in stage 4 from that sum, so the status reflects the same events in the same
cycle as an accumulator in stage 3 would, and the OCCUPANCY register reads one
cycle later. The split keeps the adder trees alone on the long leg.

The longest legs are those between the band and the channels of ``u_slice_3``
and ``u_slice_7``, about 360 um apart (section 6.4). The leg from the channel
register to the event count register was estimated at 770 ps of the 874 ps
available. If it needs more, the spare eighth stage is placed at the band
input. Retiming keeps a loop's register count (SHARP paper, section
Optimization Phase in SHARP, Property 2), so these registers can be moved along
the loop to where the wires need them, here into the channels, but the loop
cannot be made shorter than its register count. The headroom of section 2.8 is
sized for the full 8 cycles.

3.5 Registers and control port
------------------------------

The register port is a four-phase handshake on ``ctrl_clk``.
``rpl_control_port`` registers ``reg_req``, ``reg_write``, ``reg_addr`` and
``reg_wdata``. It takes an access only after it has seen ``reg_req`` at 0, and
a request that is 1 at an edge during the control reset is not taken after it.
It captures the access into hold registers and raises a level request
(``cross_request``), which is synchronized into the core domain. The address
and data are sampled under it, since they are stable while ``cross_request`` is
high. The core performs the access once and holds its acknowledge
(``cross_ack``) and read data until it sees ``cross_request`` low.
``cross_ack`` returns through a synchronizer, and ``reg_ack`` and ``reg_rdata``
are launched from ``ctrl_clk`` registers.

The control port drops ``cross_request`` itself as soon as it sees
``cross_ack``, and then raises ``reg_ack``. The crossed request therefore never
depends on the user, and a core reset of the minimum length (section 5) cannot
make the core see an old request again. A new access is started only after
``reg_req`` has been seen low and ``cross_ack`` has been seen low.

``rpl_registers`` holds the top registers and reaches the slices over their
``cfg_`` ports, one access at a time. The response of a slice (``cfg_wdone``
or ``cfg_rvalid`` with ``cfg_rdata``) is registered in the band before it is
used. A slice write sends the 64 bits held in
SLICE_DATA_HI and SLICE_DATA_LO, and ``reg_ack`` rises only after the slice
has taken the write or returned the read.

3.6 Channel stages
------------------

Each slice has one channel stage, placed in the channel on the slice's
band-facing side, and for ``u_slice_0`` and ``u_slice_4`` in the band itself.
It registers the slice's ``occ_``, ``wgt_`` and ``cfg_`` signals once in each
direction, and the core reset passes every slice through the same number of
register stages, so all slices leave reset in the same cycle. The ``cfg_``
request passes the stage elastically, so the slice takes every request exactly
once. The ``ing_`` and ``egr_`` signals do not pass the channel stage. They run
straight from the top ports to the slice pins, and the top adds no logic on
them.

4 Clocks, modes and test
========================

The clocks and their timing are listed below.

=============  ==========  ==================  ===================  ===========================================
Clock          Period      Setup uncertainty   Hold uncertainty     Registers
=============  ==========  ==================  ===================  ===========================================
``core_clk``   901 ps      27 ps               8 ps                 every slice register, top except the
                                                                    control port
``ctrl_clk``   4.0 ns      27 ps               8 ps                 ``rpl_control_port``
both, shift    10 ns       27 ps               8 ps                 all
=============  ==========  ==================  ===================  ===========================================

``ctrl_clk`` is asynchronous to ``core_clk``. Every path between the two clocks
passes through the handshake of the control port, with ``cross_request`` and
``cross_ack`` on two-flop synchronizers (``rpl_sync``) and the address and data
held stable under the handshake. The constraints bound these paths rather than
cutting them.

The ``func`` mode has ``scan_en`` and ``test_mode`` at 0. In the ``shift`` mode
both are 1, and both clocks run at 10 ns. Setup and hold are met in both modes
at the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF, 0.77 V, 0 C),
with extracted parasitics and derates of 5% on cells and nets. Instances that
have only a typical view, such as the SRAMs, take 10%. Power and IR drop are
analysed at the typical corner (TT, 0.70 V, 25 C).

Wide register groups with an enable (data registers of 64 bits and more) are
clock gated through ``rpl_clock_gate``, which holds an ``ICGx1_ASAP7_75t_L``
cell with ``scan_en`` on its test enable. Logic uses synchronous resets only,
because no ASAP7 scan flop has an asynchronous reset. Only the reset
synchronizers use the asynchronous assertion.

Scan is full. Every register is on a chain except the stages of the reset
synchronizers. No chain mixes clocks and no chain ends on a synchronizer's
first stage. In ``test_mode`` the reset synchronizers pass their reset pins
through, so the resets are controlled from the pins. These synchronizers sit in
the band, so ``test_mode`` stays in the band and the slice has no such pin. The
chains are assigned to the 36 top scan ports as listed below. In the RTL the
slice ``scan_out`` pins and top ``scan_out[35:32]`` are tied to 0, and the
chains are stitched in layout.

==================  ======  ============  =================================  ===============
Chains              Count   Clock         Slice pins                         Top ports
==================  ======  ============  =================================  ===============
slice s, chain c    32      ``core_clk``  ``scan_in[c]``, ``scan_out[c]``    bit 4s + c
top core            3       ``core_clk``  none                               bits 32 to 34
top control         1       ``ctrl_clk``  none                               bit 35
==================  ======  ============  =================================  ===============

5 Resets
========

The two resets are listed below. Each is asserted asynchronously at the top and
released synchronously by its ``rpl_reset_sync``.

================  ============================  ========================  ==========================================
Reset             Release                       Minimum length            Clears
================  ============================  ========================  ==========================================
``core_rst_n``    ``u_core_reset_sync``, then   32 ``core_clk`` cycles    every core register of the slices and the
                  equal register stages to                                top. The lookup tables are cleared after
                  every slice                                             release.
``ctrl_rst_n``    ``u_ctrl_reset_sync``         8 ``ctrl_clk`` cycles     the registers of ``rpl_control_port``
================  ============================  ========================  ==========================================

Both clocks must run while their reset is asserted, since the logic resets
synchronously. The core reset is released through the two stages of its
synchronizer. Asserted or released, it then passes one band register and the
slice's channel stage, and each slice registers it once more at its pin, so
every slice enters and leaves reset in the same cycle. Each reset can be
asserted alone, at any time. A core reset alone discards every frame and copy,
sets the occupancy to zero, fills the token buckets and returns the top
registers to their reset values. A control reset alone leaves the core running.
The outcomes at the ports, alone and with the other reset, are given with the
testbench runs that cover them in the Narooma-RPL Interface Specification,
section 10.

After every core reset each slice writes zero to all 128 lookup entries, one a
cycle. ``ing_ready`` and ``cfg_ready`` stay 0 until the clear is done, and
STATUS bit s rises when slice s is ready. The time from the release of
``core_rst_n`` is given in the Narooma-RPL Interface Specification, section
10.1. A lookup SRAM holds random data after power-up, so without the clear a
slice could replicate frames to targets that were never programmed.

After every core reset, and after the lookup clear, a slice accepts and
discards segments until the first segment with ``ing_sop``. Those segments move
no write pointer, make no descriptor and count in CNT_DISCARDS. The sender may
still be sending the rest of a frame that the reset cut, and those headless
segments would otherwise misalign every later frame in the ring.

The minimum lengths cover every clock, pipeline and handshake that a reset must
clear. The derivation below assumes two-flop synchronizers, so that a level is
seen at most three periods of the receiving clock after it changes.

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - Step
     - Time
     - Reset
   * - ``cross_ack``, raised just before the reset, seen by the control port
       (3 ctrl periods)
     - 12.0 ns
     - core
   * - Control port drops ``cross_request`` (1 ctrl period)
     - 4.0 ns
     - core
   * - ``cross_request`` low seen by the core (3 core periods)
     - 2.7 ns
     - core
   * - Release through the synchronizer and the slice stages (4 core periods)
     - 3.6 ns
     - core
   * - Sum for the core reset
     - 22.3 ns
     - core, 32 cycles = 28.8 ns
   * - Control synchronizer, request register cleared (2 ctrl periods)
     - 8.0 ns
     - control
   * - ``cross_request`` low seen by the core, ``cross_ack`` dropped (4 core periods)
     - 3.6 ns
     - control
   * - ``cross_ack`` low seen by the control port (3 ctrl periods)
     - 12.0 ns
     - control
   * - Sum for the control reset
     - 23.6 ns
     - control, 8 cycles = 32 ns

A core reset of the 32-cycle minimum thus ends only after the core sees the
true level of ``cross_request``, so an acknowledged access is never performed a
second time. A control reset of the 8-cycle minimum ends with both sides of the
handshake idle, so an access can start in the first cycle after it.

6 Floorplan
===========

6.1 Slice outline
-----------------

The slice outline is about 2.5:1, wide, at 62% starting utilization, counted as
standard cells and macros over the core. The derivation is shown below. The
outline is set from the cell area of the first synthesis, snapped to the row
grid, and fixed at RTL freeze.

==========================================  ===============  =================================
Quantity                                    Value            Derivation
==========================================  ===============  =================================
Frame-buffer macros                         11,235.8 um2     8 x 16.72 x 84.00 um
Lookup and descriptor macros                722.3 um2        2 x 16.72 x 21.60 um
Macros                                      11,958 um2
Standard cells (estimate)                   4,200 um2        about 32,000 cells
Core at 62%                                 26,062 um2       (11,958 + 4,200) / 0.62
Width at 2.5:1                              255.3 um         square root of 2.5 x 26,062
Height                                      102.1 um         26,062 / 255.3
Strip south of the macro row                18.1 um          102.1 - 84.0
Cell density outside the macros             30%              4,200 / (26,062 - 11,958)
==========================================  ===============  =================================

The first synthesis gave 33,438 cells and 5,015 um2 of standard cells, about a
fifth more than the estimate. At 62% this sets the core to 261.63 x 104.76 um
(2.50:1) and the slice to 263.79 x 106.92 um with its row margins, a strip of
20.8 um below the macro row (run record rpl_slice placement 1). This outline is
the one the floorplan scripts hold.

6.2 Slice placement
-------------------

The eight frame-buffer macros stand upright in one row, aligned to the north
edge, and form four bank pairs with bank 0 nearest the west edge. The macros'
pins lie on one edge (M4). The left macro of each pair is mirrored, so the pin
edges of a pair face a channel between them that holds the bank's address,
write data and AND-OR read stage. The lookup and descriptor macros stand
upright in the west zone, mirrored so that their pin edges face east into the
logic. Turned by 90 degrees the descriptor macro would be 16.72 um tall, which
leaves no room in the 18.1 um strip for row halos and the hold buffers at its
pins.

The strip between the macro row and the south edge holds the window, the
scheduler and the band interface. The last stage of the read multiplexer, the
tag shifter and the egress registers are placed in the east zone. The write
data and the read bus cross the macros on M6, which the macros leave free (they
block M1 to M4). Slice routing uses M1 to M6, and the slice supply pins are on
M6.

6.3 Slice pins
--------------

The slice pins are grouped by interface and edge. The lower stack is flipped
about the horizontal axis, so the band-facing edge is the south edge as drawn
in both orientations, and west and east keep their meaning. The pin counts
below leave ample pitch on every edge.

======  ===================================  ====  ===========  ==================
Edge    Groups                               Pins  Edge length  Edge per pin
======  ===================================  ====  ===========  ==================
West    ``ing_``                             277   102.1 um     0.37 um (7 M4
                                                                tracks)
East    ``egr_``                             271   102.1 um     0.38 um (7 M4
                                                                tracks)
South   ``occ_`` 38, ``wgt_`` 192, ``cfg_``  384   255.3 um     0.66 um (13 M5
        142, clock, reset and test 12                           tracks)
======  ===================================  ====  ===========  ==================

The clock pin sits at the middle of the band-facing edge.

6.4 Top and die
---------------

Four slices are stacked above the band in orientation R0 (``u_slice_0`` next to
the band, ``u_slice_3`` at the top edge), and four below it flipped about the
horizontal axis (``u_slice_4`` next to the band). The plain channels between
slices are 12 um. Each slice's channel stage is placed in the channel on its
band-facing side, and for ``u_slice_0`` and ``u_slice_4`` in the band. Margins
of 6 um at the west and east die edges hold the port buffers. The die size
follows from these figures.

======  ============  =====================================================
Axis    Size          Derivation
======  ============  =====================================================
Width   267.3 um      255.3 + 2 x 6 (edge margins)
Height  936.8 um      8 x 102.1 (slices) + 6 x 12 (channels) + 48 (band)
Area    0.250 mm2     about 267 x 937 um
======  ============  =====================================================

The band and the channels are sized as derived below.

==================  ================  ==============================================
Quantity            Value             Derivation
==================  ================  ==============================================
Top's own logic     about 3,900 um2   30,000 cells (section 1) at the slice
                                      estimate's 0.13 um2 a cell (4,200 / 32,000)
Band                48 um             3,900 um2 fill 32% of 48 x 255.3 um, as the
                                      slice's logic fills 30% of its strip
                                      (section 6.1)
Channel stage       476 registers     64 occupancy event bits up, 192 weight and
                                      status bits down, the 75-bit request and its
                                      skid copy, 67 response bits, 3 control bits
Channel             12 um             the requirement's bound for a plain channel
==================  ================  ==============================================

A channel stage stands in a strip of 22 rows along its slice's band-facing
edge. The other rows of each channel and the middle 36 um of the band take
the band logic and the repair buffers of the long legs. The placed top used
7,368 um2 of cells, 17% of the area beside the slices (run record narooma_rpl
placement 1).

With the slice as built (263.79 x 106.92 um) and channels and band snapped to
whole rows (44 rows of 11.88 um and 178 rows of 48.06 um), the die is
275.886 x 974.700 um, 0.269 mm2 (run record narooma_rpl placement 1). Each
slice is later raised by a few nanometres, so that its west and east pins land
on the top's M4 tracks, and the die height is rounded up to whole rows above
the top slice. This gives the 974.970 um of section 10. The row table below
keeps the planned figures, and every row grows in proportion.

The rows of the die, counted from its south edge, are listed below. Each
channel belongs to the slice on its far side from the band.

====================  ===============  ============================
Row                   y (um)           Holds
====================  ===============  ============================
``u_slice_7``         0 to 102.1       slice, flipped
channel               102.1 to 114.1   ``u_channel_7``
``u_slice_6``         114.1 to 216.2   slice, flipped
channel               216.2 to 228.2   ``u_channel_6``
``u_slice_5``         228.2 to 330.3   slice, flipped
channel               330.3 to 342.3   ``u_channel_5``
``u_slice_4``         342.3 to 444.4   slice, flipped
band                  444.4 to 492.4   top logic, ``u_channel_0``,
                                       ``u_channel_4``
``u_slice_0``         492.4 to 594.5   slice, R0
channel               594.5 to 606.5   ``u_channel_1``
``u_slice_1``         606.5 to 708.6   slice, R0
channel               708.6 to 720.6   ``u_channel_2``
``u_slice_2``         720.6 to 822.7   slice, R0
channel               822.7 to 834.7   ``u_channel_3``
``u_slice_3``         834.7 to 936.8   slice, R0
====================  ===============  ============================

Each slice's ``ing_`` and ``egr_`` ports sit on the die edge beside the slice,
at the slice's own pin pitch. The channel of ``u_slice_3`` lies about 360 um
from the middle of the band, which sets the longest leg of the occupancy loop.
Top signals use M2 to M7. Vertical top nets cross the slices on M7, which the
slices leave free, between the supply straps of section 7.3, and M8 and M9
carry the supply mesh.

6.5 Clock tree and skew
-----------------------

``core_clk`` enters at the west end of the band, and its tree runs up and down
the stacks in the channels to the clock pin of each slice, at the middle of the
slice's band-facing edge. ``ctrl_clk`` and the register port sit at the west
end of the band, next to ``rpl_control_port``. The two trees are built as
listed below.

=======  =====================  ========  ==========  ==========================================
Level    Buffers                Layers    Skew bound  Sinks
=======  =====================  ========  ==========  ==========================================
Slice    LVT BUFx8 to BUFx24,   M4 to M6  30 ps       the slice's registers, and each SRAM
         BUFx24 root                                  through a BUFx12 of its own
Top      SLVT BUFx12f to        M4 to M7  40 ps       the top's registers and the eight slice
         BUFx24, BUFx24 root                          clock pins
=======  =====================  ========  ==========  ==========================================

The port budgets of both levels count from the mean clock arrival at the
registers (section 7.1), so the slice's registers must arrive at the mean of
the top's. The slice's insertion delay I is the mean arrival at its registers
from its clock pin. The top's timing views of the slice carry it, and the top's
tree builder balances each slice pin, with I added, against the top's own
registers. With T the mean arrival at the top's registers, a slice pin is
therefore due at T - I. Each SRAM clock is attached where it moves I least,
and the SRAM pins lie inside the register spread (run record rpl_slice SRAM
clock 1).

The core skew is the spread of every register and SRAM clock arrival of both
levels together. It is at most the sum of four parts: the spread of the top's
registers, the spread inside a slice, the spread of the eight slice pins and
the offset of the slice registers' mean from the top's. The two tree bounds
take 70 ps of the 120 ps target, which leaves 50 ps for the pin spread and the
offset together. One set of port budgets serves all eight instances and counts
from one mean, so a slice pin that arrives more than 10 ps before the median of
the eight at SS gets a delay buffer at the pin, up to three. In run
narooma_rpl route 8 no pin was early, so the rule added no buffer; on route 7's
tree it took ``u_slice_5`` from 175.7 to 203.4 ps at SS with two buffers.

The latest figures of each part in the run records are listed below. All rest
on the SRAMs' typical-only views, so they are estimates.

=========================================  =================  ============  ============================
Figure                                     SS                 FF            Run record
=========================================  =================  ============  ============================
Slice insertion I                          252.5 ps           156.1 ps      rpl_slice insertion 1
Spread inside a slice, with the SRAMs      38.6 ps            33.7 ps       rpl_slice SRAM clock 1
Top registers                              412.0 to 472.6 ps  282.8 to      narooma_rpl route 8
                                                              338.9 ps
Slice registers after the top's mean       10 to 25 ps        -4 to +12 ps  narooma_rpl flat 1
Core skew, registers and SRAM clock pins   71.8 ps            67.9 ps       narooma_rpl route 8
=========================================  =================  ============  ============================

The spread inside the slice and that of the top's registers both exceed their
tree bounds. A bound holds for the tree as the builder leaves it, and the
stages after it (the SRAM clock attach in the slice, repair and routing at both
levels) are held only to the 120 ps of the whole. The top's own timing reports
count a slice's registers at the pin arrival plus the view's latest register
path, which stands about 25 ps above the mean, so those reports overstate the
offset by that much (run record narooma_rpl flat 1).

7 Budgets
=========

7.1 Block I/O budgets
---------------------

The block I/O budgets are the specification's and are locked. A budget applies
in both directions of its interface, and it counts from the mean clock arrival
at the block's registers. The last column gives the time left inside the block
after the setup uncertainty (period - 27 ps - delay).

============  =====  ===========  ============  =====================  ======  ===========
Ports         Mode   Input delay  Output delay  Driver                 Load    Inside
============  =====  ===========  ============  =====================  ======  ===========
``ing_*``     func   360 ps       360 ps        ``BUFx2_ASAP7_75t_R``  4 fF    514 ps
``egr_*``     func   405 ps       405 ps        ``BUFx2_ASAP7_75t_R``  10 fF   469 ps
``reg_*``     func   2.0 ns       2.0 ns        ``BUFx2_ASAP7_75t_R``  10 fF   1,973 ps
every port    shift  4.0 ns       4.0 ns        ``BUFx2_ASAP7_75t_R``  10 fF   5,973 ps
============  =====  ===========  ============  =====================  ======  ===========

Ingress comes from the classifier, which abuts the block, and egress goes to
host DMA across a channel. The minimum input and output delays are 0 ps, so
the block meets hold at its ports for signals that change right at the clock
edge.

7.2 Slice port budgets
----------------------

The slice port budgets are derived from the block budgets and the top's wiring.
One set holds unchanged for all eight instances in both orientations, with no
per-instance constraint or exception, so each budget is set by the worst
instance. The budgets are defined per port group as follows:

* ``ing_`` inputs and ``ing_ready``. The slice input delay is 360 ps plus the
  top's delay from the port to the slice pin (the port buffer and the 6 um
  margin), and the output delay is derived alike.
* ``egr_`` outputs and ``egr_ready``. The slice output delay is 405 ps plus the
  top's delay from the slice pin to the port.
* ``occ_``, ``wgt_``, ``cfg_`` and ``core_rst_n``. These run between a slice
  register at the band-facing edge and a channel register. The slice side
  takes the time to its pin, and the budget gives the rest of the 874 ps to the
  top's wire and the channel register.
* ``scan_in``, ``scan_out`` and ``scan_en`` in the ``shift`` mode. The 4.0 ns
  tester budget plus the top's delay to the slice pin.

Budget set 1 takes the top's delays from its placement, with one allowance
for the skew between the levels. The top's tree reaches the slice registers
10 to 54 ps after the mean of the top's registers at SS and up to 38 ps at FF,
so in set 1 the slice's outputs are due 55 ps sooner than the split above
gives, and the slice meets hold for inputs that change 30 ps before its own
mean. The hold delay then sits inside the slice rather than in the top's 6 um
margin (run record narooma_rpl route 3, estimates).

After both levels are routed, the design is timed flat with the parasitics of
both levels, and the set is revised once from that run by the rule of section
7.2.1. The result is budget set 2 (section 7.2.2), which stands in the slice
constraints. Both sets are listed side by side in the Narooma-RPL Integration
Notes, section 8.

7.2.1 Revision rule
~~~~~~~~~~~~~~~~~~~

A flat path through a slice port is split at the slice pin into the slice's
part and the top's part. For each port group and check, S is the least slack
of the slice timed alone under the set in use, over the group's bits and both
corners. The margin of one bit of one instance is its flat slack less the
slack of the same bit in the slice alone, and T is the least margin over the
eight instances, the group's bits and both corners, so the flat slack of the
worst instance is about S + T. Hold is taken over both modes, since the shift
mode times the same hold paths.

A group whose S and T both reach the margin M of its check keeps its budget.
Otherwise the budget moves towards the short side by the lesser of two
amounts: what brings that side to M, and half the difference (S - T) / 2. The
move is rounded up to a whole picosecond. Where the two sides cannot both keep
M, they are left with the same margin (S + T) / 2, and both levels must
recover the rest at reclosure. The margins are listed below.

============  ========  ==========================================
Check         Margin M  Basis
============  ========  ==========================================
Setup, func   9 ps      1% of the 901 ps period
Setup, shift  100 ps    1% of the 10 ns period
Hold          5 ps      Hold margin of the top's timing repair
============  ========  ==========================================

Paths that the flat run classes as defects of the top are left out of T.
They must be fixed in the top, and no budget absorbs them:

* The surplus hold buffers on the ``egr_data`` paths of ``u_slice_2`` (bits
  74, 190 and 192) and ``u_slice_4`` (bits 44, 53, 61, 67, 74, 78, 82, 178,
  190 and 192), 26 buffers left by the top's hold repair at global route. The
  egress ports keep their hold margin without them.
* ``occ_read_target`` and ``occ_read_valid`` of ``u_slice_0`` and
  ``u_slice_4``, whose channel registers are placed near the west end of the
  band, about 195 um from the slice pins.

The top's port buffers and launch reference on ingress, the clock arrival of
the channel registers on the band outputs' hold and the scan routes belong to
the budget. The top keeps its own nominal 100 ps on its scan ports in
functional mode, because sign-off asks a positive external delay there, so the
scan groups' split below leaves the top short in functional mode. The rule
gives one set for all eight instances in both orientations, with no
per-instance constraint or exception.

7.2.2 Budget set 2
~~~~~~~~~~~~~~~~~~

Set 2 follows from the flat run of both routed levels on OpenROAD's extraction
(run record narooma_rpl flat 1, later build, estimates). The groups that move
are listed below with S and T before the move (ps), the move, the new delay and
the margins that it leaves on that build. Every other group and check keeps
set 1.

==============  ============  =======  =======  ====  =================  ================
Group           Check         S        T        Move  Set 2 delay        S, T after
==============  ============  =======  =======  ====  =================  ================
``ing_`` in     setup, func   21.6     -20.8    22    412 ps max         -0.4, 1.2
``ing_`` in     hold          18.6     -16.0    18    -48 ps min         0.6, 2.0
``ing_ready``   hold          111.2    -23.9    29    -29 ps min         82.2, 5.1
``egr_`` out    hold          32.4     -4.1     10    -10 ps min         22.4, 5.9
``egr_ready``   setup, func   21.9     -3.4     13    448 ps max         8.9, 9.6
band out        setup, func   124.2    5.3      4     459 ps max         120.2, 9.3
band out        hold          34.7     -39.8    38    -38 ps min         -3.3, -1.8
``scan_in``     setup, func   138.3    -60.4    70    470 ps max         68.3, 9.6
``scan_out``    setup, func   81.4     -42.5    52    507 ps max         29.4, 9.5
``scan_in``     setup, shift  5,337.3  -160.4   261   4,561 ps max       5,076.3, 100.6
``scan_out``    setup, shift  5,335.4  -197.5   298   4,598 ps max       5,037.4, 100.5
==============  ============  =======  =======  ====  =================  ================

Every move is towards the top. The ingress inputs and the band outputs' hold
cannot keep M on either side, because the worst slice bit and the worst top
bit of each group differ, so both levels must gain a few picoseconds there at
reclosure. The T of the functional scan ports was taken with the top's scan
ports at 0 ps, which sign-off refused (it asks a delay above 0), so with the
top's 100 ps that T is about 100 ps shorter and the functional scan groups do
not close. The scan ports carry no data in functional mode.

7.2.3 Meeting the budgets in the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top is placed, routed and repaired on the slices' timing views, which give
the slice's real delays, so the top meets its own timing and still takes more
than the budget where the slice has slack to spare. Flat timing then finds the
port group short of the budget even though every path meets. The top's last
repair therefore also repairs toward each budget itself, in two budget scenes
of the functional mode, one at SS and one at FF:

* Each path through a slice pin carries a margin equal to the slack that the
  slice alone has at that port at that corner, under its own constraints, on
  OpenROAD's extraction of its routed layout. A budget scene that meets a
  path with that margin leaves the top's part of the path within the budget.
* The top's own port budgets (``ing_`` and ``egr_`` ports) count from the
  register nearest the mean clock arrival over every register of the die, the
  slices' included, as in flat timing. The top on its views sees only its own
  registers, whose mean stood 2.9 ps later than the die's at SS and 16.2 ps
  later at FF on narooma_rpl route 9, so the budget scene takes the top
  register nearest the die's mean, estimated from each slice's clock pin
  arrival, register count and mean insertion.
* A slice clock pin that the routed tree reaches more than 5 ps before the
  median of the eight at SS gets a delay buffer first, since no port buffer
  can recover a slice clocked early (on route 10, ``u_slice_6`` by 9.8 ps).
* A slice clock pin more than 0.5 ps before a target 2 ps after the median
  then gets the drive of its leaf driver that brings it nearest the target,
  where that driver drives the pin alone (BUFx4f to BUFx24, SLVT or LVT, the
  delay buffers above included), since a delay buffer would overshoot and
  the margins of a slice's input groups follow its pin's arrival (on route
  11, ``u_slice_3`` by 4.2 ps and ``u_slice_2`` by 3.4 ps).
* A slice whose ``egr_ready`` setup in the budget scene at SS is under
  -2.5 ps then gets the leaf drive among the same cells that brings it
  there with the least move of its pin. ``egr_ready`` passes one buffer, so
  its margin follows the pin, but at one arrival it differed by up to
  1.8 ps between slices on route 14, and moving every pin later moves the
  flat reference with them.
* Each margin carries a guard for the difference between the budget scenes
  and flat timing, measured on the route 9, 10 and 14 layouts: 5 ps more on
  hold everywhere but the egress outputs (the scenes read the ingress
  inputs' and band outputs' hold up to 5.7 ps better than flat timing), 4 ps
  more on the egress outputs' hold and 7 ps more on their setup (read up to
  6.5 ps better), and 4 ps less on the ingress inputs' setup (read 3.5 to
  4.5 ps worse on every instance).
* Before the scenes' repair rounds, the port paths on the top's side are
  mended in one routed step. The ingress port buffers become SLVT BUFx3,
  since the budget leaves about 15 ps for the port buffer and its wire and
  an RVT BUFx2 took 31 to 38 ps. Each ingress port buffer that placement
  left more than 1 um along the edge from its port is put level with it,
  since such a buffer drives a wire back to the slice pin (up to 8 um, about
  11 ps). Hold buffers on paths whose setup is under 15 ps in any scene are
  taken out where every scene of both modes keeps the hold margin and 3 ps
  after their delay: hold repair on the global routes pads paths against
  slice clock pins that the ECO later moves, and the scenes' setup repair
  takes no hold buffer out (on route 12, six on each of some egress bits of
  ``u_slice_2`` and ``u_slice_4``, with 52 ps of hold to spare at FF where
  setup was 19.4 ps short). A hold buffer that stays, and an ingress or
  ``egr_ready`` port buffer, on such a path then gets the cell (SLVT, LVT
  or RVT BUFx2 to BUFx6f) that gives the best setup while every scene keeps
  that hold.
* After the rounds the hold buffers are taken out or sized, and the input
  port buffers sized, once more in the same way, because the rounds' hold
  repair pads paths anew (on route 14, 3,969 buffers in the first round, one
  RVT BUFx4 of 33.5 ps on each of 242 egress bits of ``u_slice_0`` and
  ``u_slice_4`` that flat timing found up to 4.9 ps short in setup, with
  21.5 ps of hold to spare).

The budget scenes steer the flow only. Sign-off and flat timing read the
constraints of both levels as they stand, and the set of budgets is unchanged.
On narooma_rpl route 12, before the port path step, the scene at SS ended
27.0 ps short and flat timing found 15 port groups short of set 2 (run
narooma_rpl flat 7). On route 13, with it, the scene at SS ended 6.7 ps short
on ``ing_data[134]`` of every instance and up to 4.1 ps short on
``egr_ready``, where flat timing found 9.8 to 12.7 ps and 1.5 to 4.9 ps of
margin, and flat timing found no group short (run narooma_rpl flat 8).
On route 14, the top laid out anew on the register port mend, the ECO of
route 13 left 7 groups short (egress by up to 4.9 ps, ingress by 0.9 ps,
``egr_ready`` by 1.1 ps), and with the sizing, the egress hold guard and
the ``egr_ready`` trim flat timing found no group short, with at least
0.9 ps of setup and 4.1 ps of hold margin (run narooma_rpl flat 9).

7.3 Power, IR drop and cells
----------------------------

The SRAM power is the specification's estimate, 3.5 mW for each 256x128 and
1.5 mW for each 128x64 at full rate. These figures are estimates and rest on
the SRAMs' typical-only model. The kit's SRAM Liberty carries one clock energy
for every size (1.345 pJ on each clock edge, about 3.0 mW at 1.11 GHz), so the
power and IR analysis uses a run-time copy of that view without internal power
and adds the estimate to each instance. The totals are derived below.

======================  ===============  ==============================
Quantity                Estimate         Derivation
======================  ===============  ==============================
SRAM power per slice    31 mW            8 x 3.5 + 2 x 1.5
SRAM power of the die   248 mW           8 x 31
Over the macro row      1.3 W/mm2        28 mW / (255.3 x 84.0 um)
Over the die            1.0 W/mm2        248 mW / 0.250 mm2
======================  ===============  ==============================

The static IR-drop target is 3% per rail. Drops of the two levels add, so the
target is split as 0.5% for the slice, from its M6 supply pins to its cells,
and 2.5% for the top, from the bump points to the slice pins and the top's
cells. At the typical supply of 0.70 V these are 3.5 mV and 17.5 mV of 21 mV.
The slice is fed over M6 pins across its whole area, so its current travels
only a short way. The top carries the current of the whole die from bump
points on M9 over the M8 and M9 mesh, and gets the larger share. The top's
supply sources are those bump points at the pitch that the power-grid settings
state, not the whole strap mesh.

Each slice draws 47.0 mW at 0.70 V, 67 mA on each rail (the slice's own power
run, an estimate, run record narooma_rpl IR 1). The static analysis
takes a hardened block's current at the middle of its supply pins, so each
slice draws it from the middle of its ten M6 pins of each rail, 6.7 mA a pin,
on the die's centre line (x = 137.943 um). The top grid above M6 is set by
that current, and its layers are derived below. The M1 and M2 rails and the
M5 and M6 straps below it serve the rows of the band and channels alone.

=====  ========  =================  =======================  ==========================================
Layer  Width     Pitch of one rail  Vias on the layer below  Derivation
=====  ========  =================  =======================  ==========================================
M7     0.544 um  21.6 um, VDD and   28 V6 cuts (4 x 7 at     Widest M7 of the kit. One pair stands
                 VSS 0.072 um       0.078 um) on each slice  astride the centre line, so a pin's
                 apart              pin                      current crosses 0.308 um of the pin to
                                                             its strap. The pairs take 6% of the M7
                                                             tracks.
M8     2.0 um    6.0 um, 1.0 um     182 V7 cuts (7 x 26 at   Widest M8 of the kit, at the spacing of
                 spacing            0.078 um) at each        long wide M8. A third of M8 for each rail
                                    crossing                 carries the current across to the centre
                                                             line, and no slice pin lies more than
                                                             2.0 um of M7 from an M8 strap of its rail.
M9     2.0 um    6.0 um, 1.0 um     306 V8 cuts (17 x 18 at  As M8. Two or three straps of a rail pass
                 spacing            0.114 um) at each        under each 16 um bump pad.
                                    crossing
=====  ========  =================  =======================  ==========================================

The middle pair is cut where it crosses a slice's band-facing edge, so that
the slice's clock pin, which sits on the centre line there, keeps M7 tracks
for the clock tree. The slice's first M6 pins lie 5.4 um inside that edge, so
the cut costs no connection.

The bumps stand in a checkerboard at 32.4 um, so a bump of each rail lies
16.2 um from the centre line in every row. The drop of one rail at the worst
slice pin adds up as follows (sheet resistance 0.38 ohm on M6 and 0.40 ohm on
M7 to M9, 8.2 ohm a V6 or V7 cut).

=========================================  ============  ==============  =======  =====
Stage                                      Resistance    Current         Drop     Share
=========================================  ============  ==============  =======  =====
Slice pin, 0.308 um of 0.288 um M6         0.41 ohm      6.7 mA          2.7 mV   0.39%
V6, 28 cuts                                0.29 ohm      6.7 mA          2.0 mV   0.28%
M7 strap, 2.0 um to an M8 strap each way   0.74 ohm      6.7 mA          5.0 mV   0.71%
M8 and M9 mesh, 16.2 um from the bumps to  1.2 ohm a     0.28 mA a um    5.4 mV   0.78%
the centre line                            square        from each side
Sum                                                                      15.1 mV  2.2%
=========================================  ============  ==============  =======  =====

The sum stays inside the top's 17.5 mV. The top's own cells draw about 22 mW
in the band and channels, away from the centre line, and the VSS rail is built
alike. The grid trial of run record narooma_rpl IR 1 read 12.5 mV (1.78%) on
VDD and 11.7 mV (1.67%) on VSS, both in the middle of ``u_slice_7``, and
the release 1.0 run read 1.81% on route 8's layout, with each slice drawing its
own signed-off 47.7 mW (estimates, run record release 1.0).

SLVT cells are at most 35% of the cells at each level, and LVT is unrestricted.

8 Figures
=========

The top testbench prints the figures below, which the locked limits hold.

=======================  =============  ==============================================================
FIGURE line              Target         Workload and measure
=======================  =============  ==============================================================
``line_rate_permille``   at least 1000  All slices, normal copies only, mixed frame lengths, egress
                                        always ready. Ingress segments accepted per cycle, rounded,
                                        the least over the slices.
``copy_rate_permille``   at least 500   All slices, one extra copy of every frame, 1,514-byte frames,
                                        egress always ready. Ingress segments accepted per cycle,
                                        rounded, the least over the slices.
``copy_latency_cycles``  at most 12     One frame at a time, no contention. The largest
                                        ingress-to-egress latency of any segment of a normal copy.
=======================  =============  ==============================================================

A 1,514-byte frame fills 48 segments both with and without its tag (1,514 and
1,530 bytes), so egress carries 96 segments per 48 ingress segments and the
copy rate can reach 500. A frame whose tagged copy needs one more segment than
the frame itself lowers the copy rate to N / (2N + 1) for a frame of N
segments.

9 Sizing parameter
==================

The window depth ``WINDOW_FRAMES`` is the sizing parameter of ``rpl_slice``. It
was planned at 8 and is accepted from 2 to 12, and the top instantiates the
slices without overriding it. It is set from synthesis to bring the slice
nearest to 32,000 cells. Synthesis of the slice gave 31,167 cells at 5, 32,427
at 6, 33,916 at 7 and 34,961 at 8 (run record rpl_slice sizing 1), so the
window is 6 frames deep. A shallower window loses copy throughput behind
rate-limited targets, because fewer frames are open to the scheduler while the
oldest copies wait for tokens. The descriptor bound moves with it (128 +
``WINDOW_FRAMES`` frames held, 130 to 140).

10 Implementation status
========================

The RTL is frozen at commit 318e146. Later RTL changes need a reason from a
report, a review or a failing test, named in the commit that makes them. The
outlines at the freeze are given below.

===============  ======================  ============  ===================
Level            Die (um)                Area (um2)    Instances
===============  ======================  ============  ===================
``rpl_slice``    263.790 x 106.920       28,204        eight, R0 and MX
``narooma_rpl``  275.886 x 974.970       268,980       one
===============  ======================  ============  ===================

The last RTL changes before the freeze were made for the gate-level runs of
sign-off, in which the checks of the top's register, channel and control-port
modules failed at time 0 from a random start state. Every check now waits for
the first reset, beside its own assertions, and synthesis reads none of them.
No run called for a change of the logic itself. The top's setup misses after
routing lie on paths inside the band (register decode, occupancy counts and
weights), which placement meets, so they are taken as layout work.

The RTL changes made after the freeze are listed below in order, with their
reasons and the commits that made them.

.. list-table::
   :header-rows: 1
   :widths: 28 60 12

   * - Change
     - Reason
     - Commit
   * - ``test_mode`` removed from the slice
     - The slice has no load on it, and the top's sign-off found its slowest
       slew (2.17 ns at SS on 201 pins) on the net that took it from the band
       to the eight slices.
     - 50c991a
   * - Write decode of the register file registered at the start of an access
     - The top's sign-off missed setup by 34.7 ps at SS from
       ``u_control_port.access_addr`` to ``u_registers.data_low`` (7
       endpoints). The address is held from the cycle before the access
       starts, so the decode takes a cycle of its own with no change of the
       access timing.
     - 06be32a
   * - Slice response registered in the band
     - With the decode registered, the top's ECO on sign-off's extraction
       missed setup by 41.7 ps at SS from ``u_channel_3.cfg_rvalid`` to
       ``u_registers.data_high`` (29 endpoints), a path from the channel
       beside the farthest slice. A slice access now takes one cycle more.
     - 4674a71
   * - Next copy and held turn of the copy scheduler
     - Section 2.5 allows one pick per cycle, but the scheduler held a target
       off in the cycle after its pick, so a target was picked at most every
       second cycle. The picked target now takes its registered next copy in
       that cycle, and a held turn replaces the held-off cycle.
     - 58d8403
   * - Forwarded write-buffer data carried east one stage a bank
     - The forwarded data was one OR over all eight write-buffer entries and
       joined the read bus at bank 0, so its register sat mid-row and pulled
       the read chain there. The slice's first global route overflowed by
       12,184 tracks over the macro row. The forward data now runs east like
       the read bus and joins it at its register. Function is unchanged.
     - a7a6c6f
   * - Word check at the head
     - The testbench run ``backpressure`` failed with one-segment frames at
       one head a cycle behind held egress. The descriptor memory's write
       goes ahead of the read that refills the window, so up to 134
       descriptors waited for its 128 words and its overflow assertion fired
       (Narooma-RPL Design Review, finding T-1). A head is now also accepted
       only while the memory has a word for its frame (section 2.3).
     - 405ba0c
   * - Ingress admission for the next segment
     - With egress held and 1,514-byte frames back to back, ``ing_ready`` was
       1 in cycle 768 with 768 segments held. The 17th head was transferred
       and waited in the slice until the oldest frame freed its room, so it
       was looked up, admitted and counted late, and a lookup write in that
       time decided its copies (Narooma-RPL Interface Specification, section
       9 gives the old mask to a frame whose head is transferred before the
       slice takes a write). The same held at the descriptor limits and for
       9,216-byte frames. ``ing_ready`` is formed for the segment that it lets
       in, and is 0 while that segment could be a head without room (section
       2.3). Its outcome is formed for each kind of incoming segment and
       selected by the port's valid, sop and eop last, so that ``ing_sop``
       passes a few gates (nine cells and +2.8 ps at SS in the first form).
     - 4a17635, 0fd5cd0
   * - Register port drops a request held across a control reset
     - A request raised less than two ``ctrl_clk`` edges before the reset,
       which the port had not yet started, was taken after the reset, and
       its acknowledge went to the user's next access. ``request_low_seen``,
       which has no reset, follows ``reg_req`` through the control reset. It
       is cleared when ``reg_req`` was 1 at an edge where ``ctrl_rst_n`` was
       asserted, read as the request two edges late against the internal
       reset, which is released two edges after the pin. A request raised
       as the reset is released is then taken (Narooma-RPL Interface
       Specification, section 10.1).
     - 4a17635, ebadce9

The measured figures (cell counts, timing, skew, SLVT share, power, IR drop,
port slack per instance and the testbench figures) are recorded in runs/ and
summarized in the README against the targets above. A measured figure quoted in
this document names its run record, and one that rests on the SRAMs'
typical-only views is marked as an estimate. The tools that run each step, and
their versions, are listed in tools/README.rst.
