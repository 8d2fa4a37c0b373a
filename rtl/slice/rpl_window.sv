// ----------------------------------------------------------------------------
// rpl_window.sv
// Oldest frames with copies still pending
// ----------------------------------------------------------------------------

module rpl_window
   import rpl_pkg::*;
#(
   parameter int WINDOW_FRAMES = 8,
   parameter int SLOTS         = WINDOW_FRAMES + 3,
   parameter int SLOT_BITS     = 4
) (
   input  logic                                  clk,
   input  logic                                  reset,
   input  logic                                  check_enable,
   input  logic                                  scan_en,

   // Bypass at the head
   input  logic                                  bypass,
   input  logic [NUM_TARGETS-1:0]                admit_extra_mask,
   input  logic [TARGET_BITS-1:0]                admit_dest,
   input  logic [LOOKUP_BITS-1:0]                admit_index,
   input  logic [31:0]                           admit_tag_word,

   // Open frame state
   input  logic [8:0]                            frame_segs,
   input  logic                                  frame_closed,
   input  logic [EMPTY_BITS-1:0]                 frame_empty,

   // Refill from the descriptor queue
   input  logic                                  refill_valid,
   input  logic [NUM_TARGETS-1:0]                refill_extra_mask,
   input  logic [TARGET_BITS-1:0]                refill_dest,
   input  logic [LOOKUP_BITS-1:0]                refill_index,
   input  logic [8:0]                            refill_segs,
   input  logic [EMPTY_BITS-1:0]                 refill_empty,
   output logic [SLOT_BITS-1:0]                  room,
   output logic                                  created,

   // Tag word reads
   output logic                                  tag_request,
   output logic [LOOKUP_BITS-1:0]                tag_index,
   output logic [SLOT_BITS-1:0]                  tag_slot,
   input  logic                                  tag_grant,
   input  logic                                  tag_response,
   input  logic [SLOT_BITS-1:0]                  tag_response_slot,
   input  logic [31:0]                           tag_response_word,

   // Scheduler and reader
   input  logic [SLOTS-1:0][NUM_TARGETS-1:0]     pick_clear,
   input  logic                                  queued_valid,
   input  logic [SLOT_BITS-1:0]                  queued_slot,
   input  logic                                  copy_done,
   input  logic [SLOT_BITS-1:0]                  copy_done_slot,

   // Slot state
   output logic [SLOTS-1:0]                      slot_ready,
   output logic [SLOTS-1:0][NUM_TARGETS-1:0]     slot_pending,
   output logic [SLOTS-1:0][SLOTS-1:0]           slot_older,
   output logic [SLOTS-1:0][TARGET_BITS-1:0]     slot_dest,
   output logic [SLOTS-1:0][NUM_TARGETS-1:0]     slot_dest_onehot,
   output logic [SLOTS-1:0]                      slot_normal_pending,
   output logic [SLOTS-1:0][LOOKUP_BITS-1:0]     slot_index,
   output logic [SLOTS-1:0][31:0]                slot_tag_word,
   output logic [SLOTS-1:0][RING_ADDR_BITS-1:0]  slot_start,
   output logic [SLOTS-1:0][8:0]                 slot_segs,
   output logic [SLOTS-1:0]                      slot_closed,
   output logic [SLOTS-1:0][EMPTY_BITS-1:0]      slot_empty,

   // Ring release
   output logic [RING_ADDR_BITS-1:0]             ring_tail,
   output logic                                  frame_released
);

   logic [SLOTS-1:0]                     valid;
   logic [SLOTS-1:0]                     live;
   logic [SLOTS-1:0]                     tag_ready;
   logic [SLOTS-1:0]                     tag_needed;
   logic [SLOTS-1:0][1:0]                in_flight;
   logic [SLOTS-1:0][8:0]                stored_segs;
   logic [SLOTS-1:0][EMPTY_BITS-1:0]     stored_empty;
   logic [RING_ADDR_BITS-1:0]            next_start;

   // ---------------------------------------------------------------------------
   // Slot allocation
   // ---------------------------------------------------------------------------

   logic [SLOTS-1:0] free_slot;
   logic [SLOTS-1:0] new_slot;
   logic             create;
   logic [SLOTS-1:0] active;
   logic [SLOT_BITS:0] active_count;
   logic [SLOT_BITS:0] free_count;

   assign free_slot = ~valid;
   assign new_slot  = free_slot & ~(free_slot - 1'b1);
   assign create    = bypass | refill_valid;

   always_comb begin
      for (int i = 0; i < SLOTS; i++) begin
         active[i] = valid[i] & (slot_pending[i] != '0);
      end
   end

   // Room is registered, so the descriptor queue also counts the frames
   // created in this and the last cycle, which it does not show yet.
   logic [SLOT_BITS:0] window_left;

   assign active_count = (SLOT_BITS+1)'($countones(active));
   assign free_count   = (SLOT_BITS+1)'($countones(free_slot));
   assign window_left  = (SLOT_BITS+1)'(WINDOW_FRAMES) - active_count;

   always_ff @(posedge clk) begin
      if (reset) begin
         room    <= '0;
         created <= 1'b0;
      end else begin
         room    <= SLOT_BITS'((window_left < free_count) ? window_left : free_count);
         created <= create;
      end
   end

   // ---------------------------------------------------------------------------
   // New slot contents
   // ---------------------------------------------------------------------------

   logic [NUM_TARGETS-1:0] create_mask;
   logic [TARGET_BITS-1:0] create_dest;
   logic [LOOKUP_BITS-1:0] create_index;
   logic [8:0]             create_segs;
   logic [EMPTY_BITS-1:0]  create_empty;
   logic                   create_live;
   logic                   create_tag_needed;

   always_comb begin
      if (bypass) begin
         create_dest       = admit_dest;
         create_mask       = admit_extra_mask | (NUM_TARGETS'(1) << admit_dest);
         create_index      = admit_index;
         create_segs       = frame_segs;
         create_empty      = frame_empty;
         create_live       = ~frame_closed;
         create_tag_needed = 1'b0;
      end else begin
         create_dest       = refill_dest;
         create_mask       = refill_extra_mask | (NUM_TARGETS'(1) << refill_dest);
         create_index      = refill_index;
         create_segs       = refill_segs;
         create_empty      = refill_empty;
         create_live       = 1'b0;
         create_tag_needed = refill_extra_mask != '0;
      end
   end

   // ---------------------------------------------------------------------------
   // Tag word requests
   // ---------------------------------------------------------------------------

   logic [SLOTS-1:0] tag_first;

   assign tag_first   = tag_needed & ~(tag_needed - 1'b1);
   assign tag_request = tag_needed != '0;

   always_comb begin
      tag_slot  = '0;
      tag_index = '0;
      for (int i = 0; i < SLOTS; i++) begin
         if (tag_first[i]) begin
            tag_slot  = tag_slot | SLOT_BITS'(i);
            tag_index = tag_index | slot_index[i];
         end
      end
   end

   // ---------------------------------------------------------------------------
   // Release
   // ---------------------------------------------------------------------------

   logic [SLOTS-1:0] releasable;
   logic [SLOTS-1:0] release_slot;

   // A pick still in the reader's incoming register is not yet counted in
   // flight, so it holds its slot as well.
   always_comb begin
      for (int i = 0; i < SLOTS; i++) begin
         releasable[i] = valid[i] & ~live[i] & tag_ready[i] & (slot_pending[i] == '0) & (in_flight[i] == 2'd0)
                       & ~(queued_valid & (queued_slot == SLOT_BITS'(i)));
      end
   end

   assign release_slot = releasable & ~(releasable - 1'b1);

   always_ff @(posedge clk) begin
      if (reset) begin
         frame_released <= 1'b0;
      end else begin
         frame_released <= releasable != '0;
      end
   end

   // ---------------------------------------------------------------------------
   // Slot registers
   // ---------------------------------------------------------------------------

   always_ff @(posedge clk) begin
      if (reset) begin
         valid        <= '0;
         live         <= '0;
         tag_ready    <= '0;
         tag_needed   <= '0;
         in_flight    <= '0;
         slot_pending <= '0;
         slot_normal_pending <= '0;
      end else begin
         for (int i = 0; i < SLOTS; i++) begin
            if (create && new_slot[i]) begin
               valid[i]        <= 1'b1;
               live[i]         <= create_live;
               tag_ready[i]    <= ~create_tag_needed;
               tag_needed[i]   <= create_tag_needed;
               in_flight[i]    <= 2'd0;
               slot_pending[i] <= create_mask;
               slot_normal_pending[i] <= 1'b1;
            end else begin
               if (release_slot[i]) begin
                  valid[i] <= 1'b0;
               end
               if (live[i] && frame_closed) begin
                  live[i] <= 1'b0;
               end
               if (tag_grant && tag_first[i]) begin
                  tag_needed[i] <= 1'b0;
               end
               if (tag_response && tag_response_slot == SLOT_BITS'(i)) begin
                  tag_ready[i] <= 1'b1;
               end
               in_flight[i]    <= in_flight[i] + 2'(queued_valid && queued_slot == SLOT_BITS'(i)) - 2'(copy_done && copy_done_slot == SLOT_BITS'(i));
               slot_pending[i] <= slot_pending[i] & ~pick_clear[i];
               if ((pick_clear[i] & slot_dest_onehot[i]) != '0) begin
                  slot_normal_pending[i] <= 1'b0;
               end
            end
         end
      end
   end

   for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      logic                      load;
      logic                      close;
      logic                      tag_load;
      logic                      slot_clk;
      logic [TARGET_BITS-1:0]    dest;
      logic [NUM_TARGETS-1:0]    dest_onehot;
      logic [LOOKUP_BITS-1:0]    index;
      logic [RING_ADDR_BITS-1:0] start;
      logic [8:0]                segs;
      logic [EMPTY_BITS-1:0]     empty;
      logic [31:0]               tag_word;

      assign load     = create & new_slot[i];
      assign close    = live[i] & frame_closed;
      assign tag_load = tag_response & (tag_response_slot == SLOT_BITS'(i));

      rpl_clock_gate u_slot_gate (
         .clk         (clk),
         .enable      (load | close | tag_load),
         .test_enable (scan_en),
         .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
         if (load) begin
            dest        <= create_dest;
            dest_onehot <= NUM_TARGETS'(1) << create_dest;
            index       <= create_index;
            start       <= next_start;
            segs        <= create_segs;
            empty       <= create_empty;
         end else if (close) begin
            segs        <= frame_segs;
            empty       <= frame_empty;
         end
         if (load && bypass) begin
            tag_word <= admit_tag_word;
         end else if (tag_load) begin
            tag_word <= tag_response_word;
         end
      end

      assign slot_dest[i]        = dest;
      assign slot_dest_onehot[i] = dest_onehot;
      assign slot_index[i]       = index;
      assign slot_start[i]       = start;
      assign stored_segs[i]      = segs;
      assign stored_empty[i]     = empty;
      assign slot_tag_word[i]    = tag_word;
   end

   // ---------------------------------------------------------------------------
   // Age order
   // ---------------------------------------------------------------------------

   // slot_older[i][j] is set when slot i holds an older frame than slot j.
   for (genvar i = 0; i < SLOTS; i++) begin : g_age_row
      for (genvar j = 0; j < SLOTS; j++) begin : g_age_column
         if (i == j) begin : g_self
            assign slot_older[i][j] = 1'b0;
         end else begin : g_other
            logic older;

            always_ff @(posedge clk) begin
               if (reset) begin
                  older <= 1'b0;
               end else if (create && new_slot[i]) begin
                  older <= 1'b0;
               end else if (create && new_slot[j]) begin
                  older <= 1'b1;
               end
            end

            assign slot_older[i][j] = older;
         end
      end
   end

   // ---------------------------------------------------------------------------
   // Slot views
   // ---------------------------------------------------------------------------

   always_comb begin
      for (int i = 0; i < SLOTS; i++) begin
         slot_ready[i]  = valid[i] & tag_ready[i];
         slot_segs[i]   = live[i] ? frame_segs : stored_segs[i];
         slot_closed[i] = ~live[i] | frame_closed;
         slot_empty[i]  = live[i] ? frame_empty : stored_empty[i];
      end
   end

   // ---------------------------------------------------------------------------
   // Ring tail and next frame start
   // ---------------------------------------------------------------------------

   logic [SLOTS-1:0]          oldest;
   logic [RING_ADDR_BITS-1:0] tail_d;
   logic                      live_closing;
   logic [RING_ADDR_BITS-1:0] live_start;

   always_comb begin
      tail_d = '0;
      for (int i = 0; i < SLOTS; i++) begin
         oldest[i] = valid[i];
         for (int j = 0; j < SLOTS; j++) begin
            if (j != i) begin
               oldest[i] = oldest[i] & (~valid[j] | slot_older[i][j]);
            end
         end
         if (oldest[i]) begin
            tail_d = tail_d | slot_start[i];
         end
      end
      if (valid == '0) begin
         tail_d = next_start;
      end
   end

   always_comb begin
      live_closing = 1'b0;
      live_start   = '0;
      for (int i = 0; i < SLOTS; i++) begin
         if (live[i]) begin
            live_closing = frame_closed;
            live_start   = live_start | slot_start[i];
         end
      end
   end

   always_ff @(posedge clk) begin
      if (reset) begin
         next_start <= '0;
         ring_tail  <= '0;
      end else begin
         if (live_closing) begin
            next_start <= live_start + RING_ADDR_BITS'(frame_segs);
         end else if (create && !create_live) begin
            next_start <= next_start + RING_ADDR_BITS'(create_segs);
         end
         ring_tail <= tail_d;
      end
   end

   // One frame at most is open, and no frame enters behind it before it closes.
`ifndef SYNTHESIS
   // The checks start at the first reset, because the registers power up in
   // any state and a gate-level run starts them at random.
   logic checks_armed;

   initial checks_armed = 1'b0;

   always @(posedge clk) begin
      if (!check_enable) begin
         checks_armed <= 1'b1;
      end
   end

   always_ff @(posedge clk) begin
      if (check_enable && checks_armed) begin
         assert ($countones(live) <= 1);
         assert (!(live_closing && create));
         assert (!(create && free_slot == '0));
      end
   end
`endif

endmodule
