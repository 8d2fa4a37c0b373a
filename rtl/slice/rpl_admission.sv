// ----------------------------------------------------------------------------
// rpl_admission.sv
// Copy mask, share drops and write occupancy events
// ----------------------------------------------------------------------------

module rpl_admission
   import rpl_pkg::*;
(
   input  logic                     clk,
   input  logic                     reset,

   // Head information and lookup data, same cycle
   input  logic                     head_valid_q,
   input  logic [TARGET_BITS-1:0]   head_dest_q,
   input  logic [LOOKUP_BITS-1:0]   head_index_q,
   input  logic [63:0]              lookup_data,
   input  logic [NUM_TARGETS-1:0]   over_share,

   // Segment written in the previous cycle
   input  logic                     push_valid,

   // Admitted frame, same cycle as the lookup data
   output logic                     admit_valid,
   output logic [NUM_TARGETS-1:0]   admit_extra_mask,
   output logic [TARGET_BITS-1:0]   admit_dest,
   output logic [LOOKUP_BITS-1:0]   admit_index,
   output logic [31:0]              admit_tag_word,

   output logic [NUM_TARGETS-1:0]   occ_write_mask,
   output logic [5:0]               drop_count
);

   // ---------------------------------------------------------------------------
   // Copy mask
   // ---------------------------------------------------------------------------

   logic [NUM_TARGETS-1:0] dest_onehot;
   logic [NUM_TARGETS-1:0] extra_request;
   logic [NUM_TARGETS-1:0] copy_mask;

   assign dest_onehot      = NUM_TARGETS'(1) << head_dest_q;
   assign extra_request    = lookup_data[31:0] & ~dest_onehot;
   assign admit_extra_mask = extra_request & ~over_share;
   assign copy_mask        = admit_extra_mask | dest_onehot;

   assign admit_valid    = head_valid_q;
   assign admit_dest     = head_dest_q;
   assign admit_index    = head_index_q;
   assign admit_tag_word = lookup_data[63:32];

   // ---------------------------------------------------------------------------
   // Write occupancy
   // ---------------------------------------------------------------------------

   logic                   written_q;
   logic [NUM_TARGETS-1:0] frame_mask_q;
   logic [NUM_TARGETS-1:0] current_mask;

   assign current_mask = head_valid_q ? copy_mask : frame_mask_q;

   always_ff @(posedge clk) begin
      if (reset) begin
         written_q      <= 1'b0;
         frame_mask_q   <= '0;
         occ_write_mask <= '0;
      end else begin
         written_q      <= push_valid;
         frame_mask_q   <= current_mask;
         occ_write_mask <= written_q ? current_mask : '0;
      end
   end

   // ---------------------------------------------------------------------------
   // Drop count
   // ---------------------------------------------------------------------------

   logic [NUM_TARGETS-1:0] dropped_q;

   always_ff @(posedge clk) begin
      if (reset) begin
         dropped_q  <= '0;
         drop_count <= '0;
      end else begin
         dropped_q  <= head_valid_q ? (extra_request & over_share) : '0;
         drop_count <= 6'($countones(dropped_q));
      end
   end

endmodule
