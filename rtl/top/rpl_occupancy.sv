// ----------------------------------------------------------------------------
// rpl_occupancy.sv
// Shared-buffer occupancy, target weights and over-share status
// ----------------------------------------------------------------------------

module rpl_occupancy
   import rpl_pkg::*;
(
   input  logic                                         core_clk,
   input  logic                                         rst_n,

   // Events from the channel stages
   input  logic [NUM_SLICES-1:0][NUM_TARGETS-1:0]       write_mask,
   input  logic [NUM_SLICES-1:0][NUM_TARGETS-1:0]       read_mask,

   // Configuration
   input  logic [NUM_TARGETS-1:0][OCC_BITS-1:0]         share,
   input  logic [NUM_TARGETS-1:0][WEIGHT_BITS-1:0]      weight,

   // Results
   output logic [NUM_TARGETS-1:0][OCC_BITS-1:0]         occupancy,
   output logic [NUM_TARGETS-1:0][3:0]                  read_count,
   output logic [NUM_TARGETS*WEIGHT_BITS-1:0]           wgt_weight,
   output logic [NUM_TARGETS-1:0]                       wgt_over_share
);

   // ---------------------------------------------------------------------------
   // Event count register
   // ---------------------------------------------------------------------------

   // The adder trees of the eight slices' events sit alone behind the long
   // wires from the outer channels. Occupancy and status are formed from
   // these counts in the next stage, which keeps the loop at its register
   // count.
   function automatic logic [3:0] count_slices(input logic [NUM_SLICES-1:0] events);
      logic [1:0] pair_0;
      logic [1:0] pair_1;
      logic [1:0] pair_2;
      logic [1:0] pair_3;
      logic [2:0] half_0;
      logic [2:0] half_1;
      pair_0 = 2'(events[0]) + 2'(events[1]);
      pair_1 = 2'(events[2]) + 2'(events[3]);
      pair_2 = 2'(events[4]) + 2'(events[5]);
      pair_3 = 2'(events[6]) + 2'(events[7]);
      half_0 = 3'(pair_0) + 3'(pair_1);
      half_1 = 3'(pair_2) + 3'(pair_3);
      return 4'(half_0) + 4'(half_1);
   endfunction

   logic [NUM_TARGETS-1:0][NUM_SLICES-1:0] write_events;
   logic [NUM_TARGETS-1:0][NUM_SLICES-1:0] read_events;
   logic [NUM_TARGETS-1:0][3:0]            write_count;

   always_comb begin
      for (int target = 0; target < NUM_TARGETS; target++) begin
         for (int slice = 0; slice < NUM_SLICES; slice++) begin
            write_events[target][slice] = write_mask[slice][target];
            read_events[target][slice]  = read_mask[slice][target];
         end
      end
   end

   always_ff @(posedge core_clk) begin
      for (int target = 0; target < NUM_TARGETS; target++) begin
         write_count[target] <= count_slices(write_events[target]);
         read_count[target]  <= count_slices(read_events[target]);
      end
   end

   // ---------------------------------------------------------------------------
   // Occupancy, weight and status register
   // ---------------------------------------------------------------------------

   // Status is taken from the next occupancy. Each compare is the sign of
   // one sum of terms (occupancy, counts, share), so none waits for the new
   // occupancy to be complete. Occupancy never exceeds the 8,192 segments of
   // all rings, so 16 signed bits hold every sum.
   localparam int TEST_BITS = 16;

   logic [NUM_TARGETS-1:0][OCC_BITS-1:0]    occupancy_next;
   logic [NUM_TARGETS-1:0][TEST_BITS-1:0]   share_test;
   logic [NUM_TARGETS-1:0][TEST_BITS-1:0]   drain_test;
   logic [NUM_TARGETS-1:0][WEIGHT_BITS-1:0] base_weight;
   logic [NUM_TARGETS-1:0][WEIGHT_BITS-1:0] drain_weight;

   always_comb begin
      for (int target = 0; target < NUM_TARGETS; target++) begin
         occupancy_next[target] = occupancy[target] + OCC_BITS'(write_count[target]) - OCC_BITS'(read_count[target]);
         share_test[target]     = TEST_BITS'(occupancy[target]) + TEST_BITS'(write_count[target]) - TEST_BITS'(read_count[target]) + ~TEST_BITS'(share[target]);
         drain_test[target]     = TEST_BITS'(share[target] >> 1) - TEST_BITS'(occupancy[target]) - TEST_BITS'(write_count[target]) + TEST_BITS'(read_count[target]);
         base_weight[target]    = (weight[target] == '0) ? WEIGHT_BITS'(1) : weight[target];
         drain_weight[target]   = base_weight[target][WEIGHT_BITS-1] ? '1 : {base_weight[target][WEIGHT_BITS-2:0], 1'b0};
      end
   end

   always_ff @(posedge core_clk) begin
      for (int target = 0; target < NUM_TARGETS; target++) begin
         if (!rst_n) begin
            occupancy[target]                             <= '0;
            wgt_over_share[target]                        <= 1'b0;
            wgt_weight[target*WEIGHT_BITS +: WEIGHT_BITS] <= WEIGHT_BITS'(1);
         end else begin
            occupancy[target]      <= occupancy_next[target];
            wgt_over_share[target] <= !share_test[target][TEST_BITS-1];
            if (!drain_test[target][TEST_BITS-1]) begin
               wgt_weight[target*WEIGHT_BITS +: WEIGHT_BITS] <= base_weight[target];
            end else begin
               wgt_weight[target*WEIGHT_BITS +: WEIGHT_BITS] <= drain_weight[target];
            end
         end
      end
   end

endmodule
