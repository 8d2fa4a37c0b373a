// ----------------------------------------------------------------------------
// rpl_lookup.sv
// Replication lookup table and its port arbiter
// ----------------------------------------------------------------------------

module rpl_lookup
   import rpl_pkg::*;
#(
   parameter int SLOT_BITS = 4
) (
   input  logic                     clk,
   input  logic                     reset,

   // Head lookup, always served first
   input  logic                     head_valid,
   input  logic [LOOKUP_BITS-1:0]   head_index,

   // Tag word reads of the window
   input  logic                     tag_request,
   input  logic [LOOKUP_BITS-1:0]   tag_index,
   input  logic [SLOT_BITS-1:0]     tag_slot,
   output logic                     tag_grant,

   // Register accesses
   input  logic                     cfg_request,
   input  logic                     cfg_write,
   input  logic [LOOKUP_BITS-1:0]   cfg_index,
   input  logic [63:0]              cfg_wdata,
   output logic                     cfg_grant,

   // Read data and its owner
   output logic [63:0]              lookup_data,
   output logic                     tag_response,
   output logic [SLOT_BITS-1:0]     tag_response_slot,
   output logic                     cfg_response,

   output logic                     clear_done
);

   // ---------------------------------------------------------------------------
   // Clear after reset
   // ---------------------------------------------------------------------------

   logic [LOOKUP_BITS:0] clear_count;
   logic                 clearing;

   assign clearing   = ~clear_count[LOOKUP_BITS];
   assign clear_done = ~clearing;

   always_ff @(posedge clk) begin
      if (reset) begin
         clear_count <= '0;
      end else if (clearing) begin
         clear_count <= clear_count + 1'b1;
      end
   end

   // ---------------------------------------------------------------------------
   // Port arbitration
   // ---------------------------------------------------------------------------

   logic                   ram_enable;
   logic                   ram_write;
   logic [LOOKUP_BITS-1:0] ram_addr;
   logic [63:0]            ram_wdata;

   assign tag_grant = tag_request & ~head_valid & ~clearing;
   assign cfg_grant = cfg_request & ~head_valid & ~tag_request & ~clearing;

   always_comb begin
      ram_enable = 1'b1;
      ram_write  = 1'b0;
      ram_addr   = cfg_index;
      ram_wdata  = cfg_wdata;
      if (clearing) begin
         ram_write = 1'b1;
         ram_addr  = clear_count[LOOKUP_BITS-1:0];
         ram_wdata = '0;
      end else if (head_valid) begin
         ram_addr = head_index;
      end else if (tag_request) begin
         ram_addr = tag_index;
      end else if (cfg_request) begin
         ram_write = cfg_write;
      end else begin
         ram_enable = 1'b0;
      end
   end

   rpl_sram_128x64 u_table (
      .clk   (clk),
      .ce    (ram_enable),
      .we    (ram_write),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (lookup_data)
   );

   // ---------------------------------------------------------------------------
   // Response owner
   // ---------------------------------------------------------------------------

   always_ff @(posedge clk) begin
      if (reset) begin
         tag_response <= 1'b0;
         cfg_response <= 1'b0;
      end else begin
         tag_response <= tag_grant;
         cfg_response <= cfg_grant & ~cfg_write;
      end
   end

   always_ff @(posedge clk) begin
      if (tag_grant) begin
         tag_response_slot <= tag_slot;
      end
   end

endmodule
