=========================
Narooma-RPL Design Review
=========================

1 Findings
==========

The architecture plan was reviewed before design work began, from the
requirements and the plan alone. The review worked concrete cases through the
plan step by step and recomputed its budgets, and each finding below was shown
with a failing case. Findings DR-1 to DR-12 come from that review. R2-1 to R2-4
come from the same kind of review of later changes, and R3-1 to R3-4 from the
review of the one-pick-per-cycle scheduler (specification, section 2.5), made
before its RTL. T-1 was found by a testbench run written after release 1.0.
Its fix, the word check at the head (specification, section 2.3), was
reviewed the same way, which gave R4-1 and R4-2. Every fix is carried by the Narooma-RPL Specification and the
Narooma-RPL Interface Specification. The findings are listed below, and the
last column names the testbench run (Narooma-RPL Interface Specification,
section 11), or the run record in runs/, that covers each. A part that no run
covers is named there.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 31 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Three 9,216-byte frames wait on a starved sniffer copy, and a fourth
       frame's normal copy is picked cut-through with 160 ring segments free.
       Its writer stalls at segment 160, its reader waits for that segment and
       the ring waits for the sniffer copy, so the slice deadlocks.
     - serious
     - A head is accepted only when the ring has room for 288 segments, which
       it reserves, so an open frame always completes.
     - ``jumbo`` (9,216-byte frames with the ring near full and extra copies
       to a slow target, every frame completes)
   * - DR-2
     - 64-byte frames with egress held not ready. 136 frames fill the window
       and the descriptor queue while the ring holds 272 segments. Frame 137
       finds no descriptor slot at its eop, a normal copy is lost and later
       start addresses are wrong.
     - serious
     - A head is accepted only when a descriptor slot is free (fewer than
       128 + ``WINDOW_FRAMES`` frames held), which it reserves.
     - ``backpressure`` (134 frames of 64 bytes held with egress stopped, none
       lost)
   * - DR-3
     - A rate-limited target keeps a positive deficit while the normal target
       has spent its own. The refill waited for every pending target to reach
       zero or less, so normal traffic ran at the sniffer's rate. A weight of 0
       starved its target.
     - serious
     - Refill judged on targets with ``wgt_rate_ok`` set, deficits capped at
       the quantum, weights 1 to 15 (0 counts as 1). The rule was corrected
       again by R2-1.
     - ``rate_limit`` (normal copies keep their rate behind a slow target),
       ``refill``. No run gives a weight of 0 to a target with traffic, so
       that part is not covered.
   * - DR-4
     - A cut-through copy is picked at cycle 4, but a 1,514-byte frame's
       length is known only at cycle 47. The pick's charge cannot feed the
       next pick, and waiting for the length breaks the latency.
     - serious
     - The pick charges the segments written so far (all of them for a closed
       frame), and each later segment is charged when read. Every segment is
       charged once.
     - ``weights``
   * - DR-5
     - The register port had no ``ctrl_clk`` registers. A control reset let a
       request through, and a core reset cleared the acknowledge in under one
       control period, so an access was repeated, completed with reset data,
       or acknowledged without being performed.
     - serious
     - ``reg_`` inputs and outputs registered on ``ctrl_clk``, request
       register cleared by the control reset, acknowledge and read data held
       by the core until the request is seen low, minimum reset lengths.
     - ``core_reset``, ``ctrl_reset``, ``registers`` (Narooma-RPL Interface
       Specification, section 10.2, which also lists the reset cases that no
       run covers)
   * - DR-6
     - The cycle table counted the egress register edge as the transfer, so
       the plan had 11 cycles with one spare, and a target at zero deficit
       needed a refill cycle before its first pick.
     - serious
     - Admission and window bypass merged into cycle 3, transfer at edge 10,
       two stages spare. An idle target holds its quantum.
     - ``latency``, with the first frame after reset and after an idle period
   * - DR-7
     - Nothing put a frame's normal copy ahead of its extra copies, so a
       tagged copy picked first delayed the normal head by a whole frame.
     - minor
     - Within a frame the normal copy is picked first.
     - ``latency``, with extra copies on the same frames
   * - DR-8
     - Drops are decided at the head while occupancy counts segments as
       written, so eight slices can each admit a 288-segment extra copy just
       under a target's share.
     - minor
     - The specification states the headroom, 8 x (288 + 8) = 2,368 segments
       that extra copies can add above SHARE, and the share registers are set
       with it. Normal copies are not bounded by SHARE.
     - ``drops``
   * - DR-9
     - A lookup write between a frame's head lookup and its window read gives
       that frame's copies the old mask with the new tag word.
     - minor
     - None to the design. The outcome is stated in the interface
       specification. Keeping the tag word in the descriptor would need 90
       bits, more than the 64-bit descriptor word.
     - ``registers``, lookup writes during traffic
   * - DR-10
     - The descriptor macro turned by 90 degrees (16.72 um tall) does not fit
       the 18 um strip with row halos and hold buffers at its pins.
     - minor
     - The lookup and descriptor macros stand upright in the west zone, pins
       facing east.
     - Run record rpl_slice placement 1, with the layout picture, and the
       floorplan check in CI
   * - DR-11
     - The kit's SRAM Liberty gives about 3 mW for every size at 1.11 GHz,
       which the plan did not count, and a 1.0% / 2.0% split left the top too
       little for about 1.3 W/mm2 of SRAM power fed from bump points.
     - minor
     - Split 0.5% slice and 2.5% top. SRAM power from the specification's
       estimates on a run-time view without internal power. Top fed at bump
       points on M9.
     - Slice: the IR drop and power of its sign-off runs (run records rpl_slice
       sign-off 1 and rpl_slice route 3, 0.36% and 0.33% on route 3). Top: run
       record narooma_rpl IR 1 (1.78% and 1.67%) on a trial layout of the
       current grid. All are estimates, and no later layout of the top has
       been judged for IR drop.
   * - DR-12
     - The plan cited the SHARP paper's retiming for the one-cycle pick loop,
       but retiming keeps a loop's register count (Property 2) and cannot
       shorten it.
     - minor
     - The pick loop cites the paper's forwarding cases. Retiming is cited for
       placing the occupancy loop's registers in the channels.
     - None (documentation)
   * - R2-1
     - All weights 1. A closed 288-segment frame A to target 3 is picked and
       takes target 3 to -224. Frame B has its normal copy to 3 and an extra
       copy to 5, which stands at +64 with ``wgt_rate_ok`` set. The extra copy
       waits for the normal copy, the normal copy waits for a refill, and the
       refill waits for target 5. Ingress stops.
     - serious
     - Refill when no copy that the order rules allow now is eligible but some
       allowed copy has ``wgt_rate_ok`` set. A copy waiting behind another
       never holds off the refill.
     - ``refill`` (this case), ``workload``
   * - R2-2
     - After power-up the lookup SRAM holds random data, and frames are
       replicated to targets from random mask bits.
     - serious
     - After every core reset each slice writes zero to all 128 entries, with
       ``ing_ready`` and ``cfg_ready`` low until done. The interface
       specification states that the table is cleared.
     - ``core_reset``
   * - R2-3
     - An 11 ns core reset is shorter than the register handshake. The core
       leaves reset while the old request is still high and performs the
       access again.
     - serious
     - The control port drops the crossed request itself when the
       acknowledge arrives, and starts again only after ``reg_req`` falls.
       Minimum lengths recounted to 32 core cycles and 8 control cycles.
     - ``core_reset`` (reset start swept over the handshake), ``ctrl_reset``
   * - R2-4
     - A core reset cuts a frame, the sender goes on with its rest, and the
       headless segments written to the ring misalign every later frame.
     - serious
     - After a core reset the slice accepts and discards segments until the
       first sop, without moving the write pointer or making a descriptor.
     - ``core_reset``
   * - R3-1
     - Section 2.5 with one pick per cycle: the select of the next copy was
       not tied to the pick of the previous cycle. Read as the last pick held
       over a cycle with a full command queue, a target skips its second copy,
       picks the third, and picks it again, so a copy leaves twice and out of
       frame order.
     - serious
     - The select register holds only the pick made in the previous cycle and
       is clear after a cycle without a pick. No pick is made without room in
       the command queue.
     - ``backpressure`` (queue room toggled around picks), scheduler
       assertions at every pick
   * - R3-2
     - A weight-15 target picks a copy, and its next frame's slot turns ready
       at the same edge, so the registered next copy is empty. The turn passes
       to two weight-1 targets for three picks although the heavy target has a
       positive deficit.
     - serious
     - Held turn: when the picked target has no next copy but had a second
       pending copy and a positive deficit, the next cycle picks nothing.
     - ``weights`` (frames with extra copies from the descriptor queue, tag
       words late), scheduler assertion on consecutive picks
   * - R3-3
     - The rules table described the current window, while the scheduler
       judges a view one cycle old. A refill could then land on a copy that
       had just become ready, and extra copies could first be picked two
       cycles after their normal copy, not one.
     - minor
     - The rules are stated once on the registered view, with its delays
       listed (extra copies from the second cycle, new frames and ready slots
       seen a cycle later, the pending set of a refill).
     - ``weights`` and ``refill``, against the model's order. No cycle-exact
       model of the scheduler was built, so the refill and the two-cycle delay
       are not checked cycle by cycle.
   * - R3-4
     - Slot readiness was a pick condition but was never defined. Built from
       the table, an extra copy of a frame from the descriptor queue could be
       read before its tag word arrived and leave with the previous frame's
       tag.
     - serious
     - Section 2.4 defines a ready slot, and every copy, the normal copy too,
       waits for it.
     - ``extra_copies`` (tag words checked under busy head lookups),
       scheduler assertion that every pick is in a ready slot
   * - T-1
     - Frames of one segment arrive one head a cycle while egress is held.
       A descriptor is written into the descriptor memory in every cycle, and
       a write takes the memory ahead of a read, so no descriptor moves into
       the window while the stream lasts. The limit of DR-2 counts six frames
       in the window, but here the window empties while up to 134
       descriptors wait for 128 words. The write pointer passes the read
       pointer, the memory's overflow assertion fires and copies leave with
       other frames' lengths. The same happens with ingress at 70% and
       egress ready 40% of cycles.
     - serious
     - A head is also accepted only while the descriptors bound for the
       memory leave a word for its frame (the word check). The stream then
       stops with the memory at most full, and the window fills from it.
     - ``backpressure`` (148 one-segment frames a slice behind held egress,
       134 frames held at the end), with the memory's overflow assertion
   * - R4-1
     - Counted as first written (the memory, the descriptor waiting for its
       write, the admission stage and the head of the cycle), the check leaves
       out a head in its lookup cycle when read against the cycle plan, where
       lookup and admission are separate cycles. One-segment frames at one
       head a cycle with egress ready then overflow the memory by two words.
     - serious
     - The count is defined by frame: every frame accepted at the head whose
       descriptor has not yet left the memory, with the lookup cycle and the
       admission cycle both named. The RTL had counted both from the start,
       because its admission is formed in the cycle in which the lookup data
       returns.
     - ``backpressure`` (one-segment frames at one head a cycle with egress
       ready), with the memory's overflow assertion
   * - R4-2
     - The text did not say that the head checks are made one cycle ahead or
       against which value. Read one way, two heads take the last word (129
       words). Read the other way, the memory tops out at 127 and only 133
       frames are held with the window full.
     - minor
     - Section 2.3 states that the checks are taken after cycle t with that
       cycle's head included, and that a head in cycle t+1 needs a count of
       at most 127.
     - ``backpressure`` (134 frames held with two-segment and with
       one-segment frames behind held egress)

