// ----------------------------------------------------------------------------
// fakeram_256x128.sv
// Simulation model of the 256x128 SRAM macro
// ----------------------------------------------------------------------------

// Read data is defined only after a read access; after a write or an idle
// cycle it is driven unknown, so logic that relies on held data fails in
// four-state simulation.
module fakeram_256x128 (
   output logic [127:0] rd_out,
   input  logic [7:0]  addr_in,
   input  logic        we_in,
   input  logic [127:0] wd_in,
   input  logic        clk,
   input  logic        ce_in
);

   logic [127:0] mem [0:255];

   always_ff @(posedge clk) begin
      if (ce_in && we_in) begin
         mem[addr_in] <= wd_in;
      end
   end

   always_ff @(posedge clk) begin
      if (ce_in && !we_in) begin
         rd_out <= mem[addr_in];
      end else begin
         rd_out <= 'x;
      end
   end

endmodule
