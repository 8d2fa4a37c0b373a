// ----------------------------------------------------------------------------
// rpl_slice_config.sv
// Configuration port, lookup access and slice counters
// ----------------------------------------------------------------------------

module rpl_slice_config
   import rpl_pkg::*;
(
   input  logic                     clk,
   input  logic                     reset,
   input  logic                     scan_en,

   // Configuration port
   input  logic                     cfg_valid,
   output logic                     cfg_ready,
   input  logic                     cfg_write,
   input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
   input  logic [CFG_DATA_BITS-1:0] cfg_wdata,
   output logic                     cfg_rvalid,
   output logic [CFG_DATA_BITS-1:0] cfg_rdata,

   // Lookup access
   input  logic                     clear_done,
   output logic                     lookup_request,
   output logic                     lookup_write,
   output logic [LOOKUP_BITS-1:0]   lookup_index,
   output logic [63:0]              lookup_wdata,
   input  logic                     lookup_grant,
   input  logic                     lookup_response,
   input  logic [63:0]              lookup_data,

   // Counter events and status
   input  logic                     frame_event,
   input  logic                     copy_event,
   input  logic [5:0]               drop_count,
   input  logic                     discard_event,
   input  logic [7:0]               frames_held
);

   localparam logic [CFG_ADDR_BITS-1:0] ADDR_FRAMES   = 10'h100;
   localparam logic [CFG_ADDR_BITS-1:0] ADDR_COPIES   = 10'h101;
   localparam logic [CFG_ADDR_BITS-1:0] ADDR_DROPS    = 10'h102;
   localparam logic [CFG_ADDR_BITS-1:0] ADDR_DISCARDS = 10'h103;
   localparam logic [CFG_ADDR_BITS-1:0] ADDR_STATUS   = 10'h104;

   // ---------------------------------------------------------------------------
   // Request capture
   // ---------------------------------------------------------------------------

   logic                     ready_q;
   logic                     accept;
   logic                     busy;
   logic                     waiting_read;
   logic                     request_write;
   logic [CFG_ADDR_BITS-1:0] request_addr;
   logic [CFG_DATA_BITS-1:0] request_wdata;
   logic                     is_lookup;
   logic                     local_done;
   logic                     finish;

   assign cfg_ready = ready_q;
   assign accept    = cfg_valid & ready_q;
   assign is_lookup = request_addr[CFG_ADDR_BITS-1:LOOKUP_BITS] == '0;

   logic request_clk;

   rpl_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (accept),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
   );

   always_ff @(posedge request_clk) begin
      request_write <= cfg_write;
      request_addr  <= cfg_addr;
      request_wdata <= cfg_wdata;
   end

   assign lookup_request = busy & is_lookup & ~waiting_read;
   assign lookup_write   = request_write;
   assign lookup_index   = request_addr[LOOKUP_BITS-1:0];
   assign lookup_wdata   = request_wdata;
   assign local_done     = busy & ~is_lookup;
   assign finish         = local_done | (lookup_request & lookup_grant & request_write) | (waiting_read & lookup_response);

   always_ff @(posedge clk) begin
      if (reset) begin
         ready_q      <= 1'b0;
         busy         <= 1'b0;
         waiting_read <= 1'b0;
      end else begin
         ready_q <= clear_done & ~busy & ~accept;
         if (accept) begin
            busy <= 1'b1;
         end else if (finish) begin
            busy <= 1'b0;
         end
         if (lookup_request && lookup_grant && !request_write) begin
            waiting_read <= 1'b1;
         end else if (lookup_response) begin
            waiting_read <= 1'b0;
         end
      end
   end

   // ---------------------------------------------------------------------------
   // Counters
   // ---------------------------------------------------------------------------

   logic        frame_q;
   logic        copy_q;
   logic [5:0]  drop_q;
   logic        discard_q;
   logic [31:0] frames_count;
   logic [31:0] copies_count;
   logic [31:0] drops_count;
   logic [31:0] discards_count;
   logic        counter_write;

   assign counter_write = local_done & request_write;

   always_ff @(posedge clk) begin
      if (reset) begin
         frame_q        <= 1'b0;
         copy_q         <= 1'b0;
         drop_q         <= '0;
         discard_q      <= 1'b0;
         frames_count   <= '0;
         copies_count   <= '0;
         drops_count    <= '0;
         discards_count <= '0;
      end else begin
         frame_q   <= frame_event;
         copy_q    <= copy_event;
         drop_q    <= drop_count;
         discard_q <= discard_event;
         if (counter_write && request_addr == ADDR_FRAMES) begin
            frames_count <= request_wdata[31:0] + 32'(frame_q);
         end else begin
            frames_count <= frames_count + 32'(frame_q);
         end
         if (counter_write && request_addr == ADDR_COPIES) begin
            copies_count <= request_wdata[31:0] + 32'(copy_q);
         end else begin
            copies_count <= copies_count + 32'(copy_q);
         end
         if (counter_write && request_addr == ADDR_DROPS) begin
            drops_count <= request_wdata[31:0] + 32'(drop_q);
         end else begin
            drops_count <= drops_count + 32'(drop_q);
         end
         if (counter_write && request_addr == ADDR_DISCARDS) begin
            discards_count <= request_wdata[31:0] + 32'(discard_q);
         end else begin
            discards_count <= discards_count + 32'(discard_q);
         end
      end
   end

   // ---------------------------------------------------------------------------
   // Read data
   // ---------------------------------------------------------------------------

   logic [CFG_DATA_BITS-1:0] local_rdata;
   logic                     local_read;
   logic                     lookup_read;
   logic                     rdata_clk;

   assign local_read  = local_done & ~request_write;
   assign lookup_read = waiting_read & lookup_response;

   rpl_clock_gate u_rdata_gate (
      .clk         (clk),
      .enable      (reset | local_read | lookup_read),
      .test_enable (scan_en),
      .gated_clk   (rdata_clk)
   );

   always_comb begin
      case (request_addr)
         ADDR_FRAMES:   local_rdata = {32'd0, frames_count};
         ADDR_COPIES:   local_rdata = {32'd0, copies_count};
         ADDR_DROPS:    local_rdata = {32'd0, drops_count};
         ADDR_DISCARDS: local_rdata = {32'd0, discards_count};
         ADDR_STATUS:   local_rdata = {48'd0, frames_held, 7'd0, clear_done};
         default:       local_rdata = '0;
      endcase
   end

   always_ff @(posedge clk) begin
      if (reset) begin
         cfg_rvalid <= 1'b0;
      end else begin
         cfg_rvalid <= local_read | lookup_read;
      end
   end

   always_ff @(posedge rdata_clk) begin
      if (reset) begin
         cfg_rdata <= '0;
      end else if (local_read) begin
         cfg_rdata <= local_rdata;
      end else begin
         cfg_rdata <= lookup_data;
      end
   end

endmodule