2 Later changes of the architecture
===================================

The RTL changes made after the freeze (Narooma-RPL Specification, section 10)
are listed below with the review that each had and the runs that cover it.
The scheduler change and the word check had reviews of their own.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Change
     - Own review
     - Covered by
   * - ``test_mode`` removed from the slice (50c991a)
     - None. The change was not reviewed.
     - Run record narooma_rpl route 6 (slew of the test nets), ``core_reset``
       (reset release in test mode)
   * - Write decode of the register file registered at the start of an access
       (06be32a)
     - None. The change was not reviewed.
     - ``registers``, the access sweeps of ``core_reset`` and ``ctrl_reset``,
       run record narooma_rpl route 6
   * - Slice response registered in the band (4674a71)
     - None. The change was not reviewed.
     - ``registers``, ``core_reset`` and ``ctrl_reset`` (accesses to every
       slice), run record narooma_rpl route 6
   * - Next copy and held turn of the copy scheduler (58d8403)
     - R3-1 to R3-4, before its RTL
     - ``weights``, ``backpressure``, ``extra_copies``, ``refill``, run record
       rpl_slice route 5
   * - Forwarded write-buffer data carried east one stage a bank (a7a6c6f)
     - None. The change was not reviewed.
     - Run record rpl_slice route 5 (global route), and ``extra_copies``,
       which reads segments from both write-buffer entries of every bank. Its
       commit states that the previous routed netlist was proved equivalent
       to the new RTL, but no run record holds that proof.
   * - Word check at the head (T-1)
     - R4-1 and R4-2, from the changed section before the RTL was committed
     - ``backpressure``, with the descriptor memory's overflow assertion, and
       the run records of both levels closed on the changed slice

3 Not examined
==============

The review did not examine shift-mode timing, the scan chain plans, the
``cfg_`` handshake through the channel stage, or the depth of the egress skid
buffer under backpressure. The checks that cover them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Check
   * - Shift-mode timing
     - Slice: its whole sign-off runs, which time both modes at both corners
       (run record rpl_slice route 3, and route 5 in ``runs/signoff.csv``).
       Top: the flow's shift-mode hold (run records narooma_rpl route 6 and 7)
       and the flat run of both levels (``flat_timing`` row of
       ``signoff/pending``). No whole sign-off of the top is recorded after
       route 5.
   * - Scan chain plans
     - Scan shift simulation through every chain (``make check-scan``), and
       the floorplan and scan check run in CI
   * - ``cfg_`` handshake through the channel stage
     - ``registers``, ``core_reset`` and ``ctrl_reset``, with accesses to every
       slice. The stage's skid register is used by no run, because the top
       keeps one request outstanding.
   * - Egress skid-buffer depth
     - ``backpressure``

Any later change of the architecture must get the same review, and its
findings are added to the table of section 1.
