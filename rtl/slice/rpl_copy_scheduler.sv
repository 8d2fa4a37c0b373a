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
   // Allowed and next copies
   // ---------------------------------------------------------------------------

   // The allowed copy of a target is its oldest pending copy and the next copy
   // its second oldest, each in a ready slot, and an extra copy only after its
   // frame's normal copy was picked. A copy is second oldest when a copy to
   // its target is pending in an older slot, and none of those is itself
   // behind another.
   logic [SLOTS-1:0][NUM_TARGETS-1:0] behind_oldest;
   logic [SLOTS-1:0][NUM_TARGETS-1:0] allowed_d;
   logic [SLOTS-1:0][NUM_TARGETS-1:0] next_d;

   for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      logic [NUM_TARGETS-1:0] older_copy;
      logic [NUM_TARGETS-1:0] older_behind;
      logic [NUM_TARGETS-1:0] pickable;

      always_comb begin
         older_copy   = '0;
         older_behind = '0;
         for (int j = 0; j < SLOTS; j++) begin
            if (j != i) begin
               older_copy   = older_copy | (slot_pending[j] & {NUM_TARGETS{~slot_older[i][j]}});
               older_behind = older_behind | (behind_oldest[j] & {NUM_TARGETS{~slot_older[i][j]}});
            end
         end
      end

      assign behind_oldest[i] = slot_pending[i] & older_copy;
      assign pickable         = {NUM_TARGETS{slot_ready[i]}} & ({NUM_TARGETS{~slot_normal_pending[i]}} | slot_dest_onehot[i]);
      assign allowed_d[i]     = slot_pending[i] & ~older_copy & pickable;
      assign next_d[i]        = behind_oldest[i] & ~older_behind & pickable;
   end

   // Slot index and charge are held as bit planes over the targets, bit b of
   // every target in plane b, so that the slot decode and the pick mux are
   // word operations.
   typedef struct packed {
      logic [NUM_TARGETS-1:0]                any;
      logic [NUM_TARGETS-1:0]                normal;
      logic [SLOT_BITS-1:0][NUM_TARGETS-1:0] index;
      logic [8:0][NUM_TARGETS-1:0]           charge;
   } copy_planes_t;

   copy_planes_t           allowed_planes;
   logic [NUM_TARGETS-1:0] next_normal;
   logic [NUM_TARGETS-1:0] pending_d;
   logic [NUM_TARGETS-1:0] pending_more_d;

   always_comb begin
      allowed_planes = '0;
      next_normal    = '0;
      pending_d      = '0;
      pending_more_d = '0;
      for (int i = 0; i < SLOTS; i++) begin
         allowed_planes.any    = allowed_planes.any | allowed_d[i];
         allowed_planes.normal = allowed_planes.normal | (allowed_d[i] & slot_dest_onehot[i]);
         for (int b = 0; b < SLOT_BITS; b++) begin
            allowed_planes.index[b] = allowed_planes.index[b] | (allowed_d[i] & {NUM_TARGETS{i[b]}});
         end
         for (int k = 0; k < 9; k++) begin
            allowed_planes.charge[k] = allowed_planes.charge[k] | (allowed_d[i] & {NUM_TARGETS{slot_segs[i][k]}});
         end
         next_normal    = next_normal | (next_d[i] & slot_dest_onehot[i]);
         pending_more_d = pending_more_d | (pending_d & slot_pending[i]);
         pending_d      = pending_d | slot_pending[i];
      end
   end

   copy_planes_t           allowed_q;
   logic [NUM_TARGETS-1:0] pending_q;
   logic [NUM_TARGETS-1:0] pending_more_q;

   always_ff @(posedge clk) begin
      if (reset) begin
         pending_q      <= '0;
         pending_more_q <= '0;
      end else begin
         pending_q      <= pending_d;
         pending_more_q <= pending_more_d;
      end
   end

   // Only the presence plane is reset, because the others are used only where
   // it is set.
   always_ff @(posedge clk) begin
      allowed_q <= allowed_planes;
      if (reset) begin
         allowed_q.any <= '0;
      end
   end

   // Next copy of the picked target. Only the target picked in this cycle
   // uses its next copy in the next cycle, so the pick selects the one that
   // is registered.
   logic [NUM_TARGETS-1:0] pick_onehot;
   logic [SLOTS-1:0]       next_slot_d;
   logic [8:0]             next_charge_d;
   logic [SLOTS-1:0]       next_slot_q;
   logic                   next_any_q;
   logic                   next_normal_q;
   logic [8:0]             next_charge_q;

   always_comb begin
      next_charge_d = '0;
      for (int i = 0; i < SLOTS; i++) begin
         next_slot_d[i] = (next_d[i] & pick_onehot) != '0;
         if (next_slot_d[i]) begin
            next_charge_d = next_charge_d | slot_segs[i];
         end
      end
   end

   always_ff @(posedge clk) begin
      next_slot_q   <= next_slot_d;
      next_any_q    <= next_slot_d != '0;
      next_normal_q <= (next_normal & pick_onehot) != '0;
      next_charge_q <= next_charge_d;
   end

   // ---------------------------------------------------------------------------
   // Registered view
   // ---------------------------------------------------------------------------

   // The target picked in the last cycle takes its next copy, because its
   // allowed copy was formed before that pick and is the copy just taken.
   logic [NUM_TARGETS-1:0]            last_pick_q;
   logic [NUM_TARGETS-1:0]            view_any;
   logic [SLOTS-1:0][NUM_TARGETS-1:0] view_slot;

   assign view_any = (allowed_q.any & ~last_pick_q) | (last_pick_q & {NUM_TARGETS{next_any_q}});

   always_comb begin
      for (int i = 0; i < SLOTS; i++) begin
         view_slot[i] = ~last_pick_q;
         for (int b = 0; b < SLOT_BITS; b++) begin
            view_slot[i] = view_slot[i] & (i[b] ? allowed_q.index[b] : ~allowed_q.index[b]);
         end
         view_slot[i] = view_slot[i] | (last_pick_q & {NUM_TARGETS{next_slot_q[i]}});
      end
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

   // The pointer stays on the picked target, so a target keeps the turn while
   // it stays eligible, as in deficit round robin. When the last picked target
   // still has a positive deficit and a second pending copy, but no next copy
   // in view, the cycle picks nothing. Its next copy is then usually a slot
   // that turned ready at the edge, and a lighter target must not take the
   // turn before the view shows it.
   logic [NUM_TARGETS-1:0] positive_q;
   logic [NUM_TARGETS-1:0] pointer_q;
   logic [NUM_TARGETS-1:0] eligible;
   logic [NUM_TARGETS-1:0] eligible_masked;
   logic [NUM_TARGETS-1:0] prefix_all;
   logic [NUM_TARGETS-1:0] prefix_masked;
   logic                   any_masked;
   logic [NUM_TARGETS-1:0] pointer_d;
   logic                   held_turn;

   assign eligible        = view_any & rate_ok & positive_q;
   assign eligible_masked = eligible & pointer_q;
   assign prefix_all      = prefix_or(eligible);
   assign prefix_masked   = prefix_or(eligible_masked);
   assign any_masked      = prefix_masked[NUM_TARGETS-1];

   assign held_turn = ((last_pick_q & pending_more_q & positive_q) != '0) & ~next_any_q;

   always_comb begin
      if (!queue_space || held_turn) begin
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

   logic pick_next;

   always_comb begin
      pick_valid  = pick_onehot != '0;
      pick_next   = (pick_onehot & last_pick_q) != '0;
      pick_target = '0;
      for (int t = 0; t < NUM_TARGETS; t++) begin
         if (pick_onehot[t]) begin
            pick_target = pick_target | TARGET_BITS'(t);
         end
      end
      for (int b = 0; b < SLOT_BITS; b++) begin
         pick_slot_index[b] = (pick_onehot & allowed_q.index[b]) != '0;
      end
      pick_mirror = (pick_onehot & allowed_q.normal) == '0;
      for (int k = 0; k < 9; k++) begin
         pick_charge[k] = (pick_onehot & allowed_q.charge[k]) != '0;
      end
      if (pick_next) begin
         pick_slot_index = '0;
         for (int i = 0; i < SLOTS; i++) begin
            if (next_slot_q[i]) begin
               pick_slot_index = pick_slot_index | SLOT_BITS'(i);
            end
         end
         pick_mirror = ~next_normal_q;
         pick_charge = next_charge_q;
      end
      for (int i = 0; i < SLOTS; i++) begin
         pick_clear[i] = view_slot[i] & pick_onehot;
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
   logic [8:0]                     charge    [NUM_TARGETS];
   logic                           refill;

   // Refill only after a cycle without a pick, in which the view is the
   // allowed copies alone and none of them is a copy just picked.
   assign refill = (last_pick_q == '0)
                 & ((allowed_q.any & rate_ok & positive_q) == '0)
                 & ((allowed_q.any & rate_ok) != '0);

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
         for (int k = 0; k < 9; k++) begin
            charge[t][k] = allowed_q.charge[k][t];
         end
         if (last_pick_q[t]) begin
            charge[t] = next_charge_q;
         end
         unpicked[t] = deficit_q[t] - DEFICIT_BITS'(read_charge[t]);
         picked[t]   = unpicked[t] - $signed({3'b000, charge[t]});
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

   // ---------------------------------------------------------------------------
   // Checks
   // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
   // The checks start at the first reset, because the registers power up in
   // any state and a gate-level run starts them at random.
   logic checks_armed;

   initial checks_armed = 1'b0;

   always @(posedge clk) begin
      if (reset) begin
         checks_armed <= 1'b1;
      end
   end

   // Picked copy on the window of the pick cycle
   logic [NUM_TARGETS-1:0]            pick_target_onehot;
   logic [SLOTS-1:0]                  pick_slot_onehot;
   logic [SLOTS-1:0]                  target_pending;
   logic [SLOTS-1:0][NUM_TARGETS-1:0] pick_copy;

   always_comb begin
      pick_target_onehot = NUM_TARGETS'(pick_valid) << pick_target;
      pick_slot_onehot   = SLOTS'(1) << pick_slot_index;
      for (int i = 0; i < SLOTS; i++) begin
         target_pending[i] = (slot_pending[i] & pick_target_onehot) != '0;
         pick_copy[i]      = pick_slot_onehot[i] ? pick_target_onehot : '0;
      end
   end

   always_ff @(posedge clk) begin
      if (!reset && checks_armed) begin
         // Copy order
         if (pick_valid) begin
            assert (pick_slot_onehot != '0);
            assert ((target_pending & pick_slot_onehot) != '0);
            assert ((target_pending & ~pick_slot_onehot & ~slot_older[pick_slot_index]) == '0);
            assert ((slot_ready & pick_slot_onehot) != '0);
            assert (!pick_mirror || (slot_normal_pending & pick_slot_onehot) == '0);
            assert (pick_mirror == ((slot_dest_onehot[pick_slot_index] & pick_target_onehot) == '0));
         end
         assert (pick_clear == pick_copy);

         // Turn kept by the target picked in the last cycle
         assert (!queue_space || ((last_pick_q & eligible & ~pick_onehot) == '0));

         // One pick, and only with room in the command queue
         assert ($onehot0(pick_onehot));
         assert (!(pick_valid && !queue_space));
         assert (!(pick_valid && held_turn));
      end
   end
`endif

endmodule
