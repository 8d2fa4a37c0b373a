// ----------------------------------------------------------------------------
// rpl_ingress.sv
// Ingress register, frame tracking and head admission
// ----------------------------------------------------------------------------

module rpl_ingress
   import rpl_pkg::*;
#(
   parameter int WINDOW_FRAMES = 8
) (
   input  logic                      clk,
   input  logic                      reset,
   input  logic                      check_enable,
   input  logic                      scan_en,
   input  logic                      run,

   // Ingress port
   input  logic                      ing_valid,
   output logic                      ing_ready,
   input  logic [SEG_BITS-1:0]       ing_data,
   input  logic                      ing_sop,
   input  logic                      ing_eop,
   input  logic [EMPTY_BITS-1:0]     ing_empty,
   input  logic [TARGET_BITS-1:0]    ing_src_func,
   input  logic [1:0]                ing_vlan_class,
   input  logic [TARGET_BITS-1:0]    ing_dest_func,

   // Ring and descriptor room
   input  logic [RING_ADDR_BITS-1:0] ring_tail,
   input  logic                      frame_released,
   input  logic                      write_buffer_ok,
   input  logic [7:0]                descriptors_queued,
   output logic [7:0]                frames_held,

   // Write path
   output logic                      push_valid,
   output logic [RING_ADDR_BITS-1:0] push_addr,
   output logic [SEG_BITS-1:0]       push_data,

   // Head lookup, sent in the processing cycle
   output logic                      head_valid,
   output logic [LOOKUP_BITS-1:0]    head_index,

   // Head information, one cycle later
   output logic                      head_valid_q,
   output logic [TARGET_BITS-1:0]    head_dest_q,
   output logic [LOOKUP_BITS-1:0]    head_index_q,

   // Open frame state
   output logic [8:0]                frame_segs,
   output logic                      frame_closed,
   output logic [EMPTY_BITS-1:0]     frame_empty,

   // Counter events
   output logic                      discard_event
);

   localparam logic [1:0] MODE_WAIT_SOP = 2'd0;
   localparam logic [1:0] MODE_IN_FRAME = 2'd1;
   localparam logic [1:0] MODE_DISCARD  = 2'd2;

   localparam int ROOM_LIMIT = RING_SEGS - 1 - MAX_FRAME_SEGS;
   localparam int HELD_LIMIT = DESC_DEPTH + WINDOW_FRAMES;

   // ---------------------------------------------------------------------------
   // Ingress register
   // ---------------------------------------------------------------------------

   logic                   ready_q;
   logic                   accept;
   logic                   held_valid;
   logic [SEG_BITS-1:0]    held_data;
   logic                   held_sop;
   logic                   held_eop;
   logic [EMPTY_BITS-1:0]  held_empty;
   logic [TARGET_BITS-1:0] held_src;
   logic [1:0]             held_vlan;
   logic [TARGET_BITS-1:0] held_dest;
   logic                   data_clk;

   assign ing_ready = ready_q;
   assign accept    = ing_valid & ready_q;

   rpl_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (accept),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
   );

   always_ff @(posedge data_clk) begin
      held_data <= ing_data;
   end

   always_ff @(posedge clk) begin
      if (accept) begin
         held_sop   <= ing_sop;
         held_eop   <= ing_eop;
         held_empty <= ing_empty;
         held_src   <= ing_src_func;
         held_vlan  <= ing_vlan_class;
         held_dest  <= ing_dest_func;
      end
   end

   // ---------------------------------------------------------------------------
   // Segment classification
   // ---------------------------------------------------------------------------

   logic [1:0]                mode;
   logic [1:0]                mode_d;
   logic [RING_ADDR_BITS-1:0] write_pointer;
   logic [RING_ADDR_BITS-1:0] write_pointer_d;
   logic                      head_candidate;
   logic                      proceed;
   logic                      head;
   logic                      in_frame_write;
   logic                      write;
   logic [8:0]                segs_next;
   logic                      last;

   // A held segment is always processed: a head is let in only with room.
   assign head_candidate = held_valid & (mode == MODE_WAIT_SOP) & held_sop;
   assign proceed        = held_valid;
   assign head           = proceed & head_candidate;
   assign in_frame_write = proceed & (mode == MODE_IN_FRAME);
   assign write          = head | in_frame_write;
   assign segs_next      = head ? 9'd1 : frame_segs + 9'd1;
   assign last           = write & (held_eop | (segs_next == 9'(MAX_FRAME_SEGS)));
   assign discard_event  = proceed & ~write;

   always_comb begin
      mode_d = mode;
      if (proceed) begin
         case (mode)
            MODE_WAIT_SOP: begin
               if (held_sop && !held_eop) begin
                  mode_d = MODE_IN_FRAME;
               end
            end
            MODE_IN_FRAME: begin
               if (last) begin
                  mode_d = held_eop ? MODE_WAIT_SOP : MODE_DISCARD;
               end
            end
            default: begin
               if (held_eop) begin
                  mode_d = MODE_WAIT_SOP;
               end
            end
         endcase
      end
   end

   assign write_pointer_d = write_pointer + RING_ADDR_BITS'(write);

   always_ff @(posedge clk) begin
      if (reset) begin
         held_valid    <= 1'b0;
         mode          <= MODE_WAIT_SOP;
         write_pointer <= '0;
         frame_segs    <= '0;
         frame_closed  <= 1'b1;
         frame_empty   <= '0;
      end else begin
         if (accept) begin
            held_valid <= 1'b1;
         end else if (proceed) begin
            held_valid <= 1'b0;
         end
         mode          <= mode_d;
         write_pointer <= write_pointer_d;
         if (write) begin
            frame_segs   <= segs_next;
            frame_closed <= last;
            frame_empty  <= held_eop ? held_empty : '0;
         end
      end
   end

   // ---------------------------------------------------------------------------
   // Write path and head lookup
   // ---------------------------------------------------------------------------

   assign push_valid = write;
   assign push_addr  = write_pointer;
   assign push_data  = held_data;
   assign head_valid = head;
   assign head_index = {held_src, held_vlan};

   always_ff @(posedge clk) begin
      if (reset) begin
         head_valid_q <= 1'b0;
      end else begin
         head_valid_q <= head;
      end
   end

   always_ff @(posedge clk) begin
      if (head) begin
         head_dest_q  <= held_dest;
         head_index_q <= {held_src, held_vlan};
      end
   end

   // ---------------------------------------------------------------------------
   // Head admission
   // ---------------------------------------------------------------------------

   // ing_ready for the next cycle is 0 whenever the segment that it would
   // let in could be a head and would find no room. That segment is processed
   // two cycles on, so the room is taken from the state after the segment
   // processed in this cycle, with the segment transferred in this cycle
   // counted as well (one more ring segment, and one more frame and
   // descriptor word if it is a head). Room freed in the cycle between only
   // adds to it, so a head that is let in always finds its room.
   logic [RING_ADDR_BITS-1:0] ring_used_d;
   logic [7:0]                frames_held_d;
   logic [7:0]                words_used_d;
   logic                      ring_room;
   logic                      ring_room_after_write;
   logic                      slot_room;
   logic                      slot_room_after_head;
   logic                      blocked_idle;
   logic                      blocked_last_rest;
   logic                      blocked_last_head;
   logic                      blocked_last_body;
   logic                      head_next_blocked;
   logic                      ready_d;

   assign ring_used_d   = write_pointer_d - ring_tail;
   assign frames_held_d = frames_held + 8'(head) - 8'(frame_released);

   // A descriptor that waits behind writes to the memory holds no window slot,
   // so the frames-held limit alone lets the memory overflow (one-segment
   // frames at one head a cycle). The head in this cycle is counted as well.
   assign words_used_d  = descriptors_queued + 8'(head);

   assign ring_room             = ring_used_d <= RING_ADDR_BITS'(ROOM_LIMIT);
   assign ring_room_after_write = ring_used_d < RING_ADDR_BITS'(ROOM_LIMIT);
   assign slot_room             = (frames_held_d < 8'(HELD_LIMIT)) & (words_used_d < 8'(DESC_DEPTH));
   assign slot_room_after_head  = (frames_held_d < 8'(HELD_LIMIT - 1)) & (words_used_d < 8'(DESC_DEPTH - 1));

   // The incoming segment is processed in mode mode_d. The segment after it
   // can be a head only in MODE_WAIT_SOP: with nothing transferred now, after
   // a stray segment without ing_sop, or after a frame's last segment. The
   // outcome is formed for each kind of incoming segment and then selected by
   // the port's valid, sop and eop, so the ports pass only a few gates.
   assign blocked_idle      = (mode_d == MODE_WAIT_SOP) & ~(ring_room & slot_room);
   assign blocked_last_rest = (mode_d == MODE_IN_FRAME) ? ~(ring_room_after_write & slot_room) :
                                                          ~(ring_room & slot_room);
   assign blocked_last_head = (mode_d == MODE_WAIT_SOP) ? ~(ring_room_after_write & slot_room_after_head) :
                                                          blocked_last_rest;
   assign blocked_last_body = (mode_d == MODE_WAIT_SOP) ? ~(ring_room & slot_room) : blocked_last_rest;

   always_comb begin
      if (!accept) begin
         head_next_blocked = blocked_idle;
      end else if (ing_eop) begin
         head_next_blocked = ing_sop ? blocked_last_head : blocked_last_body;
      end else begin
         head_next_blocked = ~ing_sop & blocked_idle;
      end
   end

   assign ready_d = run & write_buffer_ok & ~head_next_blocked;

   always_ff @(posedge clk) begin
      if (reset) begin
         ready_q     <= 1'b0;
         frames_held <= '0;
      end else begin
         ready_q     <= ready_d;
         frames_held <= frames_held_d;
      end
   end

   // ---------------------------------------------------------------------------
   // Checks
   // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
   // Every head that is processed finds room for 288 segments, a descriptor
   // slot and a descriptor word, counted from the state before it. The checks
   // start at the first reset, because the registers power up in any state
   // and a gate-level run starts them at random.
   logic checks_armed;
   logic head_room_q;

   initial checks_armed = 1'b0;

   always @(posedge clk) begin
      if (!check_enable) begin
         checks_armed <= 1'b1;
      end
   end

   always_ff @(posedge clk) begin
      head_room_q <= ring_room & slot_room;
   end

   always_ff @(posedge clk) begin
      if (check_enable && checks_armed && !reset) begin
         assert (!(head && !head_room_q));
      end
   end
`endif

endmodule
