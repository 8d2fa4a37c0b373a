// ----------------------------------------------------------------------------
// rpl_frame_buffer.sv
// Four-bank segment ring with write buffer and read mux
// ----------------------------------------------------------------------------

module rpl_frame_buffer
   import rpl_pkg::*;
(
   input  logic                      clk,
   input  logic                      reset,
   input  logic                      check_enable,
   input  logic                      scan_en,

   // Write path
   input  logic                      push_valid,
   input  logic [RING_ADDR_BITS-1:0] push_addr,
   input  logic [SEG_BITS-1:0]       push_data,
   output logic                      write_buffer_ok,

   // Read request, registered at the banks
   input  logic                      read_valid,
   input  logic [RING_ADDR_BITS-1:0] read_addr,

   // Read data, two cycles after the request register
   output logic [SEG_BITS-1:0]       read_data
);

   localparam int ROW_BITS     = RING_ADDR_BITS - 2;
   localparam int BUFFER_DEPTH = 2;

   logic [NUM_BANKS-1:0]                         bank_read_q;
   logic [NUM_BANKS-1:0][ROW_BITS-1:0]           bank_row_q;
   logic [NUM_BANKS-1:0][1:0]                    buffer_count;
   logic [NUM_BANKS-1:0][BUFFER_DEPTH-1:0][ROW_BITS-1:0] buffer_row;
   logic [SEG_BITS-1:0]                          buffer_data [NUM_BANKS][BUFFER_DEPTH];
   logic [NUM_BANKS-1:0][SEG_BITS-1:0]           bank_rdata;
   logic [NUM_BANKS-1:0][BUFFER_DEPTH-1:0]       hit;
   logic [NUM_BANKS-1:0]                         drain;

   // ---------------------------------------------------------------------------
   // Read request registers
   // ---------------------------------------------------------------------------

   always_ff @(posedge clk) begin
      if (reset) begin
         bank_read_q <= '0;
      end else begin
         for (int b = 0; b < NUM_BANKS; b++) begin
            bank_read_q[b] <= read_valid & (read_addr[1:0] == 2'(b));
         end
      end
   end

   always_ff @(posedge clk) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
         if (read_valid && read_addr[1:0] == 2'(b)) begin
            bank_row_q[b] <= read_addr[RING_ADDR_BITS-1:2];
         end
      end
   end

   // ---------------------------------------------------------------------------
   // Banks and write buffers
   // ---------------------------------------------------------------------------

   // A read takes its bank, and the buffered write drains in the next free cycle.
   for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
      logic                push_bank;
      logic [1:0]          remaining;
      logic                load_first;
      logic                load_second;
      logic                shift_first;
      logic                first_clk;
      logic                second_clk;
      logic                ram_enable;
      logic [ROW_BITS-1:0] ram_addr;
      logic [SEG_BITS-1:0] first_data;
      logic [SEG_BITS-1:0] second_data;

      assign push_bank   = push_valid & (push_addr[1:0] == 2'(b));
      assign drain[b]    = (buffer_count[b] != 2'd0) & ~bank_read_q[b];
      assign remaining   = buffer_count[b] - 2'(drain[b]);
      assign load_first  = push_bank & (remaining == 2'd0);
      assign shift_first = drain[b] & (buffer_count[b] == 2'd2);
      assign load_second = push_bank & (remaining == 2'd1);

      assign hit[b][0] = bank_read_q[b] & (buffer_count[b] != 2'd0) & (buffer_row[b][0] == bank_row_q[b]);
      assign hit[b][1] = bank_read_q[b] & (buffer_count[b] == 2'd2) & (buffer_row[b][1] == bank_row_q[b]);

      always_ff @(posedge clk) begin
         if (reset) begin
            buffer_count[b] <= '0;
         end else begin
            buffer_count[b] <= remaining + 2'(push_bank);
         end
      end

      always_ff @(posedge clk) begin
         if (load_first) begin
            buffer_row[b][0] <= push_addr[RING_ADDR_BITS-1:2];
         end else if (shift_first) begin
            buffer_row[b][0] <= buffer_row[b][1];
         end
         if (load_second) begin
            buffer_row[b][1] <= push_addr[RING_ADDR_BITS-1:2];
         end
      end

      rpl_clock_gate u_first_gate (
         .clk         (clk),
         .enable      (load_first | shift_first),
         .test_enable (scan_en),
         .gated_clk   (first_clk)
      );

      rpl_clock_gate u_second_gate (
         .clk         (clk),
         .enable      (load_second),
         .test_enable (scan_en),
         .gated_clk   (second_clk)
      );

      always_ff @(posedge first_clk) begin
         first_data <= load_first ? push_data : second_data;
      end

      always_ff @(posedge second_clk) begin
         second_data <= push_data;
      end

      assign buffer_data[b][0] = first_data;
      assign buffer_data[b][1] = second_data;

      assign ram_enable = bank_read_q[b] | drain[b];
      assign ram_addr   = bank_read_q[b] ? bank_row_q[b] : buffer_row[b][0];

      rpl_sram_256x128 u_low (
         .clk   (clk),
         .ce    (ram_enable),
         .we    (~bank_read_q[b]),
         .addr  (ram_addr),
         .wdata (first_data[127:0]),
         .rdata (bank_rdata[b][127:0])
      );

      rpl_sram_256x128 u_high (
         .clk   (clk),
         .ce    (ram_enable),
         .we    (~bank_read_q[b]),
         .addr  (ram_addr),
         .wdata (first_data[255:128]),
         .rdata (bank_rdata[b][255:128])
      );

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
            assert (!(push_bank && remaining == 2'd2));
         end
      end
`endif
   end

   // Two entries a bank cover the segments that ing_ready lets in before it
   // falls, because they go to different banks.
   always_comb begin
      write_buffer_ok = 1'b1;
      for (int b = 0; b < NUM_BANKS; b++) begin
         if (buffer_count[b] == 2'd2) begin
            write_buffer_ok = 1'b0;
         end
      end
   end

   // ---------------------------------------------------------------------------
   // Reads served from the write buffer
   // ---------------------------------------------------------------------------

   logic                forward_hit;
   logic [SEG_BITS-1:0] forward_data_d;
   logic [SEG_BITS-1:0] forward_data_q;
   logic                forward_select_q;
   logic                forward_clk;
   logic [NUM_BANKS-1:0] bank_select_q;

   // Each bank ORs its hit entries into a forward bus, which runs east
   // through the channels beside the read bus.
   logic [NUM_BANKS:0][SEG_BITS-1:0] forward_bus;

   assign forward_bus[0] = '0;

   for (genvar b = 0; b < NUM_BANKS; b++) begin : g_forward_bus
      assign forward_bus[b+1] = forward_bus[b]
                              | (buffer_data[b][0] & {SEG_BITS{hit[b][0]}})
                              | (buffer_data[b][1] & {SEG_BITS{hit[b][1]}});
   end

   assign forward_hit    = (hit != '0);
   assign forward_data_d = forward_bus[NUM_BANKS];

   rpl_clock_gate u_forward_gate (
      .clk         (clk),
      .enable      (forward_hit),
      .test_enable (scan_en),
      .gated_clk   (forward_clk)
   );

   always_ff @(posedge forward_clk) begin
      forward_data_q <= forward_data_d;
   end

   always_ff @(posedge clk) begin
      if (reset) begin
         forward_select_q <= 1'b0;
         bank_select_q    <= '0;
      end else begin
         forward_select_q <= forward_hit;
         for (int b = 0; b < NUM_BANKS; b++) begin
            bank_select_q[b] <= bank_read_q[b] & ~(hit[b] != '0);
         end
      end
   end

   // ---------------------------------------------------------------------------
   // Read multiplexer
   // ---------------------------------------------------------------------------

   // Each bank pair ANDs its data with its select and ORs it into the bus that
   // runs east through the channels. Forwarded data joins at the east end,
   // next to the read data register.
   logic [NUM_BANKS:0][SEG_BITS-1:0] read_bus;
   logic                             read_clk;

   assign read_bus[0] = '0;

   for (genvar b = 0; b < NUM_BANKS; b++) begin : g_read_bus
      assign read_bus[b+1] = read_bus[b] | (bank_rdata[b] & {SEG_BITS{bank_select_q[b]}});
   end

   rpl_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (forward_select_q | (bank_select_q != '0)),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
   );

   always_ff @(posedge read_clk) begin
      read_data <= read_bus[NUM_BANKS] | (forward_select_q ? forward_data_q : '0);
   end

endmodule
