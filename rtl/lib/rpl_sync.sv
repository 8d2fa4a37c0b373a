// ----------------------------------------------------------------------------
// rpl_sync.sv
// Two-flop synchronizer for one bit
// ----------------------------------------------------------------------------

module rpl_sync (
   input  logic clk,
   input  logic rst_n,
   input  logic d,
   output logic q
);

   logic first_stage;

   // The first stage has no reset, so the foreign signal reaches it through no gate.
   always_ff @(posedge clk) begin
      first_stage <= d;
   end

   always_ff @(posedge clk) begin
      if (!rst_n) begin
         q <= 1'b0;
      end else begin
         q <= first_stage;
      end
   end

endmodule
