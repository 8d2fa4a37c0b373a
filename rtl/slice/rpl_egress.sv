// ----------------------------------------------------------------------------
// rpl_egress.sv
// Mirror tag, tag shifter, skid buffer and egress register
// ----------------------------------------------------------------------------

module rpl_egress
   import rpl_pkg::*;
#(
   parameter int EGRESS_DEPTH = 6
) (
   input  logic                     clk,
   input  logic                     reset,
   input  logic                     check_enable,
   input  logic                     scan_en,

   // Segment information, registered with the read request
   input  logic                     meta_valid,
   input  logic                     meta_flush,
   input  logic                     meta_sop,
   input  logic                     meta_last,
   input  logic [TARGET_BITS-1:0]   meta_target,
   input  logic                     meta_mirror,
   input  logic [EMPTY_BITS-1:0]    meta_empty,
   input  logic [31:0]              info_tag_word,
   input  logic [LOOKUP_BITS-1:0]   info_index,
   input  logic [TARGET_BITS-1:0]   info_dest,
   input  logic [8:0]               info_segs,

   // Read data, aligned with the second stage
   input  logic [SEG_BITS-1:0]      read_data,

   // Egress port
   output logic                     egr_valid,
   input  logic                     egr_ready,
   output logic [SEG_BITS-1:0]      egr_data,
   output logic                     egr_sop,
   output logic                     egr_eop,
   output logic [EMPTY_BITS-1:0]    egr_empty,
   output logic [TARGET_BITS-1:0]   egr_func,
   output logic                     egr_mirror,

   output logic                     egress_pop,
   output logic                     copy_event
);

   localparam int PTR_BITS  = $clog2(EGRESS_DEPTH);
   localparam int HALF_BITS = SEG_BITS / 2;

   // ---------------------------------------------------------------------------
   // Information stages
   // ---------------------------------------------------------------------------

   logic                   stage1_valid;
   logic                   stage1_flush;
   logic                   stage1_sop;
   logic                   stage1_last;
   logic [TARGET_BITS-1:0] stage1_target;
   logic                   stage1_mirror;
   logic [EMPTY_BITS-1:0]  stage1_empty;
   logic [31:0]            stage1_tag_word;
   logic [LOOKUP_BITS-1:0] stage1_index;
   logic [TARGET_BITS-1:0] stage1_dest;
   logic [8:0]             stage1_segs;

   logic                   stage2_valid;
   logic                   stage2_flush;
   logic                   stage2_sop;
   logic                   stage2_last;
   logic [TARGET_BITS-1:0] stage2_target;
   logic                   stage2_mirror;
   logic [EMPTY_BITS-1:0]  stage2_empty;
   logic [31:0]            stage2_tag_word;
   logic [LOOKUP_BITS-1:0] stage2_index;
   logic [TARGET_BITS-1:0] stage2_dest;
   logic [8:0]             stage2_segs;

   always_ff @(posedge clk) begin
      if (reset) begin
         stage1_valid <= 1'b0;
         stage2_valid <= 1'b0;
      end else begin
         stage1_valid <= meta_valid;
         stage2_valid <= stage1_valid;
      end
   end

   always_ff @(posedge clk) begin
      stage1_flush  <= meta_flush;
      stage1_sop    <= meta_sop;
      stage1_last   <= meta_last;
      stage1_target <= meta_target;
      stage1_mirror <= meta_mirror;
      stage1_empty  <= meta_empty;
      stage2_flush  <= stage1_flush;
      stage2_sop    <= stage1_sop;
      stage2_last   <= stage1_last;
      stage2_target <= stage1_target;
      stage2_mirror <= stage1_mirror;
      stage2_empty  <= stage1_empty;
      if (meta_valid && meta_sop) begin
         stage1_tag_word <= info_tag_word;
         stage1_index    <= info_index;
         stage1_dest     <= info_dest;
         stage1_segs     <= info_segs;
      end
      if (stage1_valid && stage1_sop) begin
         stage2_tag_word <= stage1_tag_word;
         stage2_index    <= stage1_index;
         stage2_dest     <= stage1_dest;
         stage2_segs     <= stage1_segs;
      end
   end

   // ---------------------------------------------------------------------------
   // Mirror tag and shifter
   // ---------------------------------------------------------------------------

   logic [LENGTH_BITS-1:0] frame_length;
   logic [HALF_BITS-1:0]   tag;
   logic [HALF_BITS-1:0]   carry;
   logic                   carry_clk;
   logic [SEG_BITS-1:0]    shifted_data;
   logic                   shifted_eop;
   logic [EMPTY_BITS-1:0]  shifted_empty;

   assign frame_length = {stage2_segs, 5'd0} - LENGTH_BITS'(stage2_empty);

   assign tag = {48'd0,
                 2'd0, frame_length,
                 3'd0, stage2_target,
                 3'd0, stage2_dest,
                 6'd0, stage2_index[1:0],
                 3'd0, stage2_index[6:2],
                 stage2_tag_word};

   rpl_clock_gate u_carry_gate (
      .clk         (clk),
      .enable      (stage2_valid & stage2_mirror & ~stage2_flush),
      .test_enable (scan_en),
      .gated_clk   (carry_clk)
   );

   always_ff @(posedge carry_clk) begin
      carry <= read_data[SEG_BITS-1:HALF_BITS];
   end

   // A tagged copy runs 16 bytes behind its frame, so the upper half of each
   // read segment waits in the carry register for the next output segment.
   always_comb begin
      if (!stage2_mirror) begin
         shifted_data = read_data;
      end else if (stage2_flush) begin
         shifted_data = {{HALF_BITS{1'b0}}, carry};
      end else if (stage2_sop) begin
         shifted_data = {read_data[HALF_BITS-1:0], tag};
      end else begin
         shifted_data = {read_data[HALF_BITS-1:0], carry};
      end
   end

   assign shifted_eop   = stage2_flush | (stage2_last & (~stage2_mirror | stage2_empty[4]));
   assign shifted_empty = stage2_mirror ? (stage2_empty ^ 5'd16) : stage2_empty;

   // ---------------------------------------------------------------------------
   // Skid buffer
   // ---------------------------------------------------------------------------

   localparam int SIDE_BITS = 1 + 1 + EMPTY_BITS + TARGET_BITS + 1;

   logic [SEG_BITS-1:0]                    buffer_data [EGRESS_DEPTH];
   logic [SIDE_BITS-1:0]                   buffer_side [EGRESS_DEPTH];
   logic [PTR_BITS-1:0]                    write_ptr;
   logic [PTR_BITS-1:0]                    read_ptr;
   logic [PTR_BITS:0]                      count;
   logic                                   load;

   for (genvar e = 0; e < EGRESS_DEPTH; e++) begin : g_entry
      logic                 entry_clk;
      logic                 entry_write;
      logic [SEG_BITS-1:0]  entry_data;
      logic [SIDE_BITS-1:0] entry_side;

      assign entry_write = stage2_valid & (write_ptr == PTR_BITS'(e));

      rpl_clock_gate u_entry_gate (
         .clk         (clk),
         .enable      (entry_write),
         .test_enable (scan_en),
         .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
         entry_data <= shifted_data;
         entry_side <= {stage2_sop & ~stage2_flush, shifted_eop, shifted_empty, stage2_target, stage2_mirror};
      end

      assign buffer_data[e] = entry_data;
      assign buffer_side[e] = entry_side;
   end

   assign load       = (~egr_valid | egr_ready) & (count != '0);
   assign egress_pop = load;

   always_ff @(posedge clk) begin
      if (reset) begin
         write_ptr <= '0;
         read_ptr  <= '0;
         count     <= '0;
      end else begin
         if (stage2_valid) begin
            write_ptr <= (write_ptr == PTR_BITS'(EGRESS_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
         end
         if (load) begin
            read_ptr <= (read_ptr == PTR_BITS'(EGRESS_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
         end
         count <= count + (PTR_BITS+1)'(stage2_valid) - (PTR_BITS+1)'(load);
      end
   end

   // ---------------------------------------------------------------------------
   // Egress register
   // ---------------------------------------------------------------------------

   logic [SEG_BITS-1:0]  head_data;
   logic [SIDE_BITS-1:0] head_side;
   logic                 output_clk;

   always_comb begin
      head_data = '0;
      head_side = '0;
      for (int e = 0; e < EGRESS_DEPTH; e++) begin
         if (read_ptr == PTR_BITS'(e)) begin
            head_data = head_data | buffer_data[e];
            head_side = head_side | buffer_side[e];
         end
      end
   end

   rpl_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
   );

   always_ff @(posedge output_clk) begin
      egr_data <= head_data;
   end

   always_ff @(posedge clk) begin
      if (reset) begin
         {egr_sop, egr_eop, egr_empty, egr_func, egr_mirror} <= '0;
      end else if (load) begin
         {egr_sop, egr_eop, egr_empty, egr_func, egr_mirror} <= head_side;
      end
   end

   always_ff @(posedge clk) begin
      if (reset) begin
         egr_valid  <= 1'b0;
         copy_event <= 1'b0;
      end else begin
         if (load) begin
            egr_valid <= 1'b1;
         end else if (egr_ready) begin
            egr_valid <= 1'b0;
         end
         copy_event <= egr_valid & egr_ready & egr_eop;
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
         assert (!(stage2_valid && count == (PTR_BITS+1)'(EGRESS_DEPTH)));
      end
   end
`endif

endmodule
