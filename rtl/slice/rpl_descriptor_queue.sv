// ----------------------------------------------------------------------------
// rpl_descriptor_queue.sv
// Descriptor FIFO behind the window, with bypass
// ----------------------------------------------------------------------------

module rpl_descriptor_queue
   import rpl_pkg::*;
(
   input  logic                     clk,
   input  logic                     reset,
   input  logic                     check_enable,

   // Admitted frame
   input  logic                     admit_valid,
   input  logic [NUM_TARGETS-1:0]   admit_extra_mask,
   input  logic [TARGET_BITS-1:0]   admit_dest,
   input  logic [LOOKUP_BITS-1:0]   admit_index,

   // Open frame state
   input  logic [8:0]               frame_segs,
   input  logic                     frame_closed,
   input  logic [EMPTY_BITS-1:0]    frame_empty,

   // Window room
   input  logic [3:0]               window_room,
   input  logic                     window_created,

   // Descriptors bound for the memory
   output logic [7:0]               descriptors_queued,

   // Into the window
   output logic                     bypass,
   output logic                     refill_valid,
   output logic [NUM_TARGETS-1:0]   refill_extra_mask,
   output logic [TARGET_BITS-1:0]   refill_dest,
   output logic [LOOKUP_BITS-1:0]   refill_index,
   output logic [8:0]               refill_segs,
   output logic [EMPTY_BITS-1:0]    refill_empty
);

   localparam int PTR_BITS = $clog2(DESC_DEPTH);

   // ---------------------------------------------------------------------------
   // Pending descriptor
   // ---------------------------------------------------------------------------

   logic                   pend_valid;
   logic                   pend_closed;
   logic [NUM_TARGETS-1:0] pend_mask;
   logic [TARGET_BITS-1:0] pend_dest;
   logic [LOOKUP_BITS-1:0] pend_index;
   logic [8:0]             pend_segs;
   logic [EMPTY_BITS-1:0]  pend_empty;
   logic [PTR_BITS:0]      count;
   logic                   write_now;
   logic                   read_now;
   logic                   queue_empty;
   logic                   to_pend;

   logic [3:0] room_needed;

   assign room_needed = 4'(window_created) + 4'(refill_valid) + 4'd1;
   assign queue_empty = (count == '0) & ~pend_valid & ~refill_valid;
   assign bypass      = admit_valid & queue_empty & (window_room >= room_needed);
   assign to_pend     = admit_valid & ~bypass;
   assign write_now   = pend_valid & pend_closed;

   always_ff @(posedge clk) begin
      if (reset) begin
         pend_valid  <= 1'b0;
         pend_closed <= 1'b0;
      end else begin
         if (to_pend) begin
            pend_valid  <= 1'b1;
            pend_closed <= frame_closed;
         end else if (write_now) begin
            pend_valid  <= 1'b0;
         end else if (pend_valid && frame_closed) begin
            pend_closed <= 1'b1;
         end
      end
   end

   always_ff @(posedge clk) begin
      if (to_pend) begin
         pend_mask  <= admit_extra_mask;
         pend_dest  <= admit_dest;
         pend_index <= admit_index;
      end
      if (to_pend || (pend_valid && !pend_closed && frame_closed)) begin
         pend_segs  <= frame_segs;
         pend_empty <= frame_empty;
      end
   end

   // ---------------------------------------------------------------------------
   // Descriptor memory
   // ---------------------------------------------------------------------------

   logic [PTR_BITS-1:0] write_ptr;
   logic [PTR_BITS-1:0] read_ptr;
   logic                ram_enable;
   logic [PTR_BITS-1:0] ram_addr;
   logic [63:0]         ram_wdata;
   logic [63:0]         ram_rdata;

   assign read_now = (count != '0) & ~write_now & (window_room >= room_needed);

   assign ram_enable = write_now | read_now;
   assign ram_addr   = write_now ? write_ptr : read_ptr;
   assign ram_wdata  = {6'd0, pend_empty, pend_segs, pend_index, pend_dest, pend_mask};

   rpl_sram_128x64 u_queue (
      .clk   (clk),
      .ce    (ram_enable),
      .we    (write_now),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (ram_rdata)
   );

   always_ff @(posedge clk) begin
      if (reset) begin
         write_ptr    <= '0;
         read_ptr     <= '0;
         count        <= '0;
         refill_valid <= 1'b0;
      end else begin
         write_ptr    <= write_ptr + PTR_BITS'(write_now);
         read_ptr     <= read_ptr + PTR_BITS'(read_now);
         count        <= count + (PTR_BITS+1)'(write_now) - (PTR_BITS+1)'(read_now);
         refill_valid <= read_now;
      end
   end

   // The memory, the pending register and the admission stage, so that
   // ingress admits a head only while every descriptor still has a word.
   assign descriptors_queued = 8'(count) + 8'(pend_valid) + 8'(admit_valid);

   assign refill_extra_mask = ram_rdata[31:0];
   assign refill_dest       = ram_rdata[36:32];
   assign refill_index      = ram_rdata[43:37];
   assign refill_segs       = ram_rdata[52:44];
   assign refill_empty      = ram_rdata[57:53];

   // Heads are admitted against the memory's words, so it never overflows.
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
         assert (!(write_now && count == (PTR_BITS+1)'(DESC_DEPTH)));
      end
   end
`endif

endmodule
