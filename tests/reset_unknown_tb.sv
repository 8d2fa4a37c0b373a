// ----------------------------------------------------------------------------
// reset_unknown_tb.sv
// Control outputs known after each reset, four-state
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_unknown_tb;

   // ==========================================================================
   // Settings
   // ==========================================================================

   localparam real CORE_PERIOD_NS = 0.901;
   localparam real CTRL_PERIOD_NS = 4.0;

   // Edges of a reset's own clock after its release before the outputs of
   // that domain are judged: two synchronizer stages, the band and channel
   // stages and the slice's local reset register, with margin.
   localparam int SETTLE_CYCLES = 8;

   int core_reset_cycles;
   int ctrl_reset_cycles;
   int run_cycles;

   // ==========================================================================
   // Design under test
   // ==========================================================================

   logic          core_clk = 1'b0;
   logic          ctrl_clk = 1'b0;
   logic          core_rst_n;
   logic          ctrl_rst_n;

   logic [7:0]    ing_ready;
   logic [7:0]    egr_valid;
   logic [2047:0] egr_data;
   logic [7:0]    egr_sop;
   logic [7:0]    egr_eop;
   logic [39:0]   egr_empty;
   logic [39:0]   egr_func;
   logic [7:0]    egr_mirror;
   logic          reg_ack;
   logic [31:0]   reg_rdata;
   logic [35:0]   scan_out;

   narooma_rpl dut (
      .core_clk       (core_clk),
      .ctrl_clk       (ctrl_clk),
      .core_rst_n     (core_rst_n),
      .ctrl_rst_n     (ctrl_rst_n),
      .scan_en        (1'b0),
      .test_mode      (1'b0),
      .scan_in        (36'd0),
      .scan_out       (scan_out),
      .ing_valid      (8'd0),
      .ing_ready      (ing_ready),
      .ing_data       (2048'd0),
      .ing_sop        (8'd0),
      .ing_eop        (8'd0),
      .ing_empty      (40'd0),
      .ing_src_func   (40'd0),
      .ing_vlan_class (16'd0),
      .ing_dest_func  (40'd0),
      .egr_valid      (egr_valid),
      .egr_ready      (8'hff),
      .egr_data       (egr_data),
      .egr_sop        (egr_sop),
      .egr_eop        (egr_eop),
      .egr_empty      (egr_empty),
      .egr_func       (egr_func),
      .egr_mirror     (egr_mirror),
      .reg_req        (1'b0),
      .reg_ack        (reg_ack),
      .reg_write      (1'b0),
      .reg_addr       (16'd0),
      .reg_wdata      (32'd0),
      .reg_rdata      (reg_rdata)
   );

   always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
   always #(CTRL_PERIOD_NS / 2) ctrl_clk = ~ctrl_clk;

   // ==========================================================================
   // Judged windows
   // ==========================================================================

   // A domain is judged from SETTLE_CYCLES of its clock after its reset is
   // first released, and from then on, through the later resets too.
   int  core_released = -1;
   int  ctrl_released = -1;
   int  core_edges    = 0;
   int  ctrl_edges    = 0;

   always @(posedge core_clk) begin
      core_edges++;
      if (core_rst_n === 1'b1 && core_released < 0) core_released = core_edges;
   end

   always @(posedge ctrl_clk) begin
      ctrl_edges++;
      if (ctrl_rst_n === 1'b1 && ctrl_released < 0) ctrl_released = ctrl_edges;
   end

   wire core_judged = core_released >= 0 && core_edges >= core_released + SETTLE_CYCLES;
   wire ctrl_judged = ctrl_released >= 0 && ctrl_edges >= ctrl_released + SETTLE_CYCLES;

   // ==========================================================================
   // Unknown counts, sampled ahead of each rising edge
   // ==========================================================================

   localparam int SIGNALS = 9;
   string names [SIGNALS] = '{"ing_ready", "egr_valid", "egr_sop", "egr_eop", "egr_func",
                              "egr_mirror", "egr_empty", "scan_out", "reg_ack"};
   int    judged  [SIGNALS];
   int    unknown [SIGNALS];

   function automatic void judge(int index, logic [63:0] value, bit active, string clock);
      if (!active) return;
      judged[index]++;
      if ($isunknown(value)) begin
         if (unknown[index] < 3) $display("UNKNOWN %s %s at %t: %b", names[index], clock, $realtime, value);
         unknown[index]++;
      end
   endfunction

   always @(negedge core_clk) begin
      judge(0, 64'(ing_ready),  core_judged, "core_clk");
      judge(1, 64'(egr_valid),  core_judged, "core_clk");
      judge(2, 64'(egr_sop),    core_judged, "core_clk");
      judge(3, 64'(egr_eop),    core_judged, "core_clk");
      judge(4, 64'(egr_func),   core_judged, "core_clk");
      judge(5, 64'(egr_mirror), core_judged, "core_clk");
      judge(6, 64'(egr_empty),  core_judged, "core_clk");
      judge(7, 64'(scan_out),   core_judged && ctrl_judged, "core_clk");
   end

   always @(negedge ctrl_clk) begin
      judge(8, 64'(reg_ack), ctrl_judged, "ctrl_clk");
   end

   // ==========================================================================
   // Reset schedule
   // ==========================================================================

   // Both resets from power-up, then the core reset alone, then the control
   // reset alone. A length of 0 leaves that reset never asserted.
   task automatic core_reset(int cycles);
      if (cycles == 0) return;
      @(negedge core_clk) core_rst_n = 1'b0;
      repeat (cycles) @(negedge core_clk);
      core_rst_n = 1'b1;
   endtask

   task automatic ctrl_reset(int cycles);
      if (cycles == 0) return;
      @(negedge ctrl_clk) ctrl_rst_n = 1'b0;
      repeat (cycles) @(negedge ctrl_clk);
      ctrl_rst_n = 1'b1;
   endtask

   initial begin
      $timeformat(-9, 3, " ns", 0);
      if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) core_reset_cycles = 40;
      if (!$value$plusargs("ctrl_reset_cycles=%d", ctrl_reset_cycles)) ctrl_reset_cycles = 10;
      if (!$value$plusargs("run_cycles=%d", run_cycles)) run_cycles = 300;
      core_rst_n = core_reset_cycles == 0 ? 1'b1 : 1'b0;
      ctrl_rst_n = ctrl_reset_cycles == 0 ? 1'b1 : 1'b0;

      fork
         begin
            repeat (core_reset_cycles) @(negedge core_clk);
            core_rst_n = 1'b1;
         end
         begin
            repeat (ctrl_reset_cycles) @(negedge ctrl_clk);
            ctrl_rst_n = 1'b1;
         end
      join
      repeat (run_cycles) @(negedge core_clk);

      core_reset(core_reset_cycles);
      repeat (run_cycles) @(negedge core_clk);

      ctrl_reset(ctrl_reset_cycles);
      repeat (run_cycles) @(negedge core_clk);

      for (int index = 0; index < SIGNALS; index++) begin
         $display("RESET_UNKNOWN %s judged %0d unknown %0d", names[index], judged[index], unknown[index]);
      end
      $display("RESET_UNKNOWN DONE");
      $finish;
   end

endmodule
