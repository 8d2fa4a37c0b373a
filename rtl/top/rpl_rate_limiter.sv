// ----------------------------------------------------------------------------
// rpl_rate_limiter.sv
// Token bucket rate limit per target
// ----------------------------------------------------------------------------

module rpl_rate_limiter
   import rpl_pkg::*;
#(
   parameter int RATE_BITS  = 16,
   parameter int BURST_BITS = 10,
   parameter int TOKEN_BITS = 24
) (
   input  logic                                         core_clk,
   input  logic                                         rst_n,

   // Segments read for each target, over all slices, from the count register
   input  logic [NUM_TARGETS-1:0][3:0]                  read_count,

   // Configuration
   input  logic [NUM_TARGETS-1:0][RATE_BITS-1:0]        rate,
   input  logic [NUM_TARGETS-1:0][BURST_BITS-1:0]       burst,
   input  logic [NUM_TARGETS-1:0][TOKEN_BITS:0]         limit_offset,

   // Status register
   output logic [NUM_TARGETS-1:0]                       wgt_rate_ok
);

   localparam int FRACTION_BITS = 8;

   logic [NUM_TARGETS-1:0][TOKEN_BITS-1:0] tokens;

   // ---------------------------------------------------------------------------
   // Bucket and rate status register
   // ---------------------------------------------------------------------------

   // Each test is the sign of one sum of three terms, so no compare waits for
   // a finished sum: tokens + (RATE - cap - 1) - 256 n for the cap, and
   // tokens + RATE - 256 n - 1 for a positive charged value. The status is
   // taken from the next token count.
   logic [NUM_TARGETS-1:0][TOKEN_BITS-1:0] capacity;
   logic [NUM_TARGETS-1:0][TOKEN_BITS-1:0] charged;
   logic [NUM_TARGETS-1:0][TOKEN_BITS:0]   cap_test;
   logic [NUM_TARGETS-1:0][TOKEN_BITS:0]   positive_test;
   logic [NUM_TARGETS-1:0]                 unlimited;
   logic [NUM_TARGETS-1:0]                 over_cap;

   always_comb begin
      for (int target = 0; target < NUM_TARGETS; target++) begin
         capacity[target]      = TOKEN_BITS'({burst[target], FRACTION_BITS'(0)});
         charged[target]       = tokens[target] + TOKEN_BITS'(rate[target]) - TOKEN_BITS'({read_count[target], FRACTION_BITS'(0)});
         cap_test[target]      = {tokens[target][TOKEN_BITS-1], tokens[target]} + limit_offset[target] - (TOKEN_BITS+1)'({read_count[target], FRACTION_BITS'(0)});
         positive_test[target] = {tokens[target][TOKEN_BITS-1], tokens[target]} + (TOKEN_BITS+1)'(rate[target]) + ~(TOKEN_BITS+1)'({read_count[target], FRACTION_BITS'(0)});
         unlimited[target]     = rate[target] == '0;
         over_cap[target]      = !cap_test[target][TOKEN_BITS];
      end
   end

   always_ff @(posedge core_clk) begin
      for (int target = 0; target < NUM_TARGETS; target++) begin
         if (!rst_n || unlimited[target]) begin
            tokens[target]      <= capacity[target];
            wgt_rate_ok[target] <= 1'b1;
         end else if (over_cap[target]) begin
            tokens[target]      <= capacity[target];
            wgt_rate_ok[target] <= burst[target] != '0;
         end else begin
            tokens[target]      <= charged[target];
            wgt_rate_ok[target] <= !positive_test[target][TOKEN_BITS];
         end
      end
   end

endmodule
