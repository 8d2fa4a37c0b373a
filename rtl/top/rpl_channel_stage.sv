// ----------------------------------------------------------------------------
// rpl_channel_stage.sv
// Register stage between the band and one slice
// ----------------------------------------------------------------------------

module rpl_channel_stage
   import rpl_pkg::*;
(
   input  logic                                core_clk,
   input  logic                                rst_n,
   input  logic                                scan_en,
   output logic                                slice_rst_n,

   // Occupancy events up
   input  logic [NUM_TARGETS-1:0]              slice_occ_write_mask,
   input  logic                                slice_occ_read_valid,
   input  logic [TARGET_BITS-1:0]              slice_occ_read_target,
   output logic [NUM_TARGETS-1:0]              occ_write_mask,
   output logic [NUM_TARGETS-1:0]              occ_read_mask,

   // Weights and status down
   input  logic [NUM_TARGETS*WEIGHT_BITS-1:0]  wgt_weight,
   input  logic [NUM_TARGETS-1:0]              wgt_over_share,
   input  logic [NUM_TARGETS-1:0]              wgt_rate_ok,
   output logic [NUM_TARGETS*WEIGHT_BITS-1:0]  slice_wgt_weight,
   output logic [NUM_TARGETS-1:0]              slice_wgt_over_share,
   output logic [NUM_TARGETS-1:0]              slice_wgt_rate_ok,

   // Configuration request from the band
   input  logic                                cfg_valid,
   output logic                                cfg_ready,
   input  logic                                cfg_write,
   input  logic [CFG_ADDR_BITS-1:0]            cfg_addr,
   input  logic [CFG_DATA_BITS-1:0]            cfg_wdata,

   // Configuration response to the band
   output logic                                cfg_rvalid,
   output logic [CFG_DATA_BITS-1:0]            cfg_rdata,
   output logic                                cfg_wdone,
   output logic                                clear_done,

   // Configuration port of the slice
   output logic                                slice_cfg_valid,
   input  logic                                slice_cfg_ready,
   output logic                                slice_cfg_write,
   output logic [CFG_ADDR_BITS-1:0]            slice_cfg_addr,
   output logic [CFG_DATA_BITS-1:0]            slice_cfg_wdata,
   input  logic                                slice_cfg_rvalid,
   input  logic [CFG_DATA_BITS-1:0]            slice_cfg_rdata
);

   localparam int REQUEST_BITS = 1 + CFG_ADDR_BITS + CFG_DATA_BITS;

   // ---------------------------------------------------------------------------
   // Core reset stage
   // ---------------------------------------------------------------------------

   always_ff @(posedge core_clk) begin
      slice_rst_n <= rst_n;
   end

   // ---------------------------------------------------------------------------
   // Occupancy events
   // ---------------------------------------------------------------------------

   // The read target is decoded here, on the short leg from the slice, to keep
   // the decoder off the long leg into the accumulator.
   always_ff @(posedge core_clk) begin
      occ_write_mask <= slice_occ_write_mask;
      for (int target = 0; target < NUM_TARGETS; target++) begin
         occ_read_mask[target] <= slice_occ_read_valid && (slice_occ_read_target == TARGET_BITS'(target));
      end
   end

   // ---------------------------------------------------------------------------
   // Weights and status
   // ---------------------------------------------------------------------------

   always_ff @(posedge core_clk) begin
      slice_wgt_weight     <= wgt_weight;
      slice_wgt_over_share <= wgt_over_share;
      slice_wgt_rate_ok    <= wgt_rate_ok;
   end

   // ---------------------------------------------------------------------------
   // Configuration request slice
   // ---------------------------------------------------------------------------

   logic                    skid_valid;
   logic [REQUEST_BITS-1:0] skid_request;
   logic [REQUEST_BITS-1:0] out_request;
   logic                    out_free;
   logic                    out_enable;
   logic                    skid_enable;
   logic                    out_clk;
   logic                    skid_clk;

   assign cfg_ready   = !skid_valid;
   assign out_free    = !slice_cfg_valid || slice_cfg_ready;
   assign out_enable  = out_free && (skid_valid || cfg_valid);
   assign skid_enable = !out_free && cfg_valid && cfg_ready;

   always_ff @(posedge core_clk) begin
      if (!rst_n) begin
         slice_cfg_valid <= 1'b0;
         skid_valid      <= 1'b0;
      end else if (out_free) begin
         slice_cfg_valid <= skid_valid || cfg_valid;
         skid_valid      <= 1'b0;
      end else if (skid_enable) begin
         skid_valid      <= 1'b1;
      end
   end

   rpl_clock_gate u_out_gate (
      .clk         (core_clk),
      .enable      (out_enable),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
   );

   rpl_clock_gate u_skid_gate (
      .clk         (core_clk),
      .enable      (skid_enable),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
   );

   always_ff @(posedge skid_clk) begin
      skid_request <= {cfg_write, cfg_addr, cfg_wdata};
   end

   always_ff @(posedge out_clk) begin
      if (skid_valid) begin
         out_request <= skid_request;
      end else begin
         out_request <= {cfg_write, cfg_addr, cfg_wdata};
      end
   end

   assign {slice_cfg_write, slice_cfg_addr, slice_cfg_wdata} = out_request;

   // ---------------------------------------------------------------------------
   // Configuration response
   // ---------------------------------------------------------------------------

   logic response_clk;

   rpl_clock_gate u_response_gate (
      .clk         (core_clk),
      .enable      (slice_cfg_rvalid),
      .test_enable (scan_en),
      .gated_clk   (response_clk)
   );

   always_ff @(posedge response_clk) begin
      cfg_rdata <= slice_cfg_rdata;
   end

   // Lookup clear done is taken from the first cfg_ready after the reset,
   // because the slice holds cfg_ready low until its lookup table is clear.
   always_ff @(posedge core_clk) begin
      if (!rst_n) begin
         cfg_rvalid <= 1'b0;
         cfg_wdone  <= 1'b0;
         clear_done <= 1'b0;
      end else begin
         cfg_rvalid <= slice_cfg_rvalid;
         cfg_wdone  <= slice_cfg_valid && slice_cfg_ready && slice_cfg_write;
         clear_done <= clear_done || slice_cfg_ready;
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

   always @(posedge core_clk) begin
      if (!rst_n) begin
         checks_armed <= 1'b1;
      end
   end

   // A word waits in the skid register only behind a stalled output
   always_ff @(posedge core_clk) begin
      if (rst_n && checks_armed) begin
         assert (!(skid_valid && !slice_cfg_valid));
      end
   end
`endif

endmodule
