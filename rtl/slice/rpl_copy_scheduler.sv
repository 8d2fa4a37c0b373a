// ----------------------------------------------------------------------------
// rpl_copy_scheduler.sv
// Deficit-weighted round-robin pick of one copy
// ----------------------------------------------------------------------------

module rpl_copy_scheduler
   import rpl_pkg::*;
#(
   parameter int SLOTS     = 11,
   parameter int SLOT_BITS = 4
) (
   input  logic                                clk,
   input  logic                                reset,

   // Window state
   input  logic [SLOTS-1:0]                    slot_ready,
   input  logic [SLOTS-1:0][NUM_TARGETS-1:0]   slot_pending,
   input  logic [SLOTS-1:0][SLOTS-1:0]         slot_older,
   input  logic [SLOTS-1:0][NUM_TARGETS-1:0]   slot_dest_onehot,
   input  logic [SLOTS-1:0]                    slot_normal_pending,
   input  logic [SLOTS-1:0][8:0]               slot_segs,

   // Band status, registered at the slice edge
   input  logic [NUM_TARGETS*WEIGHT_BITS-1:0]  weight,
   input  logic [NUM_TARGETS-1:0]              rate_ok,

   // Admission
   input  logic                                admit_valid,
   input  logic [NUM_TARGETS-1:0]              admit_copy_mask,

   // Reader
   input  logic                                queue_space,
   input  logic [NUM_TARGETS-1:0]              read_charge,

   // Pick
   output logic                                pick_valid,
   output logic [TARGET_BITS-1:0]              pick_target,
   output logic [SLOT_BITS-1:0]                pick_slot_index,
   output logic                                pick_mirror,
   output logic [8:0]                          pick_charge,
   output logic [SLOTS-1:0][NUM_TARGETS-1:0]   pick_clear
);

   localparam int DEFICIT_BITS = 12;

   // ---------------------------------------------------------------------------
   // Allowed copies
   // ---------------------------------------------------------------------------

   // A copy is allowed when its slot is the oldest with a copy pending to that
   // target, and an extra copy only after its frame's normal copy was picked.
   logic [SLOTS-1:0][NUM_TARGETS-1:0]     oldest;
   logic [SLOTS-1:0][NUM_TARGETS-1:0]     allowed_d;
   logic [NUM_TARGETS-1:0]                allowed_any_d;
   logic [NUM_TARGETS-1:0]                allowed_normal_d;
   logic [NUM_TARGETS-1:0]                pending_d;
   logic [NUM_TARGETS-1:0]                pending_more_d;
   logic [NUM_TARGETS-1:0][SLOT_BITS-1:0] allowed_index_d;
   logic [NUM_TARGETS-1:0][8:0]           allowed_charge_d;

   for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      logic [NUM_TARGETS-1:0] older_free;

      always_comb begin
         older_free = '1;
         for (int j = 0; j < SLOTS; j++) begin
            if (j != i) begin
               older_free = older_free & (~slot_pending[j] | {NUM_TARGETS{slot_older[i][j]}});
            end
         end
      end

      assign oldest[i]    = slot_pending[i] & older_free;
      assign allowed_d[i] = oldest[i] & {NUM_TARGETS{slot_ready[i]}} & ({NUM_TARGETS{~slot_normal_pending[i]}} | slot_dest_onehot[i]);
   end

   always_comb begin
      for (int t = 0; t < NUM_TARGETS; t++) begin
         allowed_any_d[t]    = 1'b0;
         allowed_normal_d[t] = 1'b0;
         pending_d[t]        = 1'b0;
         pending_more_d[t]   = 1'b0;
         allowed_index_d[t]  = '0;
         allowed_charge_d[t] = '0;
         for (int i = 0; i < SLOTS; i++) begin
            pending_more_d[t] = pending_more_d[t] | (pending_d[t] & slot_pending[i][t]);
            pending_d[t]      = pending_d[t] | slot_pending[i][t];
            if (allowed_d[i][t]) begin
               allowed_any_d[t]    = 1'b1;
               allowed_normal_d[t] = allowed_normal_d[t] | slot_dest_onehot[i][t];
               allowed_index_d[t]  = allowed_index_d[t] | SLOT_BITS'(i);
               allowed_charge_d[t] = allowed_charge_d[t] | slot_segs[i];
            end
         end
      end
   end

   logic [SLOTS-1:0][NUM_TARGETS-1:0]     allowed_q;
   logic [NUM_TARGETS-1:0]                allowed_any_q;
   logic [NUM_TARGETS-1:0]                allowed_normal_q;
   logic [NUM_TARGETS-1:0]                pending_q;
   logic [NUM_TARGETS-1:0]                pending_more_q;
   logic [NUM_TARGETS-1:0][SLOT_BITS-1:0] allowed_index_q;
   logic [NUM_TARGETS-1:0][8:0]           allowed_charge_q;

   always_ff @(posedge clk) begin
      if (reset) begin
         allowed_q     <= '0;
         allowed_any_q <= '0;
         pending_q      <= '0;
         pending_more_q <= '0;
      end else begin
         allowed_q     <= allowed_d;
         allowed_any_q <= allowed_any_d;
         pending_q      <= pending_d;
         pending_more_q <= pending_more_d;
      end
   end

   always_ff @(posedge clk) begin
      allowed_normal_q <= allowed_normal_d;
      allowed_index_q  <= allowed_index_d;
      allowed_charge_q <= allowed_charge_d;
   end

   // ---------------------------------------------------------------------------
   // Round-robin pick
   // ---------------------------------------------------------------------------

   function automatic logic [NUM_TARGETS-1:0] prefix_or(input logic [NUM_TARGETS-1:0] value);
      logic [NUM_TARGETS-1:0] result;
      result = value;
      for (int step = 1; step < NUM_TARGETS; step = step * 2) begin
         result = result | (result << step);
      end
      return result;
   endfunction

   // The last pick's target is held off for one cycle, because the allowed
   // vector of that cycle was formed before its copy was taken. The pointer
   // stays on the picked target, so a target keeps the turn while its deficit
   // lasts, as in deficit round robin. When the target that holds the turn
   // still has a positive deficit and had another copy waiting, the held-off
   // cycle picks nothing, so that a lighter target does not take its turn.
   logic [NUM_TARGETS-1:0] positive_q;
   logic [NUM_TARGETS-1:0] last_pick_q;
   logic [NUM_TARGETS-1:0] pointer_q;
   logic [NUM_TARGETS-1:0] eligible;
   logic [NUM_TARGETS-1:0] eligible_masked;
   logic [NUM_TARGETS-1:0] prefix_all;
   logic [NUM_TARGETS-1:0] prefix_masked;
   logic                   any_masked;
   logic [NUM_TARGETS-1:0] pick_onehot;
   logic [NUM_TARGETS-1:0] pointer_d;
   logic                   keep_turn;

   assign eligible        = allowed_any_q & rate_ok & positive_q & ~last_pick_q;
   assign eligible_masked = eligible & pointer_q;
   assign prefix_all      = prefix_or(eligible);
   assign prefix_masked   = prefix_or(eligible_masked);
   assign any_masked      = prefix_masked[NUM_TARGETS-1];

   assign keep_turn = (last_pick_q & pending_more_q & positive_q) != '0;

   always_comb begin
      if (!queue_space || keep_turn) begin
         pick_onehot = '0;
         pointer_d   = pointer_q;
      end else if (any_masked) begin
         pick_onehot = eligible_masked & ~(prefix_masked << 1);
         pointer_d   = prefix_masked;
      end else if (prefix_all[NUM_TARGETS-1]) begin
         pick_onehot = eligible & ~(prefix_all << 1);
         pointer_d   = prefix_all;
      end else begin
         pick_onehot = '0;
         pointer_d   = pointer_q;
      end
   end

   always_comb begin
      pick_valid      = pick_onehot != '0;
      pick_target     = '0;
      pick_slot_index = '0;
      pick_mirror     = 1'b1;
      pick_charge     = '0;
      for (int t = 0; t < NUM_TARGETS; t++) begin
         if (pick_onehot[t]) begin
            pick_target     = pick_target | TARGET_BITS'(t);
            pick_slot_index = pick_slot_index | allowed_index_q[t];
            pick_mirror     = ~allowed_normal_q[t];
            pick_charge     = pick_charge | allowed_charge_q[t];
         end
      end
      for (int i = 0; i < SLOTS; i++) begin
         pick_clear[i] = allowed_q[i] & pick_onehot;
      end
   end

   always_ff @(posedge clk) begin
      if (reset) begin
         last_pick_q <= '0;
         pointer_q   <= '1;
      end else begin
         last_pick_q <= pick_onehot;
         pointer_q   <= pointer_d;
      end
   end

   // ---------------------------------------------------------------------------
   // Copies held per target
   // ---------------------------------------------------------------------------

   // A target counts as idle only when no admitted copy to it waits anywhere
   // in the slice. A target whose copies wait only behind the window keeps its
   // deficit and takes no refill, as in deficit round robin, where only the
   // queues in the round are refilled. Otherwise a target whose frames pass
   // through the window one at a time would get a fresh quantum after each pick.
   localparam int HELD_BITS = 8;

   logic [HELD_BITS-1:0]   held_count [NUM_TARGETS];
   logic [NUM_TARGETS-1:0] held;

   always_ff @(posedge clk) begin
      for (int t = 0; t < NUM_TARGETS; t++) begin
         if (reset) begin
            held_count[t] <= '0;
         end else if (pick_onehot[t]) begin
            held_count[t] <= held_count[t] + HELD_BITS'(admit_valid & admit_copy_mask[t]) - HELD_BITS'(1);
         end else begin
            held_count[t] <= held_count[t] + HELD_BITS'(admit_valid & admit_copy_mask[t]);
         end
      end
   end

   always_comb begin
      for (int t = 0; t < NUM_TARGETS; t++) begin
         held[t] = held_count[t] != '0;
      end
   end

   // ---------------------------------------------------------------------------
   // Deficits
   // ---------------------------------------------------------------------------

   logic signed [DEFICIT_BITS-1:0] deficit_q [NUM_TARGETS];
   logic signed [DEFICIT_BITS-1:0] quantum   [NUM_TARGETS];
   logic signed [DEFICIT_BITS-1:0] unpicked  [NUM_TARGETS];
   logic signed [DEFICIT_BITS-1:0] picked    [NUM_TARGETS];
   logic signed [DEFICIT_BITS-1:0] refilled  [NUM_TARGETS];
   logic                           refill;

   // Refill only after a cycle without a pick, so no stale allowed bit can
   // hide an eligible copy.
   assign refill = (last_pick_q == '0)
                 & ((allowed_any_q & rate_ok & positive_q) == '0)
                 & ((allowed_any_q & rate_ok) != '0);

   // Every outcome of a target's deficit is formed while the pick is still
   // being made, and the pick only selects one, so its own charge reaches the
   // next pick without a recomputation from the window (the internal
   // forwarding case of the SHARP paper, section Preliminaries).
   always_comb begin
      for (int t = 0; t < NUM_TARGETS; t++) begin
         if (weight[t*WEIGHT_BITS +: WEIGHT_BITS] == '0) begin
            quantum[t] = DEFICIT_BITS'(64);
         end else begin
            quantum[t] = {2'b00, weight[t*WEIGHT_BITS +: WEIGHT_BITS], 6'b000000};
         end
         unpicked[t] = deficit_q[t] - DEFICIT_BITS'(read_charge[t]);
         picked[t]   = unpicked[t] - $signed({3'b000, allowed_charge_q[t]});
         refilled[t] = (unpicked[t] > 0) ? quantum[t] : unpicked[t] + quantum[t];
      end
   end

   always_ff @(posedge clk) begin
      for (int t = 0; t < NUM_TARGETS; t++) begin
         if (reset || !held[t]) begin
            deficit_q[t]  <= quantum[t];
            positive_q[t] <= 1'b1;
         end else if (refill && pending_q[t]) begin
            deficit_q[t]  <= refilled[t];
            positive_q[t] <= refilled[t] > 0;
         end else if (pick_onehot[t]) begin
            deficit_q[t]  <= picked[t];
            positive_q[t] <= picked[t] > 0;
         end else begin
            deficit_q[t]  <= unpicked[t];
            positive_q[t] <= unpicked[t] > 0;
         end
      end
   end

endmodule
