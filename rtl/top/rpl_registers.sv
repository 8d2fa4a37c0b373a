// ----------------------------------------------------------------------------
// rpl_registers.sv
// Top register file and slice configuration access
// ----------------------------------------------------------------------------

module rpl_registers
   import rpl_pkg::*;
#(
   parameter int RATE_BITS  = 16,
   parameter int BURST_BITS = 10,
   parameter int LIMIT_BITS = 25
) (
   input  logic                                         core_clk,
   input  logic                                         rst_n,

   // Access from the control port
   input  logic                                         access_valid,
   input  logic                                         access_write,
   input  logic [15:0]                                  access_addr,
   input  logic [31:0]                                  access_wdata,
   output logic                                         access_done,
   output logic [31:0]                                  access_rdata,

   // Slice configuration through the channel stages
   output logic [NUM_SLICES-1:0]                        cfg_valid,
   input  logic [NUM_SLICES-1:0]                        cfg_ready,
   output logic                                         cfg_write,
   output logic [CFG_ADDR_BITS-1:0]                     cfg_addr,
   output logic [CFG_DATA_BITS-1:0]                     cfg_wdata,
   input  logic [NUM_SLICES-1:0]                        cfg_rvalid,
   input  logic [NUM_SLICES-1:0][CFG_DATA_BITS-1:0]     cfg_rdata,
   input  logic [NUM_SLICES-1:0]                        cfg_wdone,
   input  logic [NUM_SLICES-1:0]                        clear_done,

   // Band configuration and status
   output logic [NUM_TARGETS-1:0][RATE_BITS-1:0]        rate,
   output logic [NUM_TARGETS-1:0][BURST_BITS-1:0]       burst,
   output logic [NUM_TARGETS-1:0][LIMIT_BITS-1:0]       limit_offset,
   output logic [NUM_TARGETS-1:0][OCC_BITS-1:0]         share,
   output logic [NUM_TARGETS-1:0][WEIGHT_BITS-1:0]      weight,
   input  logic [NUM_TARGETS-1:0][OCC_BITS-1:0]         occupancy
);

   // ---------------------------------------------------------------------------
   // Register map
   // ---------------------------------------------------------------------------

   localparam logic [31:0]            ID_VALUE     = 32'h52504C01;
   localparam logic [BURST_BITS-1:0]  BURST_RESET  = 10'h120;
   localparam logic [OCC_BITS-1:0]    SHARE_RESET  = 14'h3FFF;
   localparam logic [WEIGHT_BITS-1:0] WEIGHT_RESET = 4'h1;

   localparam logic [15:0] ADDR_ID        = 16'h0000;
   localparam logic [15:0] ADDR_STATUS    = 16'h0001;
   localparam logic [15:0] ADDR_DATA_LOW  = 16'h0002;
   localparam logic [15:0] ADDR_DATA_HIGH = 16'h0003;
   localparam logic [7:0]  PAGE_TABLES    = 8'h01;
   localparam logic [2:0]  PAGE_SLICES    = 3'b001;

   localparam logic [2:0] TABLE_RATE      = 3'd0;
   localparam logic [2:0] TABLE_BURST     = 3'd1;
   localparam logic [2:0] TABLE_SHARE     = 3'd2;
   localparam logic [2:0] TABLE_WEIGHT    = 3'd3;
   localparam logic [2:0] TABLE_OCCUPANCY = 3'd4;

   // ---------------------------------------------------------------------------
   // Address decode
   // ---------------------------------------------------------------------------

   logic                   id_hit;
   logic                   status_hit;
   logic                   data_low_hit;
   logic                   data_high_hit;
   logic                   table_page;
   logic [2:0]             table_select;
   logic [4:0]             table_index;
   logic                   slice_hit;
   logic [2:0]             slice_index;

   assign id_hit        = access_addr == ADDR_ID;
   assign status_hit    = access_addr == ADDR_STATUS;
   assign data_low_hit  = access_addr == ADDR_DATA_LOW;
   assign data_high_hit = access_addr == ADDR_DATA_HIGH;
   assign table_page    = access_addr[15:8] == PAGE_TABLES;
   assign table_select  = access_addr[7:5];
   assign table_index   = access_addr[4:0];
   assign slice_hit     = access_addr[15:13] == PAGE_SLICES;
   assign slice_index   = access_addr[12:10];

   // ---------------------------------------------------------------------------
   // Access sequence
   // ---------------------------------------------------------------------------

   typedef enum logic [2:0] {
      ACCESS_IDLE,
      ACCESS_WRITE,
      ACCESS_READ,
      ACCESS_ISSUE,
      ACCESS_WAIT
   } access_state_t;

   access_state_t access_state;
   logic          write_start;
   logic          local_write;
   logic          local_read;
   logic          slice_start;
   logic          slice_finish;
   logic          slice_response;

   assign write_start    = (access_state == ACCESS_IDLE) && access_valid && access_write && !slice_hit;
   assign local_write    = access_state == ACCESS_WRITE;

   // A local write takes effect in the cycle after the access starts, so its
   // decode is registered at the start. The address has been held since the
   // cycle before, and decode and write enables no longer share one cycle.
   logic                   write_low_q;
   logic                   write_high_q;
   logic [NUM_TARGETS-1:0] write_target_q;
   logic [4:0]             write_table_q;

   always_ff @(posedge core_clk) begin
      write_low_q  <= data_low_hit;
      write_high_q <= data_high_hit;
      for (int target = 0; target < NUM_TARGETS; target++) begin
         write_target_q[target] <= table_page && (table_index == 5'(target));
      end
      for (int table_number = 0; table_number < 5; table_number++) begin
         write_table_q[table_number] <= table_select == 3'(table_number);
      end
   end
   assign local_read     = (access_state == ACCESS_IDLE) && access_valid && !access_write && !slice_hit;
   assign slice_start    = (access_state == ACCESS_IDLE) && access_valid && slice_hit;
   assign slice_finish   = (access_state == ACCESS_WAIT) && slice_response;

   // A slice's response comes from the channel stage beside it, up to four
   // slice heights from the band, so it is registered before the access
   // sequence and the data registers use it. The access waits one cycle more.
   logic [63:0] response_data;

   always_ff @(posedge core_clk) begin
      slice_response <= access_write ? cfg_wdone[slice_index] : cfg_rvalid[slice_index];
      response_data  <= cfg_rdata[slice_index];
   end

   always_ff @(posedge core_clk) begin
      if (!rst_n) begin
         access_state <= ACCESS_IDLE;
         cfg_valid    <= '0;
         access_done  <= 1'b0;
      end else begin
         access_done <= 1'b0;
         case (access_state)
            ACCESS_IDLE : begin
               if (slice_start) begin
                  cfg_valid[slice_index] <= 1'b1;
                  access_state           <= ACCESS_ISSUE;
               end else if (local_read) begin
                  access_state <= ACCESS_READ;
               end else if (write_start) begin
                  access_state <= ACCESS_WRITE;
               end
            end
            ACCESS_WRITE : begin
               access_done  <= 1'b1;
               access_state <= ACCESS_IDLE;
            end
            ACCESS_READ : begin
               access_done  <= 1'b1;
               access_state <= ACCESS_IDLE;
            end
            ACCESS_ISSUE : begin
               if (cfg_ready[slice_index]) begin
                  cfg_valid    <= '0;
                  access_state <= ACCESS_WAIT;
               end
            end
            ACCESS_WAIT : begin
               if (slice_response) begin
                  access_done  <= 1'b1;
                  access_state <= ACCESS_IDLE;
               end
            end
            default : begin
               access_state <= ACCESS_IDLE;
            end
         endcase
      end
   end

   // ---------------------------------------------------------------------------
   // Slice request
   // ---------------------------------------------------------------------------

   logic [31:0] data_low;
   logic [31:0] data_high;

   assign cfg_write = access_write;
   assign cfg_addr  = access_addr[CFG_ADDR_BITS-1:0];
   assign cfg_wdata = {data_high, data_low};

   always_ff @(posedge core_clk) begin
      if (!rst_n) begin
         data_low  <= '0;
         data_high <= '0;
      end else if (slice_finish && !access_write) begin
         data_low  <= response_data[31:0];
         data_high <= response_data[63:32];
      end else if (local_write && write_low_q) begin
         data_low  <= access_wdata;
      end else if (local_write && write_high_q) begin
         data_high <= access_wdata;
      end
   end

   // ---------------------------------------------------------------------------
   // Target tables
   // ---------------------------------------------------------------------------

   logic                   table_write;
   logic [RATE_BITS-1:0]   rate_word;
   logic [BURST_BITS-1:0]  burst_word;

   assign table_write = local_write;

   always_ff @(posedge core_clk) begin
      for (int target = 0; target < NUM_TARGETS; target++) begin
         if (!rst_n) begin
            rate[target]   <= '0;
            burst[target]  <= BURST_RESET;
            share[target]  <= SHARE_RESET;
            weight[target] <= WEIGHT_RESET;
         end else if (table_write && write_target_q[target]) begin
            if (write_table_q[TABLE_RATE]) begin
               rate[target] <= access_wdata[RATE_BITS-1:0];
            end
            if (write_table_q[TABLE_BURST]) begin
               burst[target] <= access_wdata[BURST_BITS-1:0];
            end
            if (write_table_q[TABLE_SHARE]) begin
               share[target] <= access_wdata[OCC_BITS-1:0];
            end
            if (write_table_q[TABLE_WEIGHT]) begin
               weight[target] <= access_wdata[WEIGHT_BITS-1:0];
            end
         end
      end
   end

   // ---------------------------------------------------------------------------
   // Rate limit offset
   // ---------------------------------------------------------------------------

   // RATE - 256 x BURST - 1 is kept beside the two fields and written with
   // them, so that the token bucket tests its cap on a sum of three terms.
   // Writes take the second cycle of an access, when the read stage holds
   // the other field of the same target.
   logic [RATE_BITS-1:0]  written_rate;
   logic [BURST_BITS-1:0] written_burst;
   logic                  limit_write;

   assign written_rate  = write_table_q[TABLE_RATE] ? access_wdata[RATE_BITS-1:0] : rate_word;
   assign written_burst = write_table_q[TABLE_BURST] ? access_wdata[BURST_BITS-1:0] : burst_word;
   assign limit_write   = table_write && (write_table_q[TABLE_RATE] || write_table_q[TABLE_BURST]);

   always_ff @(posedge core_clk) begin
      for (int target = 0; target < NUM_TARGETS; target++) begin
         if (!rst_n) begin
            limit_offset[target] <= ~LIMIT_BITS'({BURST_RESET, 8'h00});
         end else if (limit_write && write_target_q[target]) begin
            limit_offset[target] <= LIMIT_BITS'(written_rate) + ~LIMIT_BITS'({written_burst, 8'h00});
         end
      end
   end

   // ---------------------------------------------------------------------------
   // Read multiplexer
   // ---------------------------------------------------------------------------

   // The table words are selected and registered first, and the second cycle
   // picks the table, to keep the 32-way selection off the decode path. They
   // load every cycle, because the address holds still through an access.
   logic [OCC_BITS-1:0]    share_word;
   logic [WEIGHT_BITS-1:0] weight_word;
   logic [OCC_BITS-1:0]    occupancy_word;
   logic [31:0]            fixed_word;
   logic [4:0]             table_hits;

   always_ff @(posedge core_clk) begin
      rate_word      <= rate[table_index];
      burst_word     <= burst[table_index];
      share_word     <= share[table_index];
      weight_word    <= weight[table_index];
      occupancy_word <= occupancy[table_index];
      for (int table_number = 0; table_number < 5; table_number++) begin
         table_hits[table_number] <= table_page && (table_select == 3'(table_number));
      end
      if (id_hit) begin
         fixed_word <= ID_VALUE;
      end else if (status_hit) begin
         fixed_word <= 32'(clear_done);
      end else if (data_low_hit) begin
         fixed_word <= data_low;
      end else if (data_high_hit) begin
         fixed_word <= data_high;
      end else begin
         fixed_word <= '0;
      end
   end

   logic [31:0] read_word;

   always_comb begin
      read_word = fixed_word;
      if (table_hits[TABLE_RATE]) begin
         read_word = 32'(rate_word);
      end
      if (table_hits[TABLE_BURST]) begin
         read_word = 32'(burst_word);
      end
      if (table_hits[TABLE_SHARE]) begin
         read_word = 32'(share_word);
      end
      if (table_hits[TABLE_WEIGHT]) begin
         read_word = 32'(weight_word);
      end
      if (table_hits[TABLE_OCCUPANCY]) begin
         read_word = 32'(occupancy_word);
      end
   end

   // Read data is held through a core reset, so an acknowledge that is
   // already crossing carries the data of the access that was performed.
   always_ff @(posedge core_clk) begin
      if (access_state == ACCESS_READ) begin
         access_rdata <= read_word;
      end else if (slice_finish) begin
         access_rdata <= access_write ? '0 : response_data[31:0];
      end else if (local_write) begin
         access_rdata <= '0;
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

   always_ff @(posedge core_clk) begin
      if (rst_n && checks_armed) begin
         assert (!(access_valid && (access_state != ACCESS_IDLE)));
      end
   end
`endif

endmodule
