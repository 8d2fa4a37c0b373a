// ----------------------------------------------------------------------------
// rpl_reader.sv
// Command queue and segment read sequence
// ----------------------------------------------------------------------------

module rpl_reader
   import rpl_pkg::*;
#(
   parameter int SLOTS         = 11,
   parameter int SLOT_BITS     = 4,
   parameter int EGRESS_DEPTH  = 6
) (
   input  logic                                 clk,
   input  logic                                 reset,
   input  logic                                 check_enable,

   // Pick from the scheduler
   input  logic                                 pick_valid,
   input  logic [TARGET_BITS-1:0]               pick_target,
   input  logic [SLOT_BITS-1:0]                 pick_slot_index,
   input  logic                                 pick_mirror,
   input  logic [8:0]                           pick_charge,
   output logic                                 queue_space,
   output logic                                 queued_valid,
   output logic [SLOT_BITS-1:0]                 queued_slot,

   // Window slots
   input  logic [SLOTS-1:0][RING_ADDR_BITS-1:0] slot_start,
   input  logic [SLOTS-1:0][8:0]                slot_segs,
   input  logic [SLOTS-1:0]                     slot_closed,
   input  logic [SLOTS-1:0][EMPTY_BITS-1:0]     slot_empty,
   input  logic [SLOTS-1:0][31:0]               slot_tag_word,
   input  logic [SLOTS-1:0][LOOKUP_BITS-1:0]    slot_index,
   input  logic [SLOTS-1:0][TARGET_BITS-1:0]    slot_dest,
   output logic                                 copy_done,
   output logic [SLOT_BITS-1:0]                 copy_done_slot,

   // Frame buffer read
   output logic                                 read_valid,
   output logic [RING_ADDR_BITS-1:0]            read_addr,

   // Egress credit return
   input  logic                                 egress_pop,

   // Segment information, registered with the read
   output logic                                 meta_valid,
   output logic                                 meta_flush,
   output logic                                 meta_sop,
   output logic                                 meta_last,
   output logic [TARGET_BITS-1:0]               meta_target,
   output logic                                 meta_mirror,
   output logic [EMPTY_BITS-1:0]                meta_empty,
   output logic [31:0]                          info_tag_word,
   output logic [LOOKUP_BITS-1:0]               info_index,
   output logic [TARGET_BITS-1:0]               info_dest,
   output logic [8:0]                           info_segs,

   // Deficit charge and occupancy
   output logic [NUM_TARGETS-1:0]               read_charge,
   output logic                                 occ_read_valid,
   output logic [TARGET_BITS-1:0]               occ_read_target
);

   localparam int QUEUE_DEPTH = 3;
   localparam int CREDIT_BITS = $clog2(EGRESS_DEPTH + 1);

   // ---------------------------------------------------------------------------
   // Command queue
   // ---------------------------------------------------------------------------

   // The pick lands in the incoming register without any position logic, so
   // the pick loop ends at a plain flop. Behind entry 0, the copy being read,
   // wait the other entries and then the incoming pick.
   logic                                    incoming_valid;
   logic [SLOT_BITS-1:0]                    incoming_slot;
   logic [TARGET_BITS-1:0]                  incoming_target;
   logic                                    incoming_mirror;
   logic [8:0]                              incoming_charge;
   logic [QUEUE_DEPTH-1:0]                  cmd_valid;
   logic [QUEUE_DEPTH-1:0][SLOT_BITS-1:0]   cmd_slot;
   logic [QUEUE_DEPTH-1:0][TARGET_BITS-1:0] cmd_target;
   logic [QUEUE_DEPTH-1:0]                  cmd_mirror;
   logic [QUEUE_DEPTH-1:0][8:0]             cmd_charge;
   logic                                    pop;
   logic [QUEUE_DEPTH-1:0]                  shifted_valid;
   logic                                    incoming_moves;
   logic [QUEUE_DEPTH-1:0]                  insert_here;

   assign queue_space = ~cmd_valid[QUEUE_DEPTH-1] & ~(cmd_valid[QUEUE_DEPTH-2] & incoming_valid);

   always_ff @(posedge clk) begin
      if (reset) begin
         incoming_valid <= 1'b0;
      end else begin
         incoming_valid <= pick_valid;
      end
   end

   always_ff @(posedge clk) begin
      incoming_slot   <= pick_slot_index;
      incoming_target <= pick_target;
      incoming_mirror <= pick_mirror;
      incoming_charge <= pick_charge;
   end

   always_comb begin
      shifted_valid  = pop ? (cmd_valid >> 1) : cmd_valid;
      incoming_moves = incoming_valid & ~(pop & ~cmd_valid[0]);
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
         insert_here[e] = incoming_moves & ~shifted_valid[e] & ((e == 0) | shifted_valid[(e + QUEUE_DEPTH - 1) % QUEUE_DEPTH]);
      end
   end

   always_ff @(posedge clk) begin
      if (reset) begin
         cmd_valid <= '0;
      end else begin
         cmd_valid <= shifted_valid | insert_here;
      end
   end

   always_ff @(posedge clk) begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
         if (insert_here[e]) begin
            cmd_slot[e]   <= incoming_slot;
            cmd_target[e] <= incoming_target;
            cmd_mirror[e] <= incoming_mirror;
            cmd_charge[e] <= incoming_charge;
         end else if (pop && e + 1 < QUEUE_DEPTH) begin
            cmd_slot[e]   <= cmd_slot[(e + 1) % QUEUE_DEPTH];
            cmd_target[e] <= cmd_target[(e + 1) % QUEUE_DEPTH];
            cmd_mirror[e] <= cmd_mirror[(e + 1) % QUEUE_DEPTH];
            cmd_charge[e] <= cmd_charge[(e + 1) % QUEUE_DEPTH];
         end
      end
   end

   logic                   current_valid;
   logic [SLOT_BITS-1:0]   current_slot;
   logic [TARGET_BITS-1:0] current_target;
   logic                   current_mirror;
   logic [8:0]             current_charge;

   assign queued_valid   = incoming_valid;
   assign queued_slot    = incoming_slot;
   assign current_valid  = cmd_valid[0] | incoming_valid;
   assign current_slot   = cmd_valid[0] ? cmd_slot[0] : incoming_slot;
   assign current_target = cmd_valid[0] ? cmd_target[0] : incoming_target;
   assign current_mirror = cmd_valid[0] ? cmd_mirror[0] : incoming_mirror;
   assign current_charge = cmd_valid[0] ? cmd_charge[0] : incoming_charge;

   // ---------------------------------------------------------------------------
   // Current copy
   // ---------------------------------------------------------------------------

   logic [RING_ADDR_BITS-1:0] start;
   logic [8:0]                segs;
   logic                      closed;
   logic [EMPTY_BITS-1:0]     empty;
   logic [31:0]               tag_word;
   logic [LOOKUP_BITS-1:0]    index;
   logic [TARGET_BITS-1:0]    dest;

   always_comb begin
      start    = '0;
      segs     = '0;
      closed   = 1'b0;
      empty    = '0;
      tag_word = '0;
      index    = '0;
      dest     = '0;
      for (int i = 0; i < SLOTS; i++) begin
         if (current_slot == SLOT_BITS'(i)) begin
            start    = start | slot_start[i];
            segs     = segs | slot_segs[i];
            closed   = closed | slot_closed[i];
            empty    = empty | slot_empty[i];
            tag_word = tag_word | slot_tag_word[i];
            index    = index | slot_index[i];
            dest     = dest | slot_dest[i];
         end
      end
   end

   // ---------------------------------------------------------------------------
   // Read sequence
   // ---------------------------------------------------------------------------

   logic [8:0]             seg_index;
   logic [8:0]             seg_next;
   logic                   flush_pending;
   logic [CREDIT_BITS-1:0] credit;
   logic                   credit_ok;
   logic                   seg_ok;
   logic                   last;
   logic                   needs_flush;
   logic                   flush_send;

   // A segment goes out only once the next one is written or the frame is
   // closed, so its last flag is known when it is read.
   assign seg_next    = seg_index + 9'd1;
   assign last        = closed & (seg_next == segs);
   assign seg_ok      = (seg_next < segs) | last;
   assign credit_ok   = credit != '0;
   assign needs_flush = current_mirror & ~empty[4];
   assign read_valid  = current_valid & ~flush_pending & seg_ok & ~(current_mirror & ~closed) & credit_ok;
   assign flush_send = current_valid & flush_pending & credit_ok;
   assign pop         = (read_valid & last & ~needs_flush) | flush_send;
   assign read_addr   = start + RING_ADDR_BITS'(seg_index);

   // A tagged copy keeps its slot until the flush segment has taken the
   // slot's empty count.
   assign copy_done      = pop;
   assign copy_done_slot = current_slot;

   always_ff @(posedge clk) begin
      if (reset) begin
         seg_index     <= '0;
         flush_pending <= 1'b0;
         credit        <= CREDIT_BITS'(EGRESS_DEPTH);
      end else begin
         if (pop) begin
            seg_index     <= '0;
            flush_pending <= 1'b0;
         end else if (read_valid) begin
            seg_index     <= seg_next;
            flush_pending <= last & needs_flush;
         end
         credit <= credit - CREDIT_BITS'(read_valid | flush_send) + CREDIT_BITS'(egress_pop);
      end
   end

   // ---------------------------------------------------------------------------
   // Segment information
   // ---------------------------------------------------------------------------

   always_ff @(posedge clk) begin
      if (reset) begin
         meta_valid      <= 1'b0;
         read_charge     <= '0;
         occ_read_valid  <= 1'b0;
         occ_read_target <= '0;
      end else begin
         meta_valid      <= read_valid | flush_send;
         read_charge     <= (read_valid && seg_index >= current_charge) ? (NUM_TARGETS'(1) << current_target) : '0;
         occ_read_valid  <= meta_valid & ~meta_flush;
         occ_read_target <= meta_target;
      end
   end

   always_ff @(posedge clk) begin
      meta_flush         <= flush_send;
      meta_sop           <= read_valid & (seg_index == '0);
      meta_last          <= read_valid & last;
      meta_target        <= current_target;
      meta_mirror        <= current_mirror;
      meta_empty         <= empty;
      if (seg_index == '0) begin
         info_tag_word <= tag_word;
         info_index    <= index;
         info_dest     <= dest;
         info_segs     <= segs;
      end
   end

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
         assert (!(pick_valid && !queue_space));
         assert (credit <= CREDIT_BITS'(EGRESS_DEPTH));
      end
   end
`endif

endmodule
