// ----------------------------------------------------------------------------
// narooma_rpl_tb.sv
// Self-checking testbench of the replication arbiter
// ----------------------------------------------------------------------------

module narooma_rpl_tb;

   import rpl_model_pkg::*;

   // ==========================================================================
   // Settings
   // ==========================================================================

   localparam int CTRL_PERIOD_PS   = 4000;
   localparam int CORE_RESET_MIN   = 32;
   localparam int CTRL_RESET_MIN   = 8;
   localparam int CLEAR_CYCLES_MIN = LOOKUP_DEPTH;

   // Edges after a reset is asserted before its ports must be quiet. The
   // synchronizer asserts at once, but the core reset reaches the slices
   // through register stages, and the transfers taken meanwhile are lost
   // with the reset.
   localparam int RESET_GRACE      = 4;

   // Core cycles after core_rst_n falls in which a reg_ack may still rise
   // for an access that the control port had already seen acknowledged.
   localparam int CORE_ACK_GRACE   = 14;

   localparam int HANG_CYCLES      = 8000;

   // Segments that the egress register and its six-entry skid buffer take
   // while egr_ready is held low. The reader stops behind them.
   localparam int EGRESS_DEPTH     = 7;

   string       test_name;
   int          seed;
   real         period_ns;
   int          core_high_ps;
   int          core_low_ps;
   longint      cycle_limit;
   rpl_random   rng;
   rpl_top_model top;

   // ==========================================================================
   // Design under test
   // ==========================================================================

   logic          core_clk;
   logic          ctrl_clk;
   logic          core_rst_n;
   logic          ctrl_rst_n;
   logic          scan_en;
   logic          test_mode;
   logic [35:0]   scan_in;
   logic [35:0]   scan_out;

   logic [7:0]    ing_valid;
   logic [7:0]    ing_ready;
   logic [2047:0] ing_data;
   logic [7:0]    ing_sop;
   logic [7:0]    ing_eop;
   logic [39:0]   ing_empty;
   logic [39:0]   ing_src_func;
   logic [15:0]   ing_vlan_class;
   logic [39:0]   ing_dest_func;

   logic [7:0]    egr_valid;
   logic [7:0]    egr_ready;
   logic [2047:0] egr_data;
   logic [7:0]    egr_sop;
   logic [7:0]    egr_eop;
   logic [39:0]   egr_empty;
   logic [39:0]   egr_func;
   logic [7:0]    egr_mirror;

   logic          reg_req;
   logic          reg_ack;
   logic          reg_write;
   logic [15:0]   reg_addr;
   logic [31:0]   reg_wdata;
   logic [31:0]   reg_rdata;

   narooma_rpl dut (
      .core_clk       (core_clk),
      .ctrl_clk       (ctrl_clk),
      .core_rst_n     (core_rst_n),
      .ctrl_rst_n     (ctrl_rst_n),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_in        (scan_in),
      .scan_out       (scan_out),
      .ing_valid      (ing_valid),
      .ing_ready      (ing_ready),
      .ing_data       (ing_data),
      .ing_sop        (ing_sop),
      .ing_eop        (ing_eop),
      .ing_empty      (ing_empty),
      .ing_src_func   (ing_src_func),
      .ing_vlan_class (ing_vlan_class),
      .ing_dest_func  (ing_dest_func),
      .egr_valid      (egr_valid),
      .egr_ready      (egr_ready),
      .egr_data       (egr_data),
      .egr_sop        (egr_sop),
      .egr_eop        (egr_eop),
      .egr_empty      (egr_empty),
      .egr_func       (egr_func),
      .egr_mirror     (egr_mirror),
      .reg_req        (reg_req),
      .reg_ack        (reg_ack),
      .reg_write      (reg_write),
      .reg_addr       (reg_addr),
      .reg_wdata      (reg_wdata),
      .reg_rdata      (reg_rdata)
   );

   // ==========================================================================
   // Clocks
   // ==========================================================================

   initial begin
      core_clk = 0;
      ctrl_clk = 0;
      if (!$value$plusargs("period_ns=%f", period_ns)) begin
         period_ns = 0.901;
      end
      core_high_ps = int'(period_ns * 500.0);
      core_low_ps  = int'(period_ns * 1000.0) - core_high_ps;
   end

   always begin
      #(core_low_ps * 1ps);
      core_clk = 1;
      #(core_high_ps * 1ps);
      core_clk = 0;
   end

   // The control clock starts off the core edges, to sweep their phase
   initial begin
      #(1337ps);
      forever begin
         ctrl_clk = 1;
         #((CTRL_PERIOD_PS / 2) * 1ps);
         ctrl_clk = 0;
         #((CTRL_PERIOD_PS / 2) * 1ps);
      end
   end

   // ==========================================================================
   // Bench state
   // ==========================================================================

   typedef struct {
      seg_t     data;
      bit       sop;
      bit       eop;
      bit [4:0] empty;
      bit [4:0] src_func;
      bit [1:0] vlan_class;
      bit [4:0] dest_func;
   } wire_seg_t;

   longint    cycle;
   longint    last_activity;

   // Ingress senders
   wire_seg_t send_queue[NUM_SLICES][$];
   bit        drive_valid[NUM_SLICES];
   int        valid_permille[NUM_SLICES];
   longint    accepted_segs[NUM_SLICES];
   longint    accepted_heads[NUM_SLICES];
   bit [31:0] drop_exempt;
   rpl_frame  heads[NUM_SLICES][$];
   bit        keep_heads;
   longint    ingress_stalls[NUM_SLICES];
   longint    word_stalls[NUM_SLICES];

   // Egress sinks
   int        ready_permille[NUM_SLICES];
   bit        drive_ready[NUM_SLICES];
   bit        collecting[NUM_SLICES];
   int        collect_target[NUM_SLICES];
   bit        collect_mirror[NUM_SLICES];
   seg_t      collect_segs[NUM_SLICES][$];
   longint    collect_cycles[NUM_SLICES][$];
   bit        stall_seen[NUM_SLICES];
   logic [255:0] stall_data[NUM_SLICES];
   logic [12:0]  stall_fields[NUM_SLICES];
   longint    egress_segs[NUM_SLICES];
   longint    served_segs[NUM_TARGETS];
   bit        measure_latency;
   bit        record_order;
   int        egress_order[NUM_SLICES][$];
   int        order_segs[NUM_SLICES][$];
   longint    order_sop_cycle[NUM_SLICES][$];
   bit        record_copies;
   rpl_frame  copy_frame[NUM_SLICES][$];
   int        copy_target[NUM_SLICES][$];
   bit        copy_mirror[NUM_SLICES][$];
   seg_t      copy_head[NUM_SLICES][$];
   longint    copy_cycle[NUM_SLICES][$];
   rpl_share_check share_check[NUM_SLICES];

   // Resets as the bench drives them
   bit        core_reset_active;
   longint    core_reset_start;
   longint    core_release_cycle;
   bit        ctrl_reset_active;
   int        ctrl_reset_edges;

   // Register port
   typedef enum {REG_IDLE, REG_WAIT_ACK, REG_WAIT_LOW} reg_state_t;
   reg_state_t reg_state;
   bit         cmd_valid;
   bit         cmd_write;
   bit [15:0]  cmd_addr;
   bit [31:0]  cmd_wdata;
   bit         cmd_done;
   bit         cmd_aborted;
   bit [31:0]  cmd_rdata;
   longint     cmd_req_cycle;
   longint     cmd_ack_cycle;
   bit         ack_before;
   int         ack_count;

   // Port driven by a run directly, with the edges it saw
   bit         reg_direct;
   int         direct_req_edges;
   int         direct_ack_edges;

   // ==========================================================================
   // Core domain: senders, sinks and port rules
   // ==========================================================================

   task automatic ingress_edge(input int s);
      wire_seg_t seg;
      rpl_frame  head;
      rpl_frame  frame;
      bit        quiet;

      quiet = core_reset_active ? (cycle - core_reset_start > RESET_GRACE) :
                                  (cycle - core_release_cycle < CLEAR_CYCLES_MIN);
      if (ing_ready[s] && quiet) begin
         fail($sformatf("slice %0d: ing_ready high %0s (%0d cycles after core_rst_n %0s)", s,
                        core_reset_active ? "during core reset" : "before the lookup clear can have ended",
                        cycle - (core_reset_active ? core_reset_start : core_release_cycle),
                        core_reset_active ? "fell" : "rose"));
      end

      // Segment held off. The slice never counts more frames held than the
      // model, and at most three frames leave in the cycles that ing_ready
      // lags its count. A stall with DESC_DEPTH to HELD_LIMIT - 4 frames held
      // is therefore the word check's, not the frames-held limit's.
      if (drive_valid[s] && !ing_ready[s] && !core_reset_active) begin
         ingress_stalls[s]++;
         if (top.slices[s].frames.size() inside {[DESC_DEPTH : HELD_LIMIT - 4]}) begin
            word_stalls[s]++;
         end
      end

      if (drive_valid[s] && ing_ready[s]) begin
         seg           = send_queue[s][0];
         last_activity = cycle;
         if (!core_reset_active) begin
            head = top.slices[s].ingress_segment(seg.data, seg.sop, seg.eop, int'(seg.empty), seg.src_func,
                                                  seg.vlan_class, seg.dest_func, cycle,
                                                  top.droppable_targets() & ~drop_exempt);
            accepted_segs[s]++;
            if (share_check[s] != null && top.slices[s].frames.size() > 0) begin
               frame = top.slices[s].frames[$];
               if (frame.closed && frame.eop_cycle == cycle && frame.seq < share_check[s].frame_eop.size()) begin
                  share_check[s].frame_eop[frame.seq] = cycle;
               end
            end
            if (head != null) begin
               accepted_heads[s]++;
               if (keep_heads) begin
                  heads[s].push_back(head);
               end
            end
         end
         void'(send_queue[s].pop_front());
         drive_valid[s] = 0;
      end

      if (!drive_valid[s] && send_queue[s].size() > 0 && rng.chance(valid_permille[s])) begin
         drive_valid[s] = 1;
      end

      if (drive_valid[s]) begin
         seg = send_queue[s][0];
      end else begin
         seg.data       = rng.segment();
         seg.sop        = rng.chance(500);
         seg.eop        = rng.chance(500);
         seg.empty      = 5'(rng.range(0, 31));
         seg.src_func   = 5'(rng.range(0, 31));
         seg.vlan_class = 2'(rng.range(0, 3));
         seg.dest_func  = 5'(rng.range(0, 31));
      end
      ing_valid[s]              <= drive_valid[s];
      ing_data[256*s +: 256]    <= seg.data;
      ing_sop[s]                <= seg.sop;
      ing_eop[s]                <= seg.eop;
      ing_empty[5*s +: 5]       <= seg.empty;
      ing_src_func[5*s +: 5]    <= seg.src_func;
      ing_vlan_class[2*s +: 2]  <= seg.vlan_class;
      ing_dest_func[5*s +: 5]   <= seg.dest_func;
   endtask

   function automatic void copy_done(int s, rpl_frame frame, int target, bit mirror, longint sop_cycle);
      served_segs[target] += frame.segments();
      if (record_order && !mirror) begin
         egress_order[s].push_back(target);
         order_segs[s].push_back(frame.segments());
         order_sop_cycle[s].push_back(sop_cycle);
      end
      if (share_check[s] != null && !mirror) begin
         share_check[s].pick(frame.seq, sop_cycle);
      end
   endfunction

   // Every copy seen at egress, matched or not
   function automatic void record_copy(int s, rpl_frame frame);
      copy_frame[s].push_back(frame);
      copy_target[s].push_back(collect_target[s]);
      copy_mirror[s].push_back(collect_mirror[s]);
      copy_head[s].push_back(collect_segs[s][0]);
      copy_cycle[s].push_back(collect_cycles[s][0]);
   endfunction

   function automatic void clear_copies();
      for (int s = 0; s < NUM_SLICES; s++) begin
         copy_frame[s].delete();
         copy_target[s].delete();
         copy_mirror[s].delete();
         copy_head[s].delete();
         copy_cycle[s].delete();
      end
   endfunction

   task automatic egress_edge(input int s);
      logic [12:0] fields;
      rpl_frame    frame;
      bit          quiet;

      fields = {egr_sop[s], egr_eop[s], egr_empty[5*s +: 5], egr_func[5*s +: 5], egr_mirror[s]};
      quiet  = core_reset_active && (cycle - core_reset_start > RESET_GRACE);

      if (egr_valid[s] && quiet) begin
         fail($sformatf("slice %0d: egr_valid high during core reset (%0d cycles after core_rst_n fell)", s,
                        cycle - core_reset_start));
      end
      if (stall_seen[s] && !core_reset_active) begin
         if (!egr_valid[s] || egr_data[256*s +: 256] != stall_data[s] || fields != stall_fields[s]) begin
            fail($sformatf("slice %0d: egress outputs changed while egr_ready was low", s));
         end
      end

      if (egr_valid[s] && drive_ready[s] && !core_reset_active) begin
         last_activity = cycle;
         egress_segs[s]++;
         if (!collecting[s]) begin
            if (!egr_sop[s]) begin
               fail($sformatf("slice %0d: egress segment outside a copy (no sop)", s));
            end
            collecting[s]     = 1;
            collect_target[s] = int'(egr_func[5*s +: 5]);
            collect_mirror[s] = egr_mirror[s];
            collect_segs[s].delete();
            collect_cycles[s].delete();
         end else begin
            if (egr_sop[s]) begin
               fail($sformatf("slice %0d: sop inside a copy to target %0d", s, collect_target[s]));
            end
            if (int'(egr_func[5*s +: 5]) != collect_target[s] || egr_mirror[s] != collect_mirror[s]) begin
               fail($sformatf("slice %0d: egr_func or egr_mirror changed inside a copy", s));
            end
         end
         collect_segs[s].push_back(egr_data[256*s +: 256]);
         collect_cycles[s].push_back(cycle);
         if (collect_segs[s].size() > MAX_FRAME_SEGS + 1) begin
            fail($sformatf("slice %0d: copy to target %0d longer than %0d segments", s, collect_target[s],
                           MAX_FRAME_SEGS + 1));
            collecting[s] = 0;
         end else if (egr_eop[s]) begin
            frame = top.slices[s].egress_copy(collect_target[s], collect_mirror[s], collect_segs[s],
                                              int'(egr_empty[5*s +: 5]), collect_cycles[s], measure_latency);
            if (frame != null) begin
               copy_done(s, frame, collect_target[s], collect_mirror[s], collect_cycles[s][0]);
            end
            if (record_copies) begin
               record_copy(s, frame);
            end
            top.slices[s].retire();
            collecting[s] = 0;
         end
      end

      stall_seen[s]   = egr_valid[s] && !drive_ready[s] && !core_reset_active;
      stall_data[s]   = egr_data[256*s +: 256];
      stall_fields[s] = fields;

      drive_ready[s] = rng.chance(ready_permille[s]);
      egr_ready[s]  <= drive_ready[s];
   endtask

   always @(posedge core_clk) begin
      now_cycle = cycle;
      for (int s = 0; s < NUM_SLICES; s++) begin
         ingress_edge(s);
         egress_edge(s);
      end
      if (cycle > cycle_limit) begin
         fail($sformatf("watchdog: run %s passed its limit of %0d cycles", test_name, cycle_limit));
         report_pending();
         $display("BENCH FAIL");
         $finish;
      end
      if (cycle - last_activity > HANG_CYCLES) begin
         fail($sformatf("watchdog: no transfer at any port for %0d cycles", HANG_CYCLES));
         report_pending();
         $display("BENCH FAIL");
         $finish;
      end
      cycle = cycle + 1;
   end

   // ==========================================================================
   // Control domain: register port
   // ==========================================================================

   always @(posedge ctrl_clk) begin
      if (ctrl_reset_active) begin
         ctrl_reset_edges++;
      end
      if (reg_ack && ctrl_reset_active && ctrl_reset_edges > RESET_GRACE) begin
         fail("reg_ack high during control reset");
      end
      if (reg_ack && !ack_before) begin
         if (reg_state != REG_WAIT_ACK && !reg_direct) begin
            fail($sformatf("reg_ack rose with no request outstanding (last address %04h)", cmd_addr));
         end
         if (core_reset_active && cycle - core_reset_start > CORE_ACK_GRACE) begin
            fail($sformatf("reg_ack rose during core reset (address %04h)", cmd_addr));
         end
      end
      ack_before = reg_ack;
      if (reg_direct) begin
         direct_req_edges += int'(reg_req);
         direct_ack_edges += int'(reg_ack);
      end

      case (reg_state)
         REG_IDLE: begin
            if (reg_direct) begin
               // Inputs left as the run drives them
            end else if (cmd_valid && !ctrl_reset_active) begin
               reg_req       <= 1;
               reg_write     <= cmd_write;
               reg_addr      <= cmd_addr;
               reg_wdata     <= cmd_wdata;
               cmd_req_cycle  = cycle;
               ack_count      = 0;
               reg_state      = REG_WAIT_ACK;
            end else begin
               reg_req       <= 0;
               reg_write     <= rng.chance(500);
               reg_addr      <= 16'(rng.range(0, 65535));
               reg_wdata     <= 32'(rng.next());
            end
         end
         REG_WAIT_ACK: begin
            if (ctrl_reset_active) begin
               reg_req    <= 0;
               cmd_aborted = 1;
               cmd_done    = 1;
               cmd_valid   = 0;
               reg_state   = REG_IDLE;
            end else if (reg_ack) begin
               cmd_rdata     = reg_rdata;
               cmd_ack_cycle = cycle;
               ack_count++;
               last_activity = cycle;
               reg_req      <= 0;
               reg_state     = REG_WAIT_LOW;
            end
         end
         REG_WAIT_LOW: begin
            if (!reg_ack || ctrl_reset_active) begin
               cmd_done  = 1;
               cmd_valid = 0;
               reg_state = REG_IDLE;
            end
         end
      endcase
   end

   // ==========================================================================
   // Register tasks
   // ==========================================================================

   task automatic reg_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                             output bit [31:0] rdata, output bit aborted);
      cmd_write   = write;
      cmd_addr    = addr;
      cmd_wdata   = wdata;
      cmd_done    = 0;
      cmd_aborted = 0;
      cmd_valid   = 1;
      while (!cmd_done) begin
         @(negedge ctrl_clk);
      end
      rdata   = cmd_rdata;
      aborted = cmd_aborted;
   endtask

   task automatic reg_write_model(input bit [15:0] addr, input bit [31:0] data);
      bit [31:0] rdata;
      bit        aborted;
      reg_access(1, addr, data, rdata, aborted);
      if (aborted) begin
         fail($sformatf("write of %04h abandoned", addr));
      end
      top.write(addr, data);
   endtask

   task automatic reg_read_raw(input bit [15:0] addr, output bit [31:0] data);
      bit aborted;
      reg_access(0, addr, '0, data, aborted);
      if (aborted) begin
         fail($sformatf("read of %04h abandoned", addr));
      end
      top.read_done(addr, data);
   endtask

   // Read and compare where the model fixes the value
   task automatic reg_check(input bit [15:0] addr);
      bit [31:0] data;
      bit [31:0] expected;
      bit        exact;
      expected = top.read_value(addr, exact);
      reg_read_raw(addr, data);
      if (exact && data !== expected) begin
         fail($sformatf("register %04h read %08h, expected %08h", addr, data, expected));
      end
   endtask

   task automatic reg_expect(input bit [15:0] addr, input bit [31:0] expected, input string what);
      bit [31:0] data;
      reg_read_raw(addr, data);
      if (data !== expected) begin
         fail($sformatf("%s: register %04h read %08h, expected %08h", what, addr, data, expected));
      end
   endtask

   task automatic program_lookup(input int slice_mask, input int entry, input bit [31:0] mask,
                                 input bit [31:0] tag_word);
      reg_write_model(ADDR_DATA_LO, mask);
      reg_write_model(ADDR_DATA_HI, tag_word);
      for (int s = 0; s < NUM_SLICES; s++) begin
         if (slice_mask[s]) begin
            reg_write_model(slice_address(s, entry), 32'h0);
         end
      end
   endtask

   task automatic wait_status_ready(input int limit_cycles);
      bit [31:0] status;
      longint    start;
      start  = cycle;
      status = 0;
      while (status != 32'hFF) begin
         reg_read_raw(ADDR_STATUS, status);
         if (status != 32'hFF && cycle - start > limit_cycles) begin
            fail($sformatf("STATUS %08h, not FF, %0d cycles after reset", status, cycle - start));
            return;
         end
         if ((status & ~32'hFF) != 0) begin
            fail($sformatf("STATUS %08h has bits above 7", status));
         end
      end
   endtask

   // Counters of every slice, with the slice idle
   task automatic check_counters(input int slice_mask);
      bit [31:0] data;
      for (int s = 0; s < NUM_SLICES; s++) begin
         if (slice_mask[s]) begin
            reg_read_raw(slice_address(s, CNT_FRAMES), data);
            if (data != top.slices[s].cnt_frames) begin
               fail($sformatf("slice %0d CNT_FRAMES %0d, expected %0d", s, data, top.slices[s].cnt_frames));
            end
            reg_read_raw(slice_address(s, CNT_COPIES), data);
            if (data != top.slices[s].cnt_copies) begin
               fail($sformatf("slice %0d CNT_COPIES %0d, expected %0d", s, data, top.slices[s].cnt_copies));
            end
            reg_read_raw(slice_address(s, CNT_DROPS), data);
            if (data != top.slices[s].cnt_drops) begin
               fail($sformatf("slice %0d CNT_DROPS %0d, expected %0d", s, data, top.slices[s].cnt_drops));
            end
            reg_read_raw(slice_address(s, CNT_DISCARDS), data);
            if (data != top.slices[s].cnt_discards) begin
               fail($sformatf("slice %0d CNT_DISCARDS %0d, expected %0d", s, data, top.slices[s].cnt_discards));
            end
            reg_read_raw(slice_address(s, SLICE_STATUS), data);
            if (data != 32'h1) begin
               fail($sformatf("slice %0d SLICE_STATUS %08h with the slice idle, expected 00000001", s, data));
            end
         end
      end
   endtask

   task automatic check_occupancy_zero(input bit [31:0] targets);
      for (int t = 0; t < NUM_TARGETS; t++) begin
         if (targets[t]) begin
            reg_expect(ADDR_OCCUPANCY + 16'(t), 0, "occupancy with every slice idle");
         end
      end
   endtask

   // ==========================================================================
   // Resets
   // ==========================================================================

   function automatic void flush_core();
      top.reset();
      for (int s = 0; s < NUM_SLICES; s++) begin
         collecting[s] = 0;
         stall_seen[s] = 0;
         heads[s].delete();
      end
   endfunction

   task automatic core_reset_assert();
      core_rst_n        = 0;
      core_reset_active = 1;
      core_reset_start  = cycle;
      flush_core();
   endtask

   task automatic core_reset_release();
      core_rst_n         = 1;
      core_reset_active  = 0;
      core_release_cycle = cycle;
   endtask

   task automatic core_reset_pulse(input int length);
      @(negedge core_clk);
      core_reset_assert();
      repeat (length) @(posedge core_clk);
      @(negedge core_clk);
      core_reset_release();
   endtask

   task automatic ctrl_reset_assert();
      ctrl_rst_n        = 0;
      ctrl_reset_active = 1;
      ctrl_reset_edges  = 0;
   endtask

   task automatic ctrl_reset_release();
      ctrl_rst_n        = 1;
      ctrl_reset_active = 0;
   endtask

   task automatic ctrl_reset_pulse(input int length);
      ctrl_reset_assert();
      repeat (length) @(posedge ctrl_clk);
      @(negedge ctrl_clk);
      ctrl_reset_release();
   endtask

   task automatic bring_up(input int core_length, input int ctrl_length);
      fork
         begin
            @(negedge core_clk);
            core_reset_assert();
            repeat (core_length) @(posedge core_clk);
            @(negedge core_clk);
            core_reset_release();
         end
         ctrl_reset_pulse(ctrl_length);
      join
      reg_expect(ADDR_ID, ID_VALUE, "ID");
      wait_status_ready(4000);
   endtask

   // ==========================================================================
   // Traffic
   // ==========================================================================

   function automatic void queue_frame(int s, int src_func, int vlan_class, int dest_func, int length);
      wire_seg_t seg;
      int        segs;
      segs = (length + SEG_BYTES - 1) / SEG_BYTES;
      for (int k = 0; k < segs; k++) begin
         seg.data       = rng.segment();
         seg.sop        = k == 0;
         seg.eop        = k == segs - 1;
         seg.empty      = seg.eop ? 5'(SEG_BYTES * segs - length) : 5'(rng.range(0, 31));
         seg.src_func   = seg.sop ? 5'(src_func) : 5'(rng.range(0, 31));
         seg.vlan_class = seg.sop ? 2'(vlan_class) : 2'(rng.range(0, 3));
         seg.dest_func  = seg.sop ? 5'(dest_func) : 5'(rng.range(0, 31));
         send_queue[s].push_back(seg);
      end
   endfunction

   // Segments after the last full frame, with no sop, as a sender cut by a
   // core reset resends them
   function automatic void queue_tail(int s, int segs, bit with_eop);
      wire_seg_t seg;
      for (int k = 0; k < segs; k++) begin
         seg.data       = rng.segment();
         seg.sop        = 0;
         seg.eop        = with_eop && k == segs - 1;
         seg.empty      = 5'(rng.range(0, 31));
         seg.src_func   = 5'(rng.range(0, 31));
         seg.vlan_class = 2'(rng.range(0, 3));
         seg.dest_func  = 5'(rng.range(0, 31));
         send_queue[s].push_back(seg);
      end
   endfunction

   function automatic int random_length(int short_permille, int jumbo_permille);
      int pick;
      pick = rng.range(0, 999);
      if (pick < short_permille) begin
         return rng.range(64, 128);
      end else if (pick < short_permille + jumbo_permille) begin
         return rng.range(1519, 9216);
      end
      return rng.range(64, 1518);
   endfunction

   function automatic int queued_segs(int s);
      return send_queue[s].size();
   endfunction

   function automatic bit slices_idle();
      for (int s = 0; s < NUM_SLICES; s++) begin
         if (send_queue[s].size() > 0 || drive_valid[s] || collecting[s] ||
             top.slices[s].pending_copies() > 0) begin
            return 0;
         end
      end
      return 1;
   endfunction

   task automatic wait_cycles(input int count);
      repeat (count) @(posedge core_clk);
   endtask

   task automatic wait_until(input longint when);
      while (cycle < when) begin
         @(posedge core_clk);
      end
   endtask

   // Every sender empty and every expected copy out, then a quiet spell
   task automatic drain(input int limit_cycles);
      longint start;
      start = cycle;
      while (!slices_idle()) begin
         @(posedge core_clk);
         if (cycle - start > limit_cycles) begin
            fail($sformatf("traffic did not drain within %0d cycles", limit_cycles));
            report_pending();
            return;
         end
      end
      wait_cycles(24);
   endtask

   function automatic void report_pending();
      for (int s = 0; s < NUM_SLICES; s++) begin
         if (send_queue[s].size() > 0 || top.slices[s].pending_copies() > 0) begin
            $display("  slice %0d: %0d segments unsent, %0d copies outstanding, %0d frames accepted",
                     s, send_queue[s].size(), top.slices[s].pending_copies(), accepted_heads[s]);
            for (int t = 0; t < NUM_TARGETS; t++) begin
               if (top.slices[s].awaited[t].size() > 0) begin
                  $display("    target %0d first expected: %s", t, top.slices[s].awaited[t][0].name());
               end
            end
         end
      end
   endfunction

   function automatic void set_ready(int permille);
      for (int s = 0; s < NUM_SLICES; s++) begin
         ready_permille[s] = permille;
      end
   endfunction

   function automatic void set_valid(int permille);
      for (int s = 0; s < NUM_SLICES; s++) begin
         valid_permille[s] = permille;
      end
   endfunction

   function automatic int permille(longint part, longint whole);
      if (whole <= 0) begin
         return 0;
      end
      return int'((part * 1000 + whole / 2) / whole);
   endfunction

   task automatic finish_run();
      for (int s = 0; s < NUM_SLICES; s++) begin
         top.slices[s].finish();
      end
      if (fail_count == 0) begin
         $display("BENCH PASS");
      end else begin
         $display("BENCH FAIL %0d mismatches in run %s", fail_count, test_name);
         $display("BENCH FAIL");
      end
      $finish;
   endtask

   // ==========================================================================
   // Run: workload
   // ==========================================================================

   // Line rate with normal copies of mixed lengths, then copy rate with one
   // extra copy of every 1,514-byte frame, each over a window in steady state.
   //
   // Line rate: normal copies are read cut-through, so the ring never fills
   // and holds only the frames in flight, and no head waits for room. The
   // window opens 300 cycles after the senders start, past the longest
   // frame, and counts the segments taken at ingress over 2,500 cycles.
   //
   // Copy rate: the ring fills in about 1,500 cycles, because ingress takes
   // one segment per cycle while the frames leave at one segment per two.
   // From then on the slice takes frames as fast as they leave, but the heads
   // that wait for room come in bursts as the oldest frames leave, so a count
   // at ingress depends on where the window cuts the bursts (up to a frame in
   // 3,000 cycles, about 16 per mille). The copies leave evenly, so the rate
   // is counted at egress and scaled by the ingress segments per egress
   // segment, 48 / (48 + 48) for a 1,514-byte frame and its 1,530-byte
   // tagged copy. The window opens 2,200 cycles after the senders start and
   // spans 3,000 cycles. Every sender must still hold frames at its end.
   task automatic run_workload();
      localparam int LINE_WARMUP = 300;
      localparam int LINE_CYCLES = 2500;
      localparam int COPY_WARMUP = 2200;
      localparam int COPY_CYCLES = 3000;
      localparam int COPY_BYTES  = 1514;
      localparam int FRAME_SEGS  = (COPY_BYTES + SEG_BYTES - 1) / SEG_BYTES;
      localparam int TAGGED_SEGS = (COPY_BYTES + TAG_BYTES + SEG_BYTES - 1) / SEG_BYTES;
      longint start;
      longint sent[NUM_SLICES];
      int     line_rate;
      int     copy_rate;
      int     rate;

      bring_up(64, 16);
      for (int s = 0; s < NUM_SLICES; s++) begin
         program_lookup(8'h01 << s, lookup_index(2, 1), 32'h1 << (8 + s), 32'hC0DE_0000 | s);
      end

      // Line rate
      set_ready(1000);
      set_valid(1000);
      for (int s = 0; s < NUM_SLICES; s++) begin
         while (queued_segs(s) < LINE_WARMUP + LINE_CYCLES + 600) begin
            queue_frame(s, 1, rng.range(0, 1) * 2, 16 + s, random_length(300, 60));
         end
      end
      start = cycle;
      wait_until(start + LINE_WARMUP);
      foreach (sent[s]) sent[s] = accepted_segs[s];
      wait_until(start + LINE_WARMUP + LINE_CYCLES);
      line_rate = 1000;
      for (int s = 0; s < NUM_SLICES; s++) begin
         rate = permille(accepted_segs[s] - sent[s], LINE_CYCLES);
         $display("slice %0d line rate %0d permille", s, rate);
         if (rate < line_rate) line_rate = rate;
         if (send_queue[s].size() == 0) begin
            fail($sformatf("slice %0d sender ran dry inside the line-rate window", s));
         end
      end
      $display("FIGURE line_rate_permille %0d", line_rate);
      if (line_rate < 1000) begin
         fail($sformatf("line rate %0d permille, below one segment per cycle", line_rate));
      end
      drain(20000);

      // Copy rate
      for (int s = 0; s < NUM_SLICES; s++) begin
         while (queued_segs(s) < (COPY_WARMUP + COPY_CYCLES) / 2 + 1200) begin
            queue_frame(s, 2, 1, s, COPY_BYTES);
         end
      end
      start = cycle;
      wait_until(start + COPY_WARMUP);
      foreach (sent[s]) sent[s] = egress_segs[s];
      wait_until(start + COPY_WARMUP + COPY_CYCLES);
      copy_rate = 1000;
      for (int s = 0; s < NUM_SLICES; s++) begin
         rate = permille((egress_segs[s] - sent[s]) * FRAME_SEGS, longint'(COPY_CYCLES) * (FRAME_SEGS + TAGGED_SEGS));
         $display("slice %0d copy rate %0d permille, egress %0d permille", s, rate,
                  permille(egress_segs[s] - sent[s], COPY_CYCLES));
         if (rate < copy_rate) copy_rate = rate;
         if (send_queue[s].size() == 0) begin
            fail($sformatf("slice %0d sender ran dry inside the copy-rate window", s));
         end
      end
      $display("FIGURE copy_rate_permille %0d", copy_rate);
      if (copy_rate < 500) begin
         fail($sformatf("copy rate %0d permille, below one segment every two cycles", copy_rate));
      end
      drain(20000);

      check_counters(8'hFF);
      check_occupancy_zero(32'h00FF_00FF);
      finish_run();
   endtask

   // ==========================================================================
   // Run: latency
   // ==========================================================================

   // One frame at a time on every slice, so no copy meets contention
   task automatic latency_round(input int length, input int vlan_class, input int idle_cycles);
      for (int s = 0; s < NUM_SLICES; s++) begin
         queue_frame(s, 3, vlan_class, s, length);
      end
      drain(4000);
      wait_cycles(idle_cycles);
   endtask

   // Head latency of the first frame after reset, which every later frame
   // after an idle spell must repeat
   task automatic take_plan(output int plan[NUM_SLICES]);
      for (int s = 0; s < NUM_SLICES; s++) begin
         plan[s] = -1;
         if (top.slices[s].head_latency.size() == 0) begin
            fail($sformatf("slice %0d: no head latency measured for the first frame after reset", s));
         end else begin
            plan[s] = top.slices[s].head_latency[0];
         end
         top.slices[s].head_latency.delete();
      end
   endtask

   function automatic void check_plan(int plan[NUM_SLICES], string what);
      for (int s = 0; s < NUM_SLICES; s++) begin
         foreach (top.slices[s].head_latency[i]) begin
            if (top.slices[s].head_latency[i] != plan[s]) begin
               fail($sformatf("slice %0d: head of a normal copy %0s after %0d cycles, the first frame after reset took %0d",
                              s, what, top.slices[s].head_latency[i], plan[s]));
            end
         end
         top.slices[s].head_latency.delete();
      end
   endfunction

   task automatic run_latency();
      int lengths[9] = '{64, 65, 32, 33, 1514, 96, 9216, 8000, 200};
      int gapped[4]  = '{2000, 700, 300, 1514};
      int latency;
      int plan[NUM_SLICES];

      bring_up(64, 16);
      set_ready(1000);
      set_valid(1000);
      measure_latency = 1;
      program_lookup(8'hFF, lookup_index(3, 1), 32'h0300_0000, 32'hD00D_0001);
      program_lookup(8'hFF, lookup_index(3, 2), 32'h5500_0000, 32'hD00D_0002);

      // First frame after reset, with no copy before it
      latency_round(64, 0, 20);
      take_plan(plan);
      foreach (lengths[i]) begin
         latency_round(lengths[i], 0, 8);
         latency_round(lengths[i], 1, 8);
         latency_round(lengths[i], 2, 8);
         check_plan(plan, $sformatf("after an idle spell behind a %0d-byte frame", lengths[i]));
      end

      // After an idle spell
      wait_cycles(600);
      latency_round(1514, 1, 8);
      wait_cycles(400);
      latency_round(64, 0, 8);
      check_plan(plan, "after a long idle spell");

      // Frames that arrive slower than egress, so every copy catches up
      // with its writer, normal and tagged
      measure_latency = 0;
      set_valid(450);
      foreach (gapped[i]) begin
         latency_round(gapped[i], 0, 8);
         latency_round(gapped[i], 1, 8);
      end
      set_valid(1000);
      measure_latency = 1;

      // First frame after a core reset
      core_reset_pulse(CORE_RESET_MIN);
      wait_status_ready(4000);
      program_lookup(8'hFF, lookup_index(3, 1), 32'h0300_0000, 32'hD00D_0003);
      latency_round(1514, 1, 8);
      latency_round(64, 0, 8);
      check_plan(plan, "after a core reset");

      latency = 0;
      for (int s = 0; s < NUM_SLICES; s++) begin
         $display("slice %0d largest normal-copy latency %0d cycles over %0d segments", s,
                  top.slices[s].max_latency, top.slices[s].latency_samples);
         if (top.slices[s].max_latency > latency) latency = top.slices[s].max_latency;
         if (top.slices[s].latency_samples == 0) begin
            fail($sformatf("slice %0d: no normal copy measured", s));
         end
      end
      $display("FIGURE copy_latency_cycles %0d", latency);
      if (latency > 12) begin
         fail($sformatf("normal-copy latency %0d cycles, above 12", latency));
      end
      check_counters(8'hFF);
      finish_run();
   endtask

   // ==========================================================================
   // Run: extra_copies
   // ==========================================================================

   // Masks with several targets, some naming the normal destination, frames
   // from one segment to beyond the longest, and both ports throttled
   task automatic run_extra_copies();
      bit [31:0] masks[8] = '{32'h0000_0000, 32'h0000_0002, 32'h8000_0001, 32'h0F00_0000,
                              32'h1248_8421, 32'h8421_0841, 32'h0000_FF00, 32'h00F0_000F};
      bit [31:0] used;
      int        frames;
      int        dest;

      bring_up(64, 16);
      for (int i = 0; i < 8; i++) begin
         program_lookup(8'hFF, lookup_index(5'(i), 2'(i % 4)), masks[i], 32'h7A60_0000 + i * 32'h0101_0101);
      end
      used = '0;

      // Short and single-segment frames, ports at full rate
      set_ready(1000);
      set_valid(1000);
      for (int s = 0; s < NUM_SLICES; s++) begin
         for (int f = 0; f < 12; f++) begin
            dest = rng.range(0, 31);
            queue_frame(s, f % 8, f % 4, dest, rng.range(1, 96));
         end
      end
      drain(20000);

      // Random masks and lengths, ports throttled
      set_ready(650);
      set_valid(800);
      for (int s = 0; s < NUM_SLICES; s++) begin
         frames = 0;
         while (queued_segs(s) < 600) begin
            int entry;
            entry = rng.range(0, 7);
            dest  = rng.range(0, 31);
            queue_frame(s, entry, entry % 4, dest, random_length(250, 40));
            frames++;
         end
      end

      // A frame that runs past the longest, and a sop inside a frame
      queue_frame(2, 1, 1, 4, 9216);
      void'(send_queue[2].pop_back());
      queue_tail(2, 13, 1);
      send_queue[3][1].sop = 1;
      queue_frame(2, 0, 0, 9, 256);
      drain(60000);

      tags_under_lookups();

      // Bursts of one-segment reads from one bank. A frame of at most 16
      // bytes with eight tagged copies, each of one segment, is read in eight
      // consecutive cycles from one ring address while the frames behind it
      // stream in, so a push to that bank waits in both write-buffer entries.
      // The frames between two bursts fill a multiple of four segments, so
      // each burst lands one bank further on.
      set_ready(1000);
      set_valid(1000);
      for (int s = 0; s < NUM_SLICES; s++) begin
         for (int burst = 0; burst < 4; burst++) begin
            queue_frame(s, 6, 2, s, rng.range(1, 16));
            for (int f = 0; f < 4; f++) begin
               queue_frame(s, 0, 0, s, SEG_BYTES * 4 * rng.range(2, 6) - rng.range(0, 31));
            end
         end
      end
      drain(20000);

      reads_from_write_buffer();

      check_counters(8'hFF);
      check_occupancy_zero(32'hFFFF_FFFF);
      finish_run();
   endtask

   // Reads of segments that still wait in the write buffer. A frame of at
   // most 16 bytes with 30 tagged copies keeps its bank read in every cycle
   // while its copies leave. Two frames of one segment, four and eight ring
   // addresses on and sent once the burst shows at egress, are pushed into
   // both entries of that bank's write buffer and cannot drain while the
   // burst lasts. Their normal copies go to the burst's normal destination,
   // so they are picked back to back at the end of the burst and read from
   // the write buffer. The three segments before each form a frame whose only
   // copy waits on a target held by RATE 1 and BURST 0, released at the end
   // of each round. Each round lands one bank further on.
   //
   // With egr_ready high every egress edge carries the segment read a fixed
   // number of cycles earlier. A segment waited in the write buffer until its
   // own read if every egress edge from its ingress edge to its copy carried
   // a one-segment copy of a frame in its bank.
   task automatic reads_from_write_buffer();
      localparam int ROUNDS = 4;
      localparam int DEST   = 31;
      localparam int HOLD   = 30;
      localparam int BURST  = lookup_index(20, 1);
      localparam int QUIET  = lookup_index(21, 0);
      bit        seen;
      int        served[NUM_SLICES];
      rpl_frame  burst_frame;
      rpl_frame  first_frame;
      rpl_frame  second_frame;

      program_lookup(8'hFF, BURST, 32'h3FFF_FFFF, 32'h0B0F_0B0F);
      program_lookup(8'hFF, QUIET, 32'h0, 32'h0);
      reg_write_model(ADDR_BURST + HOLD, 0);
      set_ready(1000);
      set_valid(1000);
      keep_heads    = 1;
      record_copies = 1;
      foreach (served[s]) served[s] = 0;

      for (int round = 0; round < ROUNDS; round++) begin
         reg_write_model(ADDR_RATE + HOLD, 1);
         clear_copies();
         for (int s = 0; s < NUM_SLICES; s++) begin
            heads[s].delete();
            queue_frame(s, 20, 1, DEST, rng.range(1, 16));
            queue_frame(s, 21, 0, HOLD, rng.range(2 * SEG_BYTES + 1, 3 * SEG_BYTES));
         end

         // The late frames follow the first copy of the burst
         seen = 0;
         while (!seen) begin
            @(posedge core_clk);
            seen = 1;
            for (int s = 0; s < NUM_SLICES; s++) begin
               if (heads[s].size() == 0 || !heads[s][0].normal_seen) seen = 0;
            end
         end
         for (int s = 0; s < NUM_SLICES; s++) begin
            queue_frame(s, 21, 0, DEST, rng.range(1, SEG_BYTES));
            queue_frame(s, 21, 0, HOLD, rng.range(2 * SEG_BYTES + 1, 3 * SEG_BYTES));
            queue_frame(s, 21, 0, DEST, rng.range(1, SEG_BYTES));
         end

         seen = 0;
         while (!seen) begin
            @(posedge core_clk);
            seen = 1;
            for (int s = 0; s < NUM_SLICES; s++) begin
               if (heads[s].size() < 5 || !heads[s][4].normal_seen) seen = 0;
            end
         end
         reg_write_model(ADDR_RATE + HOLD, 0);
         drain(4000);

         for (int s = 0; s < NUM_SLICES; s++) begin
            burst_frame  = heads[s][0];
            first_frame  = heads[s][2];
            second_frame = heads[s][4];
            if (first_frame.bank() != burst_frame.bank() || second_frame.bank() != burst_frame.bank()) begin
               fail($sformatf("bench error: slice %0d frames %0d, %0d and %0d in banks %0d, %0d and %0d", s,
                              burst_frame.seq, first_frame.seq, second_frame.seq, burst_frame.bank(),
                              first_frame.bank(), second_frame.bank()));
            end
            if (bank_read_throughout(s, burst_frame.bank(), first_frame.head_cycle + 1, second_frame.normal_sop_cycle)) begin
               served[s]++;
            end
         end
      end

      for (int s = 0; s < NUM_SLICES; s++) begin
         if (s == 0) begin
            $display("slice %0d rounds with both write-buffer entries read: %0d of %0d", s, served[s], ROUNDS);
         end
         if (served[s] < ROUNDS) begin
            fail($sformatf("slice %0d: only %0d of %0d rounds kept the bank busy from the first late frame's ingress to the second's egress",
                           s, served[s], ROUNDS));
         end
      end
      record_copies = 0;
      keep_heads    = 0;
      reg_write_model(ADDR_BURST + HOLD, BURST_RESET);
   endtask

   // Every edge from first to last carries a one-segment copy of a frame in the bank
   function automatic bit bank_read_throughout(int s, int bank, longint first, longint last);
      bit busy[longint];
      foreach (copy_frame[s][i]) begin
         if (copy_frame[s][i] != null && copy_frame[s][i].copy_segments(copy_mirror[s][i]) == 1 &&
             copy_frame[s][i].bank() == bank) begin
            busy[copy_cycle[s][i]] = 1;
         end
      end
      for (longint c = first; c <= last; c++) begin
         if (!busy.exists(c)) begin
            return 0;
         end
      end
      return 1;
   endfunction

   // Tag words read while head lookups hold the lookup port. Each slice
   // takes a stream of two-segment frames at full rate, over three entries
   // with one, two and four extra copies and a tag word each. Egress cannot
   // keep up, so the window fills and most frames move in from the descriptor
   // queue, each slot waiting for its tag word while the heads behind it take
   // the port every other cycle. During the stream, entry 4 is written with a
   // new mask and tag word and read back on every other slice, and frames on
   // entry 4 follow. Every tagged copy must carry the tag word of its own
   // entry as it stood at the head, so a tag word left in a slot by its last
   // frame, or the response of another access, would show.
   task automatic tags_under_lookups();
      localparam int FRAMES      = 64;
      localparam int AFTER_WRITE = 4;
      localparam int QUEUED_AT   = WINDOW_FRAMES + 9;
      int        source[3] = '{1, 2, 3};
      bit [63:0] rewritten;
      int        queued;
      int        tag_copies;
      int        from_queue;
      bit [31:0] expected_tag;

      rewritten = {32'h5EED_0004, 32'h0001_0000};
      set_ready(1000);
      set_valid(1000);
      keep_heads = 1;
      for (int s = 0; s < NUM_SLICES; s++) begin
         heads[s].delete();
         for (int f = 0; f < FRAMES; f++) begin
            queue_frame(s, source[f % 3], source[f % 3], 8 + s, rng.range(33, 48));
         end
      end
      clear_copies();
      record_copies = 1;

      program_lookup(8'hFF, lookup_index(4, 0), rewritten[31:0], rewritten[63:32]);
      for (int s = 0; s < NUM_SLICES; s++) begin
         if (s % 2 == 0) begin
            reg_check(slice_address(s, lookup_index(4, 0)));
         end
         for (int f = 0; f < AFTER_WRITE; f++) begin
            queue_frame(s, 4, 0, 8 + s, rng.range(33, 48));
         end
      end
      drain(20000);
      record_copies = 0;
      keep_heads    = 0;

      for (int s = 0; s < NUM_SLICES; s++) begin
         queued     = 0;
         tag_copies = 0;
         from_queue = 0;
         foreach (heads[s][f]) begin
            if (heads[s][f].frames_ahead >= QUEUED_AT) begin
               queued++;
            end
         end
         foreach (copy_frame[s][i]) begin
            rpl_frame frame;
            frame = copy_frame[s][i];
            if (!copy_mirror[s][i]) begin
               continue;
            end
            if (frame == null) begin
               fail($sformatf("slice %0d: tagged copy to target %0d with tag word %08h fits no frame waiting for it",
                              s, copy_target[s][i], copy_head[s][i][31:0]));
               continue;
            end
            tag_copies++;
            if (frame.frames_ahead >= QUEUED_AT) begin
               from_queue++;
            end
            if (frame.choices.size() != 1) begin
               fail($sformatf("bench error: %s has %0d lookup outcomes, with no write to its entry",
                              frame.name(), frame.choices.size()));
               continue;
            end
            expected_tag = frame.choices[0][63:32];
            if (copy_head[s][i][31:0] != expected_tag) begin
               fail($sformatf("%s: tagged copy to target %0d carries tag word %08h, its entry %0d held %08h at the head",
                              frame.name(), copy_target[s][i], copy_head[s][i][31:0], frame.index, expected_tag));
            end
         end
         if (s == 0) begin
            $display("slice %0d tags under head lookups: %0d frames, %0d behind a full window, %0d tagged copies, %0d of them from the descriptor queue",
                     s, heads[s].size(), queued, tag_copies, from_queue);
         end
         if (from_queue < FRAMES) begin
            fail($sformatf("slice %0d: only %0d tagged copies of frames taken from the descriptor queue", s,
                           from_queue));
         end
      end
   endtask

   // ==========================================================================
   // Run: drops
   // ==========================================================================

   // Extra copies below a share are never dropped. Jumbo extra copies from
   // every slice into one target then drive it over its share.
   task automatic run_drops();
      localparam int SHARE_LOW = 600;
      longint    taken[NUM_SLICES];
      bit [31:0] occupancy;
      bit [31:0] data;
      int        worst;
      int        drops;

      bring_up(64, 16);
      for (int s = 0; s < NUM_SLICES; s++) begin
         program_lookup(8'h01 << s, lookup_index(6, 0), 32'h1 << 25, 32'hD309_0000 | s);
      end
      program_lookup(8'hFF, lookup_index(7, 0), 32'h1 << 24, 32'hD308_0000);

      // Below the share, one frame at a time
      reg_write_model(ADDR_SHARE + 25, 2000);
      drop_exempt = 32'h1 << 25;
      set_ready(1000);
      set_valid(1000);
      for (int f = 0; f < 6; f++) begin
         for (int s = 0; s < NUM_SLICES; s++) begin
            queue_frame(s, 6, 0, s, rng.range(64, 1514));
         end
         drain(4000);
      end
      drop_exempt = '0;

      // Jumbo extra copies near the share of target 24, from every slice.
      // The first frame of every slice finds the target empty, so none of
      // those may be dropped.
      reg_write_model(ADDR_SHARE + 24, SHARE_LOW);
      set_ready(350);
      drop_exempt = 32'h1 << 24;
      for (int s = 0; s < NUM_SLICES; s++) begin
         taken[s] = accepted_heads[s];
         for (int f = 0; f < 8; f++) begin
            queue_frame(s, 7, 0, s, f % 3 == 2 ? rng.range(64, 2000) : 9216);
         end
      end
      for (int s = 0; s < NUM_SLICES; s++) begin
         while (accepted_heads[s] == taken[s]) @(posedge core_clk);
      end
      drop_exempt = '0;
      worst = 0;
      while (!slices_idle()) begin
         reg_read_raw(ADDR_OCCUPANCY + 24, occupancy);
         if (occupancy > worst) worst = occupancy;
         if (occupancy > SHARE_LOW + SHARE_HEADROOM) begin
            fail($sformatf("occupancy of target 24 is %0d, above share %0d plus headroom %0d",
                           occupancy, SHARE_LOW, SHARE_HEADROOM));
         end
         for (int s = 0; s < NUM_SLICES; s++) begin
            if (send_queue[s].size() > 0 && rng.chance(250)) begin
               reg_read_raw(ADDR_OCCUPANCY + 16'(s), data);
               if (data > RING_SEGS) begin
                  fail($sformatf("occupancy of target %0d is %0d with one slice feeding it", s, data));
               end
            end
         end
         if (cycle > cycle_limit - 1000) break;
      end
      $display("largest occupancy of target 24 read: %0d (share %0d, bound %0d)", worst, SHARE_LOW,
               SHARE_LOW + SHARE_HEADROOM);
      if (worst <= SHARE_LOW) begin
         fail($sformatf("occupancy of target 24 never passed its share %0d, so no drop was exercised", SHARE_LOW));
      end
      drain(40000);

      for (int s = 0; s < NUM_SLICES; s++) begin
         top.slices[s].finish();
      end
      drops = 0;
      for (int s = 0; s < NUM_SLICES; s++) begin
         drops += top.slices[s].cnt_drops;
      end
      $display("extra copies dropped: %0d", drops);
      if (drops == 0) begin
         fail("no extra copy was dropped above the share");
      end

      // Back below the share, extra copies are admitted again
      drop_exempt = 32'h1 << 24;
      for (int s = 0; s < NUM_SLICES; s++) begin
         queue_frame(s, 7, 0, s, rng.range(64, 600));
      end
      drain(4000);
      drop_exempt = '0;
      check_counters(8'hFF);
      check_occupancy_zero(32'h0300_00FF);
      finish_run();
   endtask

   // ==========================================================================
   // Run: rate_limit
   // ==========================================================================

   // Slices 0 to 3 send normal copies with a few short extra copies to a
   // slow target, which must not hold the normal copies up.
   // Slices 4 to 7 give every frame an extra copy to a rate-limited target,
   // whose copies must then run at the bucket's rate.
   task automatic run_rate_limit();
      localparam int WARMUP  = 1200;
      localparam int WINDOW  = 2500;
      localparam int SLOW_RATE  = 4;
      localparam int SLOW_BURST = 1;
      localparam int BACK_RATE  = 64;
      localparam int BACK_BURST = 32;
      // Tokens may end up to four 48-segment copies below zero, and copies
      // are counted whole at their eop.
      localparam int SLACK = 4 * 48 + 16 + 48;
      longint start;
      longint taken[NUM_SLICES];
      longint served[NUM_TARGETS];
      longint upper;
      longint lower;
      longint count;
      int     rate;

      bring_up(64, 16);
      for (int s = 0; s < NUM_SLICES; s++) begin
         program_lookup(8'h01 << s, lookup_index(8, 1), 32'h1 << (16 + s), 32'hB0CC_0000 | s);
      end
      for (int s = 0; s < NUM_SLICES; s++) begin
         reg_write_model(ADDR_RATE + 16'(16 + s), s < 4 ? SLOW_RATE : BACK_RATE);
         reg_write_model(ADDR_BURST + 16'(16 + s), s < 4 ? SLOW_BURST : BACK_BURST);
      end
      set_ready(1000);
      set_valid(1000);
      for (int s = 0; s < NUM_SLICES; s++) begin
         while (queued_segs(s) < (s < 4 ? WARMUP + WINDOW + 800 : (WARMUP + WINDOW) / 4 + 1500)) begin
            if (s < 4) begin
               for (int f = 0; f < 3; f++) begin
                  queue_frame(s, 8, 0, s, 1514);
               end
               queue_frame(s, 8, 1, s, 64);
            end else begin
               queue_frame(s, 8, 1, s, 1514);
            end
         end
      end
      start = cycle;
      wait_until(start + WARMUP);
      foreach (taken[s]) taken[s] = accepted_segs[s];
      foreach (served[t]) served[t] = served_segs[t];
      wait_until(start + WARMUP + WINDOW);

      for (int s = 0; s < NUM_SLICES; s++) begin
         rate  = permille(accepted_segs[s] - taken[s], WINDOW);
         count = served_segs[16 + s] - served[16 + s];
         upper = rate_upper_bound(WINDOW, s < 4 ? SLOW_RATE : BACK_RATE, s < 4 ? SLOW_BURST : BACK_BURST, SLACK);
         lower = rate_lower_bound(WINDOW, BACK_RATE, BACK_BURST, SLACK);
         $display("slice %0d ingress %0d permille, target %0d served %0d segments (bound %0d..%0d)", s, rate,
                  16 + s, count, s < 4 ? 0 : lower, upper);
         if (count > upper) begin
            fail($sformatf("target %0d took %0d segments in %0d cycles, above its bucket's %0d", 16 + s, count,
                           WINDOW, upper));
         end
         if (send_queue[s].size() == 0) begin
            fail($sformatf("slice %0d sender ran dry inside the window", s));
         end
         // Three 48-segment normal copies and a 2-segment frame with a
         // 3-segment tagged copy fill 149 egress cycles per 146 ingress
         // segments, 980 permille. The extra copy needs 2 of the 149 * 4 / 256
         // = 2.3 segments its bucket gives in that time.
         if (s < 4 && rate < 950) begin
            fail($sformatf("slice %0d ingress %0d permille behind a rate-limited target, expected at least 950", s, rate));
         end
         if (s >= 4 && count < lower) begin
            fail($sformatf("target %0d served %0d segments in %0d cycles, below its bucket's %0d", 16 + s, count,
                           WINDOW, lower));
         end
      end
      drain(60000);
      rate_burst();
      normal_first();
      check_counters(8'hFF);
      finish_run();
   endtask

   // Extra copies wait for the normal copy of their frame. Each slice takes
   // six short frames whose normal copy goes to a target held by RATE 1 and
   // BURST 0. Entry k gives the extra targets t with t mod 6 = k, leaving
   // out the rate-limited ones, and the frame in window slot k takes entry
   // (k + round) mod 6, so that over six rounds each slot holds the oldest
   // copy of every such target. No copy may leave while the normal copies
   // are held, and once RATE is cleared the model holds every tagged copy
   // behind its normal one.
   task automatic normal_first();
      localparam int HOLD    = 30;
      localparam int ENTRIES = WINDOW_FRAMES;
      bit [31:0] mask;
      longint    sent[NUM_SLICES];
      int        entry;

      for (int k = 0; k < ENTRIES; k++) begin
         for (int t = 0; t < NUM_TARGETS; t++) begin
            mask[t] = t % ENTRIES == k;
         end
         mask &= ~(32'h00FF_0000 | 32'h1 << HOLD);
         program_lookup(8'hFF, lookup_index(5'(22 + k / 4), 2'(k % 4)), mask, 32'h0F1A_0000 + k);
      end
      reg_write_model(ADDR_BURST + HOLD, 0);
      set_ready(1000);
      set_valid(1000);

      for (int round = 0; round < ENTRIES; round++) begin
         reg_write_model(ADDR_RATE + HOLD, 1);
         for (int s = 0; s < NUM_SLICES; s++) begin
            sent[s] = egress_segs[s];
            for (int k = 0; k < ENTRIES; k++) begin
               entry = (k + round) % ENTRIES;
               queue_frame(s, 22 + entry / 4, entry % 4, HOLD, rng.range(1, 2 * SEG_BYTES));
            end
         end
         wait_cycles(40);
         for (int s = 0; s < NUM_SLICES; s++) begin
            if (send_queue[s].size() != 0 || egress_segs[s] != sent[s]) begin
               fail($sformatf("slice %0d round %0d: %0d segments left and %0d unsent while every normal copy was held",
                              s, round, egress_segs[s] - sent[s], send_queue[s].size()));
            end
         end
         reg_write_model(ADDR_RATE + HOLD, 0);
         drain(4000);
      end
      reg_write_model(ADDR_BURST + HOLD, BURST_RESET);
   endtask

   // Targets 24 to 31 get a small BURST, written after their RATE, and idle
   // long enough to fill a deeper bucket. Slice s then floods target 24 + s
   // with two-segment copies, and a window from the first transfer may hold
   // no more than the bucket depth plus the rate.
   task automatic rate_burst();
      localparam int RATE_LOW  = 32;
      localparam int BURST_LOW = 8;
      localparam int IDLE      = 600;
      localparam int FLOOD     = 300;
      // Three copies picked ahead and one pick every other cycle while the
      // status travels the loop, two segments each
      localparam int SLACK     = (3 + LOOP_CYCLES / 2) * 2 + 2;
      longint start;
      longint served[NUM_TARGETS];
      longint count;
      longint upper;

      for (int s = 0; s < NUM_SLICES; s++) begin
         reg_write_model(ADDR_RATE + 16'(24 + s), RATE_LOW);
         reg_write_model(ADDR_BURST + 16'(24 + s), BURST_LOW);
      end
      wait_cycles(IDLE);

      set_ready(1000);
      set_valid(1000);
      for (int s = 0; s < NUM_SLICES; s++) begin
         for (int f = 0; f < FLOOD / 2; f++) begin
            queue_frame(s, 8, 0, 24 + s, 64);
         end
      end
      start = cycle;
      foreach (served[t]) served[t] = served_segs[t];
      wait_until(start + FLOOD);
      upper = rate_upper_bound(FLOOD, RATE_LOW, BURST_LOW, SLACK);
      for (int s = 0; s < NUM_SLICES; s++) begin
         count = served_segs[24 + s] - served[24 + s];
         $display("target %0d took %0d segments in %0d cycles from idle (RATE %0d, BURST %0d, bound %0d)", 24 + s,
                  count, FLOOD, RATE_LOW, BURST_LOW, upper);
         if (count > upper) begin
            fail($sformatf("target %0d took %0d segments in %0d cycles from idle, above its bucket's %0d", 24 + s,
                           count, FLOOD, upper));
         end
         if (count == 0) begin
            fail($sformatf("target %0d took no segment in %0d cycles of flood", 24 + s, FLOOD));
         end
      end

      for (int s = 0; s < NUM_SLICES; s++) begin
         reg_write_model(ADDR_RATE + 16'(24 + s), 0);
      end
      drain(20000);
   endtask

   // ==========================================================================
   // Run: backpressure
   // ==========================================================================

   task automatic wait_stalled(input int quiet_cycles, input int limit_cycles);
      longint start;
      longint last[NUM_SLICES];
      longint since;
      start = cycle;
      since = cycle;
      foreach (last[s]) last[s] = accepted_segs[s];
      while (cycle - since < quiet_cycles) begin
         @(posedge core_clk);
         foreach (last[s]) begin
            if (accepted_segs[s] != last[s]) begin
               last[s] = accepted_segs[s];
               since   = cycle;
            end
         end
         if (cycle - start > limit_cycles) begin
            fail("ingress never stalled with egress held");
            return;
         end
      end
   endtask

   // Frames of the run whose copies were read whole into the egress stage,
   // oldest first. Such a frame no longer counts as held.
   function automatic int frames_in_egress(int s);
      int segs;
      int count;
      segs  = 0;
      count = 0;
      foreach (heads[s][f]) begin
         if (!heads[s][f].closed) begin
            break;
         end
         segs += heads[s][f].copy_segments(0);
         if (segs > EGRESS_DEPTH) begin
            break;
         end
         count++;
      end
      return count;
   endfunction

   // With egress held, 64-byte frames fill the descriptors before the ring,
   // and 1,514-byte frames fill the ring first. One-segment frames with egress
   // open fill the descriptor memory, because its writes go ahead of its reads.
   task automatic run_backpressure();
      localparam int STREAM_FRAMES   = 400;
      localparam int RING_FRAME_SEGS = (1514 + SEG_BYTES - 1) / SEG_BYTES;
      localparam int RING_FRAMES     = (RING_SEGS - MAX_FRAME_SEGS) / RING_FRAME_SEGS + 1;
      bit [31:0] data;
      int        held;
      int        expected;
      longint    start;
      bit [31:0] matched[NUM_SLICES];

      bring_up(64, 16);
      set_valid(1000);

      // Descriptor limit. A frame whose copy is read whole into the egress
      // stage is no longer held, so exactly that many heads are taken beyond
      // the limit.
      set_ready(0);
      keep_heads = 1;
      for (int s = 0; s < NUM_SLICES; s++) begin
         heads[s].delete();
         for (int f = 0; f < HELD_LIMIT + 14; f++) begin
            queue_frame(s, 9, 0, s, 64);
         end
      end
      wait_stalled(400, 8000);
      for (int s = 0; s < NUM_SLICES; s++) begin
         expected = HELD_LIMIT + frames_in_egress(s);
         $display("slice %0d held by descriptors after %0d frames, expected %0d", s, accepted_heads[s], expected);
         if (accepted_heads[s] != expected) begin
            fail($sformatf("slice %0d stopped after %0d 64-byte frames with egress held, expected %0d",
                           s, accepted_heads[s], expected));
         end
         reg_read_raw(slice_address(s, SLICE_STATUS), data);
         held = int'(data[15:8]);
         if (held != HELD_LIMIT || data[0] != 1) begin
            fail($sformatf("slice %0d SLICE_STATUS %08h, expected %0d frames held", s, data, HELD_LIMIT));
         end
         reg_read_raw(ADDR_OCCUPANCY + 16'(s), data);
         if (data != 2 * held && data != 2 * held - 1) begin
            fail($sformatf("occupancy of target %0d is %0d with %0d two-segment frames held", s, data, held));
         end
      end
      set_ready(1000);
      drain(20000);

      // Descriptor limit with frames of one segment, one head a cycle
      set_ready(0);
      for (int s = 0; s < NUM_SLICES; s++) begin
         accepted_heads[s] = 0;
         heads[s].delete();
         for (int f = 0; f < HELD_LIMIT + 14; f++) begin
            queue_frame(s, 9, 0, s, rng.range(1, SEG_BYTES));
         end
      end
      wait_stalled(400, 8000);
      for (int s = 0; s < NUM_SLICES; s++) begin
         expected = HELD_LIMIT + frames_in_egress(s);
         if (s == 0) begin
            $display("slice %0d held by descriptors after %0d one-segment frames, expected %0d", s,
                     accepted_heads[s], expected);
         end
         if (accepted_heads[s] != expected) begin
            fail($sformatf("slice %0d stopped after %0d one-segment frames with egress held, expected %0d",
                           s, accepted_heads[s], expected));
         end
         reg_read_raw(slice_address(s, SLICE_STATUS), data);
         held = int'(data[15:8]);
         if (held != HELD_LIMIT || data[0] != 1) begin
            fail($sformatf("slice %0d SLICE_STATUS %08h, expected %0d frames held", s, data, HELD_LIMIT));
         end
      end
      keep_heads = 0;
      set_ready(1000);
      drain(20000);

      // Descriptor memory filled with egress open. Frames of one segment
      // write a descriptor in every cycle, so none is read into the window
      // until the word check stops ingress.
      set_ready(1000);
      for (int s = 0; s < NUM_SLICES; s++) begin
         accepted_heads[s] = 0;
         ingress_stalls[s] = 0;
         word_stalls[s]    = 0;
         matched[s]        = top.slices[s].cnt_copies;
         for (int f = 0; f < STREAM_FRAMES; f++) begin
            queue_frame(s, 9, 0, s, rng.range(1, SEG_BYTES));
         end
      end
      start = cycle;
      drain(20000);
      $display("slice 0 drained %0d one-segment frames in %0d cycles, %0d stalls, %0d at the word check",
               accepted_heads[0], cycle - start, ingress_stalls[0], word_stalls[0]);
      for (int s = 0; s < NUM_SLICES; s++) begin
         if (top.slices[s].cnt_copies - matched[s] != STREAM_FRAMES) begin
            fail($sformatf("slice %0d: %0d of %0d one-segment frames matched the model at egress", s,
                           top.slices[s].cnt_copies - matched[s], STREAM_FRAMES));
         end
         if (word_stalls[s] == 0) begin
            fail($sformatf("slice %0d: ingress never stalled with %0d to %0d frames held (%0d stalls in all), so the descriptor memory never filled",
                           s, DESC_DEPTH, HELD_LIMIT - 4, ingress_stalls[s]));
         end
         reg_expect(slice_address(s, SLICE_STATUS), 32'h1, $sformatf("slice %0d idle after the one-segment stream", s));
         reg_expect(ADDR_OCCUPANCY + 16'(s), 0, $sformatf("target %0d after the one-segment stream", s));
      end

      // Ring limit. A head is taken with at most 735 segments held, so the
      // sixteenth frame of 48 segments is the last. The egress stage holds
      // less than one copy, so no frame is read whole and no room is freed.
      set_ready(0);
      for (int s = 0; s < NUM_SLICES; s++) begin
         accepted_heads[s] = 0;
         for (int f = 0; f < 20; f++) begin
            queue_frame(s, 9, 0, s, 1514);
         end
      end
      wait_stalled(400, 8000);
      for (int s = 0; s < NUM_SLICES; s++) begin
         reg_read_raw(slice_address(s, SLICE_STATUS), data);
         held = int'(data[15:8]);
         if (held != RING_FRAMES || accepted_heads[s] != RING_FRAMES) begin
            fail($sformatf("slice %0d stopped with %0d 1,514-byte frames held (%0d taken) and egress held, expected %0d of each",
                           s, held, accepted_heads[s], RING_FRAMES));
         end
         reg_read_raw(ADDR_OCCUPANCY + 16'(s), data);
         if (data > RING_FRAMES * RING_FRAME_SEGS || data <= (RING_FRAMES - 1) * RING_FRAME_SEGS) begin
            fail($sformatf("occupancy of target %0d is %0d with %0d frames of %0d segments held", s, data,
                           RING_FRAMES, RING_FRAME_SEGS));
         end
         $display("slice %0d ring limit: %0d frames taken, %0d held, occupancy %0d", s, accepted_heads[s], held, data);
      end
      set_ready(1000);
      drain(20000);

      // Slow and bursty egress with mixed frames
      set_ready(120);
      set_valid(900);
      for (int s = 0; s < NUM_SLICES; s++) begin
         for (int f = 0; f < 40; f++) begin
            queue_frame(s, 9, 0, rng.range(0, 31), random_length(700, 0));
         end
      end
      wait_cycles(3000);
      set_ready(0);
      wait_cycles(500);
      set_ready(1000);
      drain(40000);

      // Egress in bursts while short frames arrive with gaps, so the
      // descriptor queue fills behind a full window and drains to empty
      // again and again as heads keep arriving. One target per slice keeps
      // every frame in order at egress.
      set_valid(700);
      for (int s = 0; s < NUM_SLICES; s++) begin
         for (int f = 0; f < 150; f++) begin
            queue_frame(s, 9, 0, s, rng.range(33, 128));
         end
      end
      while (!slices_idle() && cycle < cycle_limit - 2000) begin
         set_ready(0);
         wait_cycles(rng.range(20, 60));
         set_ready(1000);
         wait_cycles(rng.range(60, 150));
      end
      drain(20000);
      queue_room();
      check_counters(8'hFF);
      check_occupancy_zero(32'hFFFF_FFFF);
      finish_run();
   endtask

   // Picks around a full command queue. Behind held egress, each slice
   // stores a run of two-segment frames to one target, and egress then opens
   // at random, about two cycles in three. The reader ends a copy every two
   // to four cycles, so after many picks the command queue has no room in
   // the next cycle and has room again one or two cycles later, while the
   // target still has at least two more copies in the window. Every copy
   // must leave exactly once and in frame order.
   task automatic queue_room();
      localparam int FRAMES = 20;
      int target[NUM_SLICES];
      int times_seen[FRAMES];
      int expected;
      int index;

      set_valid(1000);
      set_ready(0);
      keep_heads = 1;
      for (int s = 0; s < NUM_SLICES; s++) begin
         target[s] = 24 + s;
         heads[s].delete();
         for (int f = 0; f < FRAMES; f++) begin
            queue_frame(s, 9, 0, target[s], rng.range(33, 64));
         end
      end
      for (int s = 0; s < NUM_SLICES; s++) begin
         while (send_queue[s].size() > 0) @(posedge core_clk);
      end
      wait_cycles(8);
      clear_copies();
      record_copies = 1;
      set_ready(650);
      drain(4000);
      record_copies = 0;
      keep_heads    = 0;
      set_ready(1000);

      // Each copy is told apart by its first segment
      for (int s = 0; s < NUM_SLICES; s++) begin
         if (heads[s].size() != FRAMES) begin
            fail($sformatf("slice %0d: %0d of %0d frames taken at ingress", s, heads[s].size(), FRAMES));
            continue;
         end
         foreach (times_seen[f]) begin
            times_seen[f] = 0;
         end
         expected = 0;
         foreach (copy_head[s][i]) begin
            index = -1;
            foreach (heads[s][f]) begin
               if (heads[s][f].data[0] == copy_head[s][i]) begin
                  index = f;
               end
            end
            if (index < 0 || copy_target[s][i] != target[s] || copy_mirror[s][i]) begin
               fail($sformatf("slice %0d: %s copy %0d to target %0d is of no frame sent to target %0d", s,
                              copy_mirror[s][i] ? "tagged" : "normal", i, copy_target[s][i], target[s]));
               continue;
            end
            times_seen[index]++;
            if (index != expected) begin
               fail($sformatf("slice %0d: copy %0d to target %0d is of frame %0d of the run, frame %0d was next",
                              s, i, target[s], index, expected));
            end
            expected = index + 1;
         end
         foreach (times_seen[f]) begin
            if (times_seen[f] != 1) begin
               fail($sformatf("slice %0d: frame %0d of the run left %0d times to target %0d", s, f, times_seen[f],
                              target[s]));
            end
         end
      end
   endtask

   // ==========================================================================
   // Run: jumbo
   // ==========================================================================

   // 9,216-byte frames with the ring near full: every other frame has an
   // extra copy to a slow rate-limited target, and the normal copies between
   // them are picked cut-through
   task automatic run_jumbo();
      bring_up(64, 16);
      for (int s = 0; s < NUM_SLICES; s++) begin
         program_lookup(8'h01 << s, lookup_index(10, 1), 32'h1 << (8 + s), 32'h1D1D_0000 | s);
         reg_write_model(ADDR_RATE + 16'(8 + s), 128);
         reg_write_model(ADDR_BURST + 16'(8 + s), 16);
      end
      set_ready(1000);
      set_valid(1000);
      for (int s = 0; s < NUM_SLICES; s++) begin
         for (int f = 0; f < 8; f++) begin
            queue_frame(s, 10, f % 2 == 0 ? 1 : 0, s, f == 5 ? 9000 : 9216);
         end
      end
      drain(40000);

      // A low-weight second target against a heavy normal target
      for (int s = 0; s < NUM_SLICES; s++) begin
         reg_write_model(ADDR_RATE + 16'(8 + s), 0);
      end
      reg_write_model(ADDR_WEIGHT + 16'(0), 15);
      set_ready(700);
      for (int s = 0; s < NUM_SLICES; s++) begin
         for (int f = 0; f < 4; f++) begin
            queue_frame(s, 10, f % 3 == 0 ? 1 : 0, s == 0 ? 0 : s, 9216);
         end
      end
      drain(40000);
      check_counters(8'hFF);
      check_occupancy_zero(32'h0000_FFFF);
      finish_run();
   endtask

   // ==========================================================================
   // Run: weights
   // ==========================================================================

   // Slice s shares its egress between targets s and 8 + s, with frames
   // interleaved so that their segments arrive in the ratio of the weights
   // and both targets stay in the window while the scheduler keeps to them
   task automatic run_weights();
      int     weight_a[NUM_SLICES] = '{1, 2, 3, 1, 1, 3, 2, 5};
      int     weight_b[NUM_SLICES] = '{1, 1, 1, 2, 3, 2, 3, 3};
      longint segs_a;
      longint segs_b;

      bring_up(64, 16);
      for (int s = 0; s < NUM_SLICES; s++) begin
         reg_write_model(ADDR_WEIGHT + 16'(s), weight_a[s]);
         reg_write_model(ADDR_WEIGHT + 16'(8 + s), weight_b[s]);
         share_check[s] = new(s, 8 + s, weight_a[s], weight_b[s]);
      end
      set_valid(1000);
      set_ready(500);

      for (int phase = 0; phase < 2; phase++) begin
         for (int s = 0; s < NUM_SLICES; s++) begin
            segs_a = 0;
            segs_b = 0;
            for (int f = 0; f < 40; f++) begin
               int target;
               int length;
               length = rng.range(1480, 1514);
               target = segs_a * weight_b[s] <= segs_b * weight_a[s] ? s : 8 + s;
               if (target == s) segs_a += (length + SEG_BYTES - 1) / SEG_BYTES;
               else             segs_b += (length + SEG_BYTES - 1) / SEG_BYTES;
               queue_frame(s, 11, 0, target, length);
               share_check[s].add_frame(target, (length + SEG_BYTES - 1) / SEG_BYTES, 64'h7FFF_FFFF_FFFF);
            end
         end
         drain(40000);
         wait_cycles(200);
      end

      for (int s = 0; s < NUM_SLICES; s++) begin
         share_check[s].close_period();
         $display("slice %0d weights %0d:%0d, %0d periods, %0d of %0d segments checked (%0d:%0d), worst %0d, bound %0d", s,
                  weight_a[s], weight_b[s], share_check[s].periods, share_check[s].checked_segs,
                  share_check[s].total_segs, share_check[s].period_a, share_check[s].period_b,
                  share_check[s].worst, share_check[s].bound);
         if (share_check[s].periods < 2 || share_check[s].checked_segs < 200) begin
            fail($sformatf("slice %0d: targets %0d and %0d hardly ever waited in the window together (%0d segments)",
                           s, s, 8 + s, share_check[s].checked_segs));
         end

         // The window is only six frames deep, so the periods in which both
         // wait are short and the bound above is loose. Over all of them
         // together the heavier target must still take more segments.
         if (weight_a[s] > weight_b[s] && share_check[s].period_a <= share_check[s].period_b ||
             weight_b[s] > weight_a[s] && share_check[s].period_b <= share_check[s].period_a) begin
            fail($sformatf("slice %0d: targets %0d and %0d (weights %0d:%0d) took %0d:%0d segments while both waited",
                           s, s, 8 + s, weight_a[s], weight_b[s], share_check[s].period_a, share_check[s].period_b));
         end
      end
      turn_passes();
      turn_kept(0);
      turn_kept(1);
      window_shuffle(0);
      window_shuffle(1);
      turn_held();
      turn_through_tags();
      check_counters(8'hFF);
      finish_run();
   endtask

   // A busy target keeps the turn only while its deficit lasts. Each slice
   // stores a run of frames to its busy target with one frame to a waiting
   // target fourth among them, then opens egress. The waiting target idled
   // after a frame longer than its quantum, so it holds its quantum again,
   // and its copy must leave after at most the copies the reader held, those
   // the busy target's quantum pays for, and one more.
   task automatic turn_passes();
      localparam int BUSY_FRAMES = 21;
      localparam int MIN_BYTES   = 577;
      localparam int MAX_BYTES   = 640;
      // One copy being read, two queued and one incoming pick
      localparam int HELD_COPIES = 4;
      int busy[NUM_SLICES]    = '{20, 13, 5, 17, 19, 24, 22, 31};
      int waiting[NUM_SLICES] = '{25, 18, 28, 30, 8, 2, 12, 27};
      int min_segs;
      int ahead;
      int bound;
      bit found;

      min_segs = (MIN_BYTES + SEG_BYTES - 1) / SEG_BYTES;
      for (int s = 0; s < NUM_SLICES; s++) begin
         reg_write_model(ADDR_WEIGHT + 16'(busy[s]), 1);
         reg_write_model(ADDR_WEIGHT + 16'(waiting[s]), 1);
      end
      set_valid(1000);
      for (int round = 0; round < 2; round++) begin
         set_ready(1000);
         for (int s = 0; s < NUM_SLICES; s++) begin
            queue_frame(s, 11, 0, waiting[s], 9216);
         end
         drain(4000);

         set_ready(0);
         for (int s = 0; s < NUM_SLICES; s++) begin
            egress_order[s].delete();
            for (int f = 0; f < BUSY_FRAMES; f++) begin
               queue_frame(s, 11, 0, f == 3 ? waiting[s] : busy[s], rng.range(MIN_BYTES, MAX_BYTES));
            end
         end
         for (int s = 0; s < NUM_SLICES; s++) begin
            while (send_queue[s].size() > 0) @(posedge core_clk);
         end
         wait_cycles(8);
         record_order = 1;
         set_ready(1000);
         drain(8000);
         record_order = 0;

         for (int s = 0; s < NUM_SLICES; s++) begin
            bound = HELD_COPIES + (QUANTUM_SEGS * top.effective_weight(busy[s]) + min_segs - 1) / min_segs + 1;
            ahead = 0;
            found = 0;
            foreach (egress_order[s][i]) begin
               if (egress_order[s][i] == waiting[s]) begin
                  found = 1;
                  break;
               end
               ahead++;
            end
            if (!found) begin
               fail($sformatf("slice %0d: no copy to waiting target %0d", s, waiting[s]));
            end else if (ahead > bound) begin
               fail($sformatf("slice %0d: copy to target %0d left behind %0d copies to busy target %0d, at most %0d allowed",
                              s, waiting[s], ahead, busy[s], bound));
            end
            if (s == 0) begin
               $display("copy to the waiting target left after %0d copies to the busy target (bound %0d)", ahead,
                        bound);
            end
         end

         foreach (busy[s]) begin
            int target;
            target     = busy[s];
            busy[s]    = waiting[s];
            waiting[s] = target;
         end
      end
   endtask

   // A target keeps the turn while it stays eligible. Behind held egress,
   // each slice picks a run of one-segment frames to its first target until
   // the command queue is full, so that target holds the turn with most of
   // its quantum left. Its later frames wait in the window and the
   // descriptor queue, and behind them come frames to a second target, whose
   // copies are eligible as soon as egress opens. The runs differ in length
   // from slice to slice, so the waiting frames sit in different window
   // slots. Every copy to the first target must leave before the first copy
   // to the second. The first target is picked in consecutive cycles, so its
   // one-segment copies must also leave back to back, with no idle egress
   // cycle between two of them. Round 0 gives every slice target 2 and
   // 12 + 3s frames. Round 1 gives slice s target 4s + 1 and 40 + 3s frames,
   // so the target still holds the turn while egress streams.
   task automatic turn_kept(input int round);
      int  first[NUM_SLICES];
      int  second[NUM_SLICES];
      int  last_first;
      int  first_second;
      int  idle;
      int  gaps;

      set_valid(1000);
      set_ready(0);
      for (int s = 0; s < NUM_SLICES; s++) begin
         first[s]  = round == 0 ? 2 : 4 * s + 1;
         second[s] = round == 0 ? 10 : 4 * s + 3;
         egress_order[s].delete();
         order_segs[s].delete();
         order_sop_cycle[s].delete();
         for (int f = 0; f < (round == 0 ? 12 : 40) + 3 * s; f++) begin
            queue_frame(s, 11, 0, first[s], rng.range(1, 32));
         end
         for (int f = 0; f < 4; f++) begin
            queue_frame(s, 11, 0, second[s], 64);
         end
      end
      for (int s = 0; s < NUM_SLICES; s++) begin
         while (send_queue[s].size() > 0) @(posedge core_clk);
      end
      wait_cycles(8);
      record_order = 1;
      set_ready(1000);
      drain(4000);
      record_order = 0;

      for (int s = 0; s < NUM_SLICES; s++) begin
         last_first   = -1;
         first_second = -1;
         foreach (egress_order[s][i]) begin
            if (egress_order[s][i] == first[s]) last_first = i;
            if (egress_order[s][i] == second[s] && first_second < 0) first_second = i;
         end
         if (last_first < 0 || first_second < 0) begin
            fail($sformatf("slice %0d: copies to targets %0d and %0d missing", s, first[s], second[s]));
         end else if (first_second < last_first) begin
            fail($sformatf("slice %0d: target %0d took the turn from target %0d, which still had a positive deficit and a copy waiting",
                           s, second[s], first[s]));
         end

         // Idle egress cycles inside the first target's run
         idle = 0;
         gaps = 0;
         for (int i = 1; i < egress_order[s].size(); i++) begin
            if (egress_order[s][i] == first[s] && egress_order[s][i-1] == first[s]) begin
               int gap;
               gap = int'(order_sop_cycle[s][i] - order_sop_cycle[s][i-1]) - order_segs[s][i-1];
               if (gap != 0) begin
                  idle += gap;
                  gaps++;
               end
            end
         end
         if (s == 0 || idle != 0) begin
            $display("slice %0d turn kept: %0d copies to target %0d, %0d idle egress cycles in %0d gaps", s,
                     last_first + 1, first[s], idle, gaps);
         end
         if (idle != 0) begin
            fail($sformatf("slice %0d: %0d idle egress cycles in %0d gaps between consecutive one-segment copies to target %0d, which held the turn",
                           s, idle, gaps, first[s]));
         end
      end
   endtask

   // One-segment frames while egress stalls at random, so the window and the
   // command queue fill and drain and the waiting copies sit in ever
   // different slot orders. In round 0 slice s sends to targets s, s + 8,
   // s + 16 and s + 24, so several copies of one target wait together, and
   // in round 1 to any target. The model holds every copy to the order rules.
   task automatic window_shuffle(input int round);
      int dest;
      set_valid(1000);
      set_ready(400);
      for (int s = 0; s < NUM_SLICES; s++) begin
         for (int f = 0; f < 100; f++) begin
            dest = round == 0 ? s + 8 * rng.range(0, 3) : rng.range(0, NUM_TARGETS - 1);
            queue_frame(s, 11, 0, dest, rng.range(1, SEG_BYTES));
         end
      end
      drain(20000);
      set_ready(1000);
   endtask

   // A heavy target holds the turn through a run of 64-byte copies while
   // lighter targets wait, until its deficit is spent. Behind held egress,
   // each slice stores three plug frames to a target of its own, the first
   // long enough to stop the reader inside it, so that the plug fills the
   // reader and the command queue. Then come six frames that all wait in the
   // window: a long frame that leaves the heavy target a small deficit, three
   // or four 64-byte frames to it, and one or two to lighter targets, in an
   // order that differs between slices. No frame waits behind the window and
   // every frame is closed when it is picked, so the scheduler model gives
   // the exact order of the copies and the segments of each target. The
   // second round takes one segment more from the heavy target.
   task automatic turn_held();
      localparam int PLUG_BYTES  = 768;
      localparam int SHORT_BYTES = 64;
      int    plug[NUM_SLICES]         = '{0, 1, 2, 3, 4, 21, 6, 7};
      int    heavy[NUM_SLICES]        = '{8, 9, 10, 11, 12, 5, 14, 15};
      int    light[NUM_SLICES]        = '{16, 17, 18, 19, 20, 22, 30, 23};
      int    heavy_weight[NUM_SLICES] = '{2, 3, 2, 4, 2, 3, 3, 4};
      int    light_weight[NUM_SLICES] = '{1, 1, 1, 1, 1, 2, 2, 1};
      int    left_over[NUM_SLICES]    = '{6, 5, 7, 5, 8, 2, 3, -3};
      string layout[NUM_SLICES]       = '{"Hhhhhl", "lHhhhh", "Hhlhhh", "Hhhhlm", "lHhhhh", "Hhhhll", "Hlhhhh",
                                          "Hlhhhh"};
      int    second_light             = 27;
      int    second_weight            = 2;
      rpl_scheduler_model model[NUM_SLICES];
      int    target;
      int    segs;
      int    idle;
      int    heavy_ahead;
      string seen;
      string expected;
      longint seen_segs[NUM_TARGETS];

      for (int s = 0; s < NUM_SLICES; s++) begin
         reg_write_model(ADDR_WEIGHT + 16'(heavy[s]), heavy_weight[s]);
         reg_write_model(ADDR_WEIGHT + 16'(light[s]), light_weight[s]);
      end
      reg_write_model(ADDR_WEIGHT + 16'(second_light), second_weight);
      set_valid(1000);

      for (int round = 0; round < 2; round++) begin
         set_ready(0);
         for (int s = 0; s < NUM_SLICES; s++) begin
            model[s] = new();
            foreach (model[s].quantum[t]) begin
               model[s].set_weight(t, top.effective_weight(t));
            end

            // Plug, picked one frame at a time as it arrives
            for (int f = 0; f < 3; f++) begin
               queue_frame(s, 11, 0, plug[s], f == 0 ? PLUG_BYTES : SHORT_BYTES);
               void'(model[s].add_frame(plug[s], '0, f == 0 ? PLUG_BYTES / SEG_BYTES : 2));
               void'(model[s].pick());
            end

            for (int i = 0; i < layout[s].len(); i++) begin
               case (layout[s][i])
                  "H": begin
                     segs   = QUANTUM_SEGS * heavy_weight[s] - left_over[s] + round;
                     target = heavy[s];
                     queue_frame(s, 11, 0, target, SEG_BYTES * segs - rng.range(0, 31));
                  end
                  "h": begin
                     segs   = 2;
                     target = heavy[s];
                     queue_frame(s, 11, 0, target, SHORT_BYTES);
                  end
                  "l": begin
                     segs   = 2;
                     target = light[s];
                     queue_frame(s, 11, 0, target, SHORT_BYTES);
                  end
                  default: begin
                     segs   = 2;
                     target = second_light;
                     queue_frame(s, 11, 0, target, SHORT_BYTES);
                  end
               endcase
               void'(model[s].add_frame(target, '0, segs));
            end

            // Expected picks
            while (model[s].pick() >= 0) begin
            end
         end

         for (int s = 0; s < NUM_SLICES; s++) begin
            while (send_queue[s].size() > 0) @(posedge core_clk);
         end
         wait_cycles(32);
         for (int s = 0; s < NUM_SLICES; s++) begin
            egress_order[s].delete();
            order_segs[s].delete();
            order_sop_cycle[s].delete();
         end
         record_order = 1;
         set_ready(1000);
         drain(4000);
         record_order = 0;

         for (int s = 0; s < NUM_SLICES; s++) begin
            seen     = "";
            expected = "";
            foreach (egress_order[s][i]) begin
               seen = {seen, $sformatf(" %0d:%0d", egress_order[s][i], order_segs[s][i])};
            end
            foreach (model[s].pick_target[i]) begin
               expected = {expected, $sformatf(" %0d:%0d", model[s].pick_target[i],
                                               model[s].frame_segs[model[s].pick_frame[i]])};
            end
            if (seen != expected) begin
               fail($sformatf("slice %0d turn round %0d: copies left as (target:segments)%s, the deficits give%s",
                              s, round + 1, seen, expected));
            end

            // Segments per target over the round
            foreach (seen_segs[t]) begin
               seen_segs[t] = 0;
            end
            foreach (egress_order[s][i]) begin
               seen_segs[egress_order[s][i]] += order_segs[s][i];
            end
            foreach (seen_segs[t]) begin
               if (seen_segs[t] != model[s].charged[t]) begin
                  fail($sformatf("slice %0d turn round %0d: target %0d took %0d segments, the model charged %0d",
                                 s, round + 1, t, seen_segs[t], model[s].charged[t]));
               end
            end

            heavy_ahead = 0;
            foreach (egress_order[s][i]) begin
               if (egress_order[s][i] == light[s]) begin
                  break;
               end
               if (egress_order[s][i] == heavy[s]) begin
                  heavy_ahead++;
               end
            end
            idle = 0;
            for (int i = 1; i < order_sop_cycle[s].size(); i++) begin
               idle += int'(order_sop_cycle[s][i] - order_sop_cycle[s][i-1]) - order_segs[s][i-1];
            end
            $display("slice %0d turn round %0d:%s, %0d heavy copies before the light one, %0d refills, %0d idle egress cycles",
                     s, round + 1, seen, heavy_ahead, model[s].refills, idle);
            // The command queue holds two picks ahead, which covers the cycles
            // of a refill, so copies of closed frames leave back to back.
            if (idle != 0) begin
               fail($sformatf("slice %0d turn round %0d: %0d idle egress cycles between copies of closed frames with egress ready",
                              s, round + 1, idle));
            end
         end
      end
   endtask

   // The heavy target keeps the turn while its next copy waits for its tag
   // word. Behind held egress, each slice stores the plug of turn_held, six
   // one-segment frames to a filler target that fill the window, then four or
   // five one-segment frames to a heavy target (weight 15), each with an
   // extra copy to a sniffer, and one frame to a light target. The heavy and
   // light frames wait in the descriptor queue. A stream of two-segment
   // frames to a target held by its rate limit follows, and its head lookups
   // take the lookup port every other cycle. Once egress opens and the filler
   // frames are picked, the heavy frames enter the window and their tag words
   // arrive one every two cycles, so the heavy target picks one copy, finds
   // no next copy in the following cycle, and picks again a cycle later. The
   // light target and the sniffer are eligible in those cycles. The egress
   // order and the segments of every target must follow the scheduler model,
   // in which the heavy target keeps the turn until its copies are out.
   task automatic turn_through_tags();
      localparam int PLUG_BYTES = 768;
      localparam int FILLERS    = 6;
      localparam int STREAM     = 48;
      localparam int SNIFFER    = 25;
      localparam int BLOCKED    = 31;
      localparam int ENTRY_SRC  = 14;
      int    plug[NUM_SLICES]         = '{16, 17, 18, 19, 20, 21, 22, 23};
      int    filler[NUM_SLICES]       = '{0, 1, 2, 3, 4, 5, 6, 7};
      int    heavy[NUM_SLICES]        = '{9, 13, 9, 13, 9, 13, 9, 13};
      int    light[NUM_SLICES]        = '{24, 28, 29, 26, 28, 24, 26, 29};
      int    heavy_frames[NUM_SLICES] = '{4, 5, 5, 4, 5, 4, 4, 5};
      rpl_scheduler_model model[NUM_SLICES];
      int    first[NUM_SLICES];
      int    expected_copies[NUM_SLICES];
      int    heavy_run;
      bit    done;
      string seen;
      string expected;
      longint seen_segs[NUM_TARGETS];

      // The sniffer and the light targets already have a weight of 1
      reg_write_model(ADDR_WEIGHT + 16'(9), 15);
      reg_write_model(ADDR_WEIGHT + 16'(13), 15);
      program_lookup(8'hFF, lookup_index(ENTRY_SRC, 1), 32'h1 << SNIFFER, 32'h7A95_0001);

      // A rate of 1/256 into an empty bucket of depth 0 never gives a token
      reg_write_model(ADDR_BURST + 16'(BLOCKED), 0);
      reg_write_model(ADDR_RATE + 16'(BLOCKED), 1);

      set_valid(1000);
      set_ready(0);
      for (int s = 0; s < NUM_SLICES; s++) begin
         model[s] = new();
         foreach (model[s].quantum[t]) begin
            model[s].set_weight(t, top.effective_weight(t));
         end
         model[s].rate_ok[BLOCKED] = 0;
         first[s] = top.slices[s].next_seq;

         // Plug, picked one frame at a time as it arrives
         for (int f = 0; f < 3; f++) begin
            queue_frame(s, 11, 0, plug[s], f == 0 ? PLUG_BYTES : 64);
            void'(model[s].add_frame(plug[s], '0, f == 0 ? PLUG_BYTES / SEG_BYTES : 2));
            void'(model[s].pick());
         end

         for (int f = 0; f < FILLERS; f++) begin
            queue_frame(s, 11, 0, filler[s], rng.range(1, 32));
            void'(model[s].add_frame(filler[s], '0, 1));
         end
         for (int f = 0; f < heavy_frames[s]; f++) begin
            queue_frame(s, ENTRY_SRC, 1, heavy[s], rng.range(1, 16));
            void'(model[s].add_frame(heavy[s], 32'h1 << SNIFFER, 1));
         end
         queue_frame(s, 11, 0, light[s], rng.range(1, 32));
         void'(model[s].add_frame(light[s], '0, 1));
         for (int f = 0; f < STREAM; f++) begin
            queue_frame(s, 11, 0, BLOCKED, rng.range(33, 64));
            void'(model[s].add_frame(BLOCKED, '0, 2));
         end

         // Expected picks, the blocked stream last
         while (model[s].pick() >= 0) begin
         end
         expected_copies[s] = model[s].pick_target.size();
         model[s].rate_ok[BLOCKED] = 1;
         while (model[s].pick() >= 0) begin
         end
      end

      // Egress opens with the stream under way
      for (int s = 0; s < NUM_SLICES; s++) begin
         while (send_queue[s].size() > 2 * (STREAM - 4)) @(posedge core_clk);
      end
      clear_copies();
      record_copies = 1;
      set_ready(1000);

      // Everything but the stream out, then the stream let go
      done = 0;
      for (int wait_for = 0; wait_for < 2000 && !done; wait_for++) begin
         @(posedge core_clk);
         done = 1;
         for (int s = 0; s < NUM_SLICES; s++) begin
            if (copy_frame[s].size() < expected_copies[s]) done = 0;
         end
      end
      reg_write_model(ADDR_RATE + 16'(BLOCKED), 0);
      drain(4000);
      record_copies = 0;

      for (int s = 0; s < NUM_SLICES; s++) begin
         seen     = "";
         expected = "";
         foreach (copy_frame[s][i]) begin
            if (copy_frame[s][i] == null) begin
               seen = {seen, $sformatf(" %0d?", copy_target[s][i])};
            end else begin
               seen = {seen, $sformatf(" %0d%s:%0d", copy_target[s][i], copy_mirror[s][i] ? "x" : "",
                                       copy_frame[s][i].seq - first[s])};
            end
         end
         foreach (model[s].pick_target[i]) begin
            expected = {expected, $sformatf(" %0d%s:%0d", model[s].pick_target[i],
                                            model[s].pick_mirror[i] ? "x" : "", model[s].pick_frame[i])};
         end
         if (seen != expected) begin
            fail($sformatf("slice %0d turn through tag reads: copies left as (target:frame, x for tagged)%s, the deficits give%s",
                           s, seen, expected));
         end

         // Segments per target
         foreach (seen_segs[t]) begin
            seen_segs[t] = 0;
         end
         foreach (copy_frame[s][i]) begin
            if (copy_frame[s][i] != null) begin
               seen_segs[copy_target[s][i]] += copy_frame[s][i].segments();
            end
         end
         foreach (seen_segs[t]) begin
            if (seen_segs[t] != model[s].charged[t]) begin
               fail($sformatf("slice %0d turn through tag reads: target %0d took %0d segments, the model charged %0d",
                              s, t, seen_segs[t], model[s].charged[t]));
            end
         end

         // Heavy copies in a row from the first one
         heavy_run = 0;
         foreach (copy_target[s][i]) begin
            if (copy_target[s][i] == heavy[s]) begin
               heavy_run++;
            end else if (heavy_run > 0) begin
               break;
            end
         end
         if (s == 0 || seen != expected) begin
            $display("slice %0d turn through tag reads: %0d of %0d heavy copies in one run, %0d copies in all",
                     s, heavy_run, heavy_frames[s], copy_frame[s].size());
         end
      end
   endtask

   // ==========================================================================
   // Run: registers
   // ==========================================================================

   task automatic run_registers();
      bit [15:0] unlisted[8] = '{16'h0004, 16'h00FF, 16'h01A0, 16'h1100, 16'h1FFF, 16'h4100, 16'h8001, 16'hFFFF};
      int        targets[4]  = '{0, 8, 17, 31};
      int        wide[3]     = '{0, 17, 31};
      bit [31:0] data;
      bit [31:0] earlier;

      bring_up(CORE_RESET_MIN, CTRL_RESET_MIN);

      // Reset values
      reg_expect(ADDR_ID, ID_VALUE, "ID");
      reg_expect(ADDR_STATUS, 32'hFF, "STATUS");
      reg_check(ADDR_DATA_LO);
      reg_check(ADDR_DATA_HI);
      foreach (targets[i]) begin
         reg_check(ADDR_RATE + 16'(targets[i]));
         reg_check(ADDR_BURST + 16'(targets[i]));
         reg_check(ADDR_SHARE + 16'(targets[i]));
         reg_check(ADDR_WEIGHT + 16'(targets[i]));
         reg_expect(ADDR_OCCUPANCY + 16'(targets[i]), 0, "OCCUPANCY after reset");
      end
      for (int s = 0; s < NUM_SLICES; s++) begin
         reg_check(slice_address(s, rng.range(0, 127)));
         reg_expect(slice_address(s, SLICE_STATUS), 32'h1, "SLICE_STATUS after reset");
         reg_expect(slice_address(s, CNT_FRAMES), 0, "CNT_FRAMES after reset");
      end

      // Field widths
      foreach (wide[i]) begin
         reg_write_model(ADDR_RATE + 16'(wide[i]), 32'hFFFF_FFFF);
         reg_write_model(ADDR_BURST + 16'(wide[i]), 32'hFFFF_FFFF);
         reg_write_model(ADDR_SHARE + 16'(wide[i]), 32'hFFFF_FFFF);
         reg_write_model(ADDR_WEIGHT + 16'(wide[i]), 32'hFFFF_FFFF);
         reg_check(ADDR_RATE + 16'(wide[i]));
         reg_check(ADDR_BURST + 16'(wide[i]));
         reg_check(ADDR_SHARE + 16'(wide[i]));
         reg_check(ADDR_WEIGHT + 16'(wide[i]));
         reg_write_model(ADDR_RATE + 16'(wide[i]), 32'(rng.next()));
         reg_write_model(ADDR_BURST + 16'(wide[i]), 32'(rng.next()));
         reg_write_model(ADDR_WEIGHT + 16'(wide[i]), 32'(rng.next()));
         reg_check(ADDR_RATE + 16'(wide[i]));
         reg_check(ADDR_BURST + 16'(wide[i]));
         reg_check(ADDR_WEIGHT + 16'(wide[i]));
      end
      reg_write_model(ADDR_DATA_LO, 32'hA5A5_5A5A);
      reg_write_model(ADDR_DATA_HI, 32'h0123_4567);
      reg_check(ADDR_DATA_LO);
      reg_check(ADDR_DATA_HI);

      // Read-only and unlisted addresses
      reg_write_model(ADDR_ID, 32'h0);
      reg_write_model(ADDR_STATUS, 32'h0);
      reg_write_model(ADDR_OCCUPANCY + 3, 32'h55);
      reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
      reg_expect(ADDR_STATUS, 32'hFF, "STATUS after a write");
      reg_expect(ADDR_OCCUPANCY + 3, 0, "OCCUPANCY after a write");
      foreach (unlisted[i]) begin
         reg_write_model(unlisted[i], 32'hFFFF_FFFF);
         reg_expect(unlisted[i], 0, "unlisted address");
      end
      reg_check(ADDR_RATE + 0);
      reg_check(ADDR_BURST + 0);
      reg_check(ADDR_DATA_LO);

      // Slice addresses
      for (int s = 0; s < NUM_SLICES; s++) begin
         int entry;
         entry = rng.range(0, 127);
         reg_write_model(ADDR_DATA_LO, 32'(rng.next()));
         reg_write_model(ADDR_DATA_HI, 32'(rng.next()));
         reg_write_model(slice_address(s, entry), 32'(rng.next()));
         reg_write_model(ADDR_DATA_HI, 0);
         reg_check(slice_address(s, entry));
         reg_check(ADDR_DATA_HI);
         if (s != 0 && s != NUM_SLICES - 1) begin
            continue;
         end
         reg_write_model(ADDR_DATA_LO, 32'hFFFF_FFFF);
         reg_write_model(ADDR_DATA_HI, 32'hFFFF_FFFF);
         reg_write_model(slice_address(s, 'h080), 0);
         reg_write_model(slice_address(s, 'h3FF), 0);
         reg_write_model(slice_address(s, SLICE_STATUS), 0);
         reg_expect(slice_address(s, 'h080), 0, "unused slice address");
         reg_expect(slice_address(s, 'h0FF), 0, "unused slice address");
         reg_expect(slice_address(s, 'h105), 0, "unused slice address");
         reg_expect(slice_address(s, 'h3FF), 0, "unused slice address");
         reg_expect(slice_address(s, SLICE_STATUS), 32'h1, "SLICE_STATUS after a write");
         reg_check(ADDR_DATA_HI);
         reg_check(slice_address(s, entry));
      end
      foreach (wide[i]) begin
         reg_write_model(ADDR_RATE + 16'(wide[i]), 0);
         reg_write_model(ADDR_BURST + 16'(wide[i]), BURST_RESET);
         reg_write_model(ADDR_SHARE + 16'(wide[i]), SHARE_RESET);
         reg_write_model(ADDR_WEIGHT + 16'(wide[i]), WEIGHT_RESET);
      end

      // Counters count, take a written value, and wrap
      program_lookup(8'hFF, lookup_index(12, 0), 32'h0000_0C00, 32'h0C0C_0000);
      set_ready(1000);
      set_valid(1000);
      for (int s = 0; s < NUM_SLICES; s++) begin
         for (int f = 0; f < 5; f++) begin
            queue_frame(s, 12, f % 2 == 0 ? 0 : 1, 20 + (s % 4), rng.range(64, 600));
         end
      end
      drain(10000);
      reg_write_model(ADDR_DATA_LO, 32'hFFFF_FFFE);
      for (int s = 0; s < NUM_SLICES; s++) begin
         reg_write_model(slice_address(s, CNT_FRAMES), 0);
         reg_write_model(slice_address(s, CNT_COPIES), 0);
      end
      reg_write_model(ADDR_DATA_LO, 32'h0000_1000);
      for (int s = 0; s < NUM_SLICES; s++) begin
         reg_write_model(slice_address(s, CNT_DROPS), 0);
         reg_write_model(slice_address(s, CNT_DISCARDS), 0);
      end
      for (int s = 0; s < NUM_SLICES; s++) begin
         for (int f = 0; f < 4; f++) begin
            queue_frame(s, 12, 0, 20, 64);
         end
      end
      drain(10000);
      check_counters(8'hFF);

      // Accesses during traffic
      set_ready(600);
      set_valid(900);
      for (int s = 0; s < NUM_SLICES; s++) begin
         for (int f = 0; f < 30; f++) begin
            queue_frame(s, 12, rng.range(0, 1), rng.range(16, 23), random_length(500, 20));
         end
      end
      for (int i = 0; i < 8 && !slices_idle(); i++) begin
         int target;
         target = rng.range(0, 31);
         reg_write_model(ADDR_WEIGHT + 16'(target), rng.range(0, 15));
         reg_check(ADDR_WEIGHT + 16'(target));
         reg_write_model(ADDR_SHARE + 16'(target), rng.range(OCCUPANCY_MAX, 16383));
         reg_check(ADDR_SHARE + 16'(target));
         reg_read_raw(slice_address(i % 8, CNT_FRAMES), earlier);
         reg_read_raw(slice_address(i % 8, CNT_FRAMES), data);
         if (data < earlier || data > top.slices[i % 8].cnt_frames) begin
            fail($sformatf("slice %0d CNT_FRAMES read %0d after %0d, with %0d frames accepted", i % 8, data,
                           earlier, top.slices[i % 8].cnt_frames));
         end
         reg_read_raw(ADDR_OCCUPANCY + 16'(rng.range(16, 23)), data);
         if (data > OCCUPANCY_MAX) begin
            fail($sformatf("occupancy read %0d, above what the rings hold", data));
         end
         reg_check(ADDR_ID);
      end
      drain(40000);

      run_lookup_in_traffic();
      lookups_under_heads();
      check_occupancy_zero(32'h0FFF_0040);
      finish_run();
   endtask

   // A lookup write while frames of that entry are queued: frames looked up
   // before the write keep the old mask, and those that enter the window
   // after it carry the new tag word
   task automatic run_lookup_in_traffic();
      localparam int ENTRY = 13 * 4 + 2;
      bit [63:0] old_entry;
      bit [63:0] new_entry;
      longint    begin_cycle;
      longint    end_cycle;
      int        must_new[NUM_SLICES][$];
      int        mixed;
      bit [31:0] rdata;
      bit        aborted;

      old_entry = {32'h01D0_01D0, 32'h0000_0001 << 26};
      new_entry = {32'h0E30_0E30, 32'h0000_0001 << 27};
      program_lookup(8'hFF, ENTRY, old_entry[31:0], old_entry[63:32]);
      keep_heads = 1;
      set_ready(300);
      set_valid(1000);
      for (int s = 0; s < NUM_SLICES; s++) begin
         heads[s].delete();
         for (int f = 0; f < 110; f++) begin
            queue_frame(s, 13, 2, s, rng.range(64, 200));
         end
      end
      wait_cycles(800);

      reg_write_model(ADDR_DATA_LO, new_entry[31:0]);
      reg_write_model(ADDR_DATA_HI, new_entry[63:32]);
      for (int s = 0; s < NUM_SLICES; s++) begin
         int first;
         begin_cycle = cycle;
         top.slices[s].lookup_write_begin(ENTRY, new_entry);
         first = heads[s].size();
         reg_access(1, slice_address(s, ENTRY), 32'h0, rdata, aborted);
         top.slices[s].lookup_write_end();
         end_cycle = cycle;
         // Frames with old masks that had more than a window and the
         // command queue ahead of them had not entered the window yet
         foreach (heads[s][i]) begin
            if (heads[s][i].head_cycle < begin_cycle &&
                top.slices[s].waiting_before(heads[s][i]) >= WINDOW_FRAMES + 3) begin
               must_new[s].push_back(i);
            end
         end
         $display("slice %0d lookup write between cycles %0d and %0d, %0d frames must take the new tag word",
                  s, begin_cycle, end_cycle, must_new[s].size());
      end
      for (int s = 0; s < NUM_SLICES; s++) begin
         for (int f = 0; f < 30; f++) begin
            queue_frame(s, 13, 2, s, rng.range(64, 200));
         end
      end
      set_ready(800);
      drain(40000);
      for (int s = 0; s < NUM_SLICES; s++) begin
         top.slices[s].finish();
      end

      // Outcome per frame, in frame order
      mixed = 0;
      for (int s = 0; s < NUM_SLICES; s++) begin
         bit seen_new_mask;
         bit seen_new_tag;
         seen_new_mask = 0;
         seen_new_tag  = 0;
         foreach (heads[s][i]) begin
            rpl_frame frame;
            bit       new_mask;
            bit       old_mask;
            bit       new_tag;
            frame    = heads[s][i];
            new_mask = frame.extras_seen[27];
            old_mask = frame.extras_seen[26];
            new_tag  = frame.tag_seen == new_entry[63:32];
            if (new_mask == old_mask) begin
               fail($sformatf("%s: extra copies %08h fit neither the old nor the new mask", frame.name(),
                              frame.extras_seen));
               continue;
            end
            if (new_mask && !new_tag) begin
               fail($sformatf("%s: new mask with the old tag word", frame.name()));
            end
            if (seen_new_mask && !new_mask) begin
               fail($sformatf("%s: old mask after a frame with the new mask", frame.name()));
            end
            if (seen_new_tag && !new_tag) begin
               fail($sformatf("%s: old tag word after a frame with the new one", frame.name()));
            end
            if (old_mask && new_tag) begin
               mixed++;
            end
            seen_new_mask |= new_mask;
            seen_new_tag  |= new_tag;
         end
         foreach (must_new[s][i]) begin
            if (heads[s][must_new[s][i]].tag_seen != new_entry[63:32]) begin
               fail($sformatf("%s entered the window after the lookup write but kept the old tag word",
                              heads[s][must_new[s][i]].name()));
            end
         end
         if (!seen_new_mask) begin
            fail($sformatf("slice %0d: no frame took the new mask", s));
         end
      end
      $display("frames with the old mask and the new tag word: %0d", mixed);
      if (mixed == 0) begin
         fail("no frame showed the old mask with the new tag word");
      end
      keep_heads = 0;
      check_counters(8'hFF);
   endtask

   // Lookup accesses that meet head lookups. Frames of one segment at one a
   // cycle put a head lookup on the lookup port in every cycle of a stream, so
   // an access to the table can be served only after the stream's last head.
   // A read raised early in a stream must be answered after its last head. A
   // write taken early in a stream must leave every frame of the stream with
   // the old mask, and the read behind it, held while the slice is busy with
   // the write, must be answered after the last head with the new entry.
   task automatic lookups_under_heads();
      localparam int SOURCE = 14;
      localparam int CLASS  = 3;
      localparam int ENTRY  = SOURCE * 4 + CLASS;
      localparam int DEST   = 6;
      localparam int EXTRA  = 25;
      localparam int FRAMES = 120;
      int        slices[2] = '{0, 7};
      bit [63:0] old_entry;
      bit [63:0] new_entry;
      int        idle_cycles;
      longint    raised;
      longint    taken;
      longint    answered;
      longint    last_head;
      int        met;
      int        changed;
      bit [31:0] rdata;
      bit        aborted;

      // The old mask names only the normal destination, which is ignored, so
      // the stream has no extra copy and no tag word read.
      old_entry = {32'h0A1D_0A1D, 32'h0000_0001 << DEST};
      new_entry = {32'h0B2E_0B2E, 32'h0000_0001 << EXTRA};
      set_ready(1000);
      set_valid(1000);
      program_lookup(8'h81, ENTRY, old_entry[31:0], old_entry[63:32]);
      reg_check(slice_address(0, ENTRY));
      idle_cycles = int'(cmd_ack_cycle - cmd_req_cycle);
      $display("lookup read of an idle slice answered after %0d core cycles", idle_cycles);

      foreach (slices[i]) begin
         int s;
         s = slices[i];
         keep_heads = 1;

         // Read
         heads[s].delete();
         head_stream(s, SOURCE, CLASS, DEST, FRAMES);
         reg_check(slice_address(s, ENTRY));
         raised   = cmd_req_cycle;
         answered = cmd_ack_cycle;
         reg_check(ADDR_DATA_HI);
         drain(4000);
         last_head = heads[s][$].head_cycle;
         $display("slice %0d lookup read raised at cycle %0d, answered at %0d, last head at %0d", s, raised,
                  answered, last_head);
         if (last_head - raised < 2 * idle_cycles) begin
            fail($sformatf("bench error: slice %0d head stream ended %0d cycles after the read was raised", s,
                           last_head - raised));
         end
         if (answered <= last_head) begin
            fail($sformatf("slice %0d: lookup read raised at cycle %0d answered at %0d, before the last head of the stream at %0d",
                           s, raised, answered, last_head));
         end

         // Write, then a read behind it
         reg_write_model(ADDR_DATA_LO, new_entry[31:0]);
         reg_write_model(ADDR_DATA_HI, new_entry[63:32]);
         heads[s].delete();
         head_stream(s, SOURCE, CLASS, DEST, FRAMES);
         top.slices[s].lookup_write_begin(ENTRY, new_entry);
         reg_access(1, slice_address(s, ENTRY), 32'h0, rdata, aborted);
         taken = cmd_ack_cycle;
         reg_access(0, slice_address(s, ENTRY), 32'h0, rdata, aborted);
         answered = cmd_ack_cycle;
         top.slices[s].lookup_write_end();
         top.read_done(slice_address(s, ENTRY), rdata);
         if (rdata != new_entry[31:0]) begin
            fail($sformatf("slice %0d: lookup read behind a held write returned %08h, expected %08h", s, rdata,
                           new_entry[31:0]));
         end
         reg_check(ADDR_DATA_HI);
         drain(4000);
         last_head = heads[s][$].head_cycle;
         $display("slice %0d lookup write taken by cycle %0d, read behind it answered at %0d, last head at %0d", s,
                  taken, answered, last_head);
         if (answered <= last_head) begin
            fail($sformatf("slice %0d: read behind a lookup write answered at cycle %0d, before the last head of the stream at %0d",
                           s, answered, last_head));
         end
         met     = 0;
         changed = 0;
         foreach (heads[s][f]) begin
            if (heads[s][f].head_cycle >= taken) begin
               met++;
               if (heads[s][f].extras_seen != 0) begin
                  changed++;
                  fail($sformatf("%s: head at cycle %0d, while the lookup write waited, took the new mask",
                                 heads[s][f].name(), heads[s][f].head_cycle));
               end
            end
         end
         $display("slice %0d frames whose head met the waiting lookup write: %0d, with the new mask: %0d", s, met,
                  changed);
         if (met == 0) begin
            fail($sformatf("slice %0d: no head met the waiting lookup write", s));
         end

         // Frames after the write take the new entry
         for (int f = 0; f < 4; f++) begin
            queue_frame(s, SOURCE, CLASS, DEST, rng.range(64, 200));
         end
         drain(4000);
         keep_heads = 0;
      end
      check_counters(8'h81);
   endtask

   // Frames of one segment on one entry, returning once the first is taken
   task automatic head_stream(input int s, input int source, input int vlan_class, input int dest, input int frames);
      longint first;
      first = accepted_heads[s];
      for (int f = 0; f < frames; f++) begin
         queue_frame(s, source, vlan_class, dest, rng.range(1, SEG_BYTES));
      end
      while (accepted_heads[s] == first) begin
         @(posedge core_clk);
      end
   endtask

   // ==========================================================================
   // Run: core_reset
   // ==========================================================================

   // Length of one access with nothing else going on, in core cycles
   task automatic measure_access(output int length);
      bit [31:0] data;
      reg_read_raw(ADDR_ID, data);
      length = int'(cmd_ack_cycle - cmd_req_cycle);
      $display("register access acknowledged %0d core cycles after its request", length);
   endtask

   task automatic run_core_reset();
      bit [31:0] data;
      bit        aborted;
      int        access_cycles;
      int        discards;
      bit        acked_first;
      longint    release_at;

      bring_up(CORE_RESET_MIN, CTRL_RESET_MIN);
      measure_access(access_cycles);
      for (int s = 0; s < NUM_SLICES; s++) begin
         program_lookup(8'h01 << s, lookup_index(14, 0), 32'h1 << (24 + s % 4), 32'h0FF0_0000 | s);
      end

      // Mid-traffic, in the middle of frames and of a register write
      set_ready(800);
      set_valid(1000);
      for (int s = 0; s < NUM_SLICES; s++) begin
         for (int f = 0; f < 16; f++) begin
            queue_frame(s, 14, 0, s, rng.range(64, 3000));
         end
      end
      wait_cycles(700);
      acked_first = 0;
      fork
         reg_access(1, ADDR_RATE + 5, 32'h1234, data, aborted);
         begin
            wait_cycles(access_cycles / 2);
            @(negedge core_clk);
            acked_first = reg_state != REG_WAIT_ACK;
            core_reset_assert();
            repeat (CORE_RESET_MIN) @(posedge core_clk);
            @(negedge core_clk);
            core_reset_release();
         end
      join
      if (ack_count != 1 || aborted) begin
         fail($sformatf("write across a core reset acknowledged %0d times", ack_count));
      end

      // Access in the first cycle after the reset: the lookup reads as cleared
      release_at = core_release_cycle;
      reg_read_raw(slice_address(3, lookup_index(14, 0)), data);
      if (data != 0) begin
         fail($sformatf("lookup entry read %08h right after a core reset, expected 0", data));
      end
      if (cmd_ack_cycle - release_at < CLEAR_CYCLES_MIN) begin
         fail($sformatf("slice access acknowledged %0d cycles after the core reset, before the lookup clear",
                        cmd_ack_cycle - release_at));
      end

      // A write pending at the control port lands after the reset, and one
      // already acknowledged is not repeated
      reg_read_raw(ADDR_RATE + 5, data);
      if (data != 32'h1234 && (data != 0 || !acked_first)) begin
         fail($sformatf("RATE[5] reads %08h after a core reset during its write", data));
      end
      top.rate[5] = data[15:0];

      // Before the table is written again, frames go to their normal
      // destination only, and the rest of every cut frame is discarded
      drain(40000);
      discards = 0;
      for (int s = 0; s < NUM_SLICES; s++) begin
         discards += top.slices[s].cnt_discards;
      end
      $display("segments of cut frames discarded after the core reset: %0d", discards);
      if (discards == 0) begin
         fail("no frame was cut by the core reset");
      end
      check_counters(8'hFF);

      // Reset start swept over one access, each access kind in turn
      for (int offset = 0; offset <= access_cycles + 6; offset++) begin
         sweep_core_reset(offset, offset % 4);
      end

      // An access raised in the first control cycle after the reset ends
      for (int kind = 0; kind < 4; kind++) begin
         access_after_core_reset(kind);
      end

      // Traffic after it all
      for (int s = 0; s < NUM_SLICES; s++) begin
         program_lookup(8'h01 << s, lookup_index(14, 1), 32'h1 << (8 + s), 32'h0FF1_0000 | s);
      end
      set_ready(900);
      for (int s = 0; s < NUM_SLICES; s++) begin
         for (int f = 0; f < 10; f++) begin
            queue_frame(s, 14, f % 2, s, rng.range(64, 1514));
         end
      end
      drain(40000);
      reset_with_held_copies();
      ladder_after_reset();
      reset_release_in_test_mode();
      finish_run();
   endtask

   // With egress held, every slice holds at least two copies to every target
   // when the core reset comes. Afterwards each slice charges a quarter of the
   // targets past their quantum with a 65-segment frame, and the next frame
   // to each after an idle spell must follow the plan of the first frame
   // after the reset.
   task automatic reset_with_held_copies();
      localparam int HELD_FRAMES = 72;
      int plan[NUM_SLICES];

      set_valid(1000);
      set_ready(0);
      for (int s = 0; s < NUM_SLICES; s++) begin
         for (int f = 0; f < HELD_FRAMES; f++) begin
            queue_frame(s, 14, 0, f % NUM_TARGETS, 64);
         end
      end
      wait_cycles(300);
      for (int s = 0; s < NUM_SLICES; s++) begin
         if (send_queue[s].size() > 0) begin
            fail($sformatf("slice %0d: %0d segments of %0d short frames not taken with egress held", s,
                           send_queue[s].size(), HELD_FRAMES));
         end
      end
      core_reset_pulse(CORE_RESET_MIN);
      wait_status_ready(4000);

      set_ready(1000);
      measure_latency = 1;
      for (int s = 0; s < NUM_SLICES; s++) begin
         top.slices[s].head_latency.delete();
      end
      for (int j = 0; j < NUM_TARGETS / 4; j++) begin
         for (int s = 0; s < NUM_SLICES; s++) begin
            queue_frame(s, 14, 0, 4 * j + (s + 1) % 4, 2080);
         end
         drain(4000);
         wait_cycles(8);
         if (j == 0) begin
            take_plan(plan);
         end
         for (int s = 0; s < NUM_SLICES; s++) begin
            queue_frame(s, 14, 0, 4 * j + (s + 1) % 4, 64);
         end
         drain(4000);
         wait_cycles(8);
         check_plan(plan, $sformatf("after a core reset with copies held, round %0d", j));
      end
      measure_latency = 0;
   endtask

   // The targets that the first round above charged past their quantum have
   // been idle since, so they hold their quantum again, whatever the reset
   // cut off, and a ladder on them follows the same rules as from power-up.
   task automatic ladder_after_reset();
      int deep[NUM_SLICES];
      int light[NUM_SLICES];
      for (int s = 0; s < NUM_SLICES; s++) begin
         deep[s]  = (s + 1) % 4;
         light[s] = deep[s] + 16;
      end
      deficit_ladder(deep, light, 255, "ladder after a core reset");
   endtask

   // Cycles from core_rst_n rising to ing_ready of each slice
   task automatic release_to_ready(output longint ready_after[NUM_SLICES]);
      bit waiting;
      core_reset_pulse(CORE_RESET_MIN);
      foreach (ready_after[s]) ready_after[s] = -1;
      waiting = 1;
      while (waiting && cycle - core_release_cycle < 4000) begin
         @(posedge core_clk);
         waiting = 0;
         for (int s = 0; s < NUM_SLICES; s++) begin
            if (ready_after[s] < 0 && ing_ready[s]) begin
               ready_after[s] = cycle - core_release_cycle;
            end
            waiting |= ready_after[s] < 0;
         end
      end
      wait_status_ready(4000);
   endtask

   // In test mode the reset synchronizers pass the pins straight through,
   // so every slice leaves reset earlier than through the synchronizer
   task automatic reset_release_in_test_mode();
      longint through_sync[NUM_SLICES];
      longint through_pins[NUM_SLICES];

      release_to_ready(through_sync);
      @(negedge core_clk);
      test_mode = 1;
      release_to_ready(through_pins);
      @(negedge core_clk);
      test_mode = 0;
      for (int s = 0; s < NUM_SLICES; s++) begin
         $display("slice %0d ing_ready %0d cycles after core_rst_n rose, %0d in test mode", s, through_sync[s],
                  through_pins[s]);
         if (through_sync[s] < 0 || through_pins[s] < 0) begin
            fail($sformatf("slice %0d: ing_ready never rose after a core reset", s));
         end else if (through_pins[s] >= through_sync[s]) begin
            fail($sformatf("slice %0d: in test mode ing_ready rose %0d cycles after core_rst_n, not earlier than the %0d through the synchronizer",
                           s, through_pins[s], through_sync[s]));
         end
      end
   endtask

   // One access with a minimum core reset starting offset cycles after its
   // request. kind: 0 top write, 1 top read, 2 slice write, 3 slice read.
   task automatic sweep_core_reset(input int offset, input int kind);
      bit [15:0] addr;
      bit [31:0] value;
      bit [31:0] data;
      bit        aborted;
      bit        acked_first;
      int        target;

      target = offset % NUM_TARGETS;
      value  = 32'h100 + offset;
      case (kind)
         0: addr = ADDR_RATE + 16'(target);
         1: addr = ADDR_ID;
         2: addr = slice_address(offset % NUM_SLICES, 5);
         default: addr = slice_address(offset % NUM_SLICES, SLICE_STATUS);
      endcase
      if (kind == 2) begin
         reg_write_model(ADDR_DATA_LO, value);
      end
      acked_first = 0;
      fork
         reg_access(kind % 2 == 0, addr, value, data, aborted);
         begin
            while (reg_state != REG_WAIT_ACK) @(posedge core_clk);
            wait_cycles(offset);
            @(negedge core_clk);
            acked_first = reg_state != REG_WAIT_ACK;
            core_reset_assert();
            repeat (CORE_RESET_MIN) @(posedge core_clk);
            @(negedge core_clk);
            core_reset_release();
         end
      join
      if (ack_count != 1 || aborted) begin
         fail($sformatf("access %04h with a core reset %0d cycles in: acknowledged %0d times", addr, offset,
                        ack_count));
      end
      if (kind == 1 && data != ID_VALUE) begin
         fail($sformatf("ID read with a core reset %0d cycles in returned %08h", offset, data));
      end
      if (kind == 3 && data != 1) begin
         fail($sformatf("SLICE_STATUS read with a core reset %0d cycles in returned %08h", offset, data));
      end
      wait_status_ready(4000);

      // An access acknowledged before the reset is never repeated after it
      if (kind == 0) begin
         reg_read_raw(addr, data);
         if (acked_first && data != 0) begin
            fail($sformatf("write acknowledged before a core reset %0d cycles in was repeated after it (%08h)",
                           offset, data));
         end
         if (data != 0 && data != value) begin
            fail($sformatf("RATE after a core reset %0d cycles into its write reads %08h", offset, data));
         end
         top.rate[target] = data[15:0];
      end
      // The reset clears SLICE_DATA_LO/HI too, so a slice write performed
      // after it writes zero
      if (kind == 2) begin
         reg_expect(addr, 0, $sformatf("lookup entry after a core reset %0d cycles into its write", offset));
      end
      if (offset % 8 == 0) begin
         reg_write_model(ADDR_WEIGHT + 16'(target), 7);
         reg_check(ADDR_WEIGHT + 16'(target));
      end
   endtask

   // The access waits for the lookup clear where it needs a slice
   task automatic access_after_core_reset(input int kind);
      bit [31:0] data;
      core_reset_pulse(CORE_RESET_MIN);
      case (kind)
         0: begin
            reg_write_model(ADDR_RATE + 11, 32'h0321);
            reg_check(ADDR_RATE + 11);
         end
         1: reg_expect(ADDR_ID, ID_VALUE, "ID read right after a core reset");
         2: begin
            reg_write_model(slice_address(kind + 3, 9), 0);
            reg_check(slice_address(kind + 3, 9));
         end
         default: reg_expect(slice_address(kind, SLICE_STATUS), 32'h1, "SLICE_STATUS read right after a core reset");
      endcase
      if (kind >= 2 && cmd_ack_cycle - core_release_cycle < CLEAR_CYCLES_MIN) begin
         fail($sformatf("slice access acknowledged %0d cycles after a core reset, before the lookup clear",
                        cmd_ack_cycle - core_release_cycle));
      end
      wait_status_ready(4000);
   endtask

   // ==========================================================================
   // Run: ctrl_reset
   // ==========================================================================

   task automatic run_ctrl_reset();
      bit [31:0] data;
      bit        aborted;
      int        access_cycles;
      int        ack_edges;
      int        worst_edges;

      bring_up(CORE_RESET_MIN, CTRL_RESET_MIN);
      measure_access(access_cycles);
      for (int s = 0; s < NUM_SLICES; s++) begin
         program_lookup(8'h01 << s, lookup_index(15, 0), 32'h1 << (16 + s), 32'h0C71_0000 | s);
      end

      // Mid-traffic and mid-access: traffic goes on untouched
      set_ready(800);
      set_valid(1000);
      for (int s = 0; s < NUM_SLICES; s++) begin
         for (int f = 0; f < 20; f++) begin
            queue_frame(s, 15, 0, s, rng.range(64, 2000));
         end
      end
      wait_cycles(600);
      fork
         reg_access(1, ADDR_RATE + 9, 32'h0777, data, aborted);
         begin
            wait_cycles(access_cycles / 2);
            @(negedge core_clk);
            ctrl_reset_assert();
            repeat (CTRL_RESET_MIN) @(posedge ctrl_clk);
            @(negedge ctrl_clk);
            ctrl_reset_release();
         end
      join
      if (!aborted) begin
         $display("write finished before the control reset took hold");
      end

      // First cycle after the reset: a later write wins over the abandoned one
      reg_write_model(ADDR_RATE + 9, 32'h0055);
      reg_check(ADDR_RATE + 9);
      reg_expect(ADDR_ID, ID_VALUE, "ID after a control reset");
      drain(40000);
      check_counters(8'hFF);

      // Control reset swept over one access, two core cycles a step, so that
      // every control cycle of the handshake is hit at least twice
      for (int offset = 0; offset <= access_cycles + 6; offset += 2) begin
         sweep_ctrl_reset(offset, (offset / 2) % 4, 0);
      end

      // Both resets together, at their minimum lengths
      for (int offset = 0; offset <= access_cycles + 6; offset += 3) begin
         sweep_ctrl_reset(offset, offset % 4, 1);
      end

      // Request held at 1 across the reset, alone and with both resets
      for (int drop = 0; drop < 8; drop++) begin
         held_request(drop, 0);
      end
      for (int drop = 0; drop < 8; drop++) begin
         held_request(drop, 1);
      end

      // Read raised in the cycle of the release, alone and with both resets
      worst_edges = 0;
      for (int both = 0; both < 2; both++) begin
         for (int release_ps = 100; release_ps <= 1600; release_ps += 375) begin
            for (int step = 0; step <= 4; step++) begin
               request_at_release(release_ps, release_ps + step * (3900 - release_ps) / 4, both, ack_edges);
               worst_edges = ack_edges > worst_edges ? ack_edges : worst_edges;
            end
         end
      end
      $display("ID read raised as a control reset ends acknowledged at most %0d ctrl_clk edges after the release",
               worst_edges);

      // Traffic afterwards
      for (int s = 0; s < NUM_SLICES; s++) begin
         program_lookup(8'h01 << s, lookup_index(15, 1), 32'h1 << (24 + s % 8), 32'h0C72_0000 | s);
      end
      set_ready(900);
      for (int s = 0; s < NUM_SLICES; s++) begin
         for (int f = 0; f < 10; f++) begin
            queue_frame(s, 15, f % 2, s, rng.range(64, 1514));
         end
      end
      drain(40000);
      finish_run();
   endtask

   // One access with a minimum control reset (and with both, a minimum core
   // reset beside it) starting offset core cycles after its request. The
   // abandoned access is performed once or not at all, never acknowledged,
   // and the next access, raised in the first cycle after the reset, wins.
   task automatic sweep_ctrl_reset(input int offset, input int kind, input bit both);
      bit [15:0] addr;
      bit [31:0] value;
      bit [31:0] data;
      bit        aborted;
      int        target;
      int        slice;

      target = (offset + 3) % NUM_TARGETS;
      slice  = offset % NUM_SLICES;
      value  = 32'h200 + offset;
      case (kind)
         0: addr = ADDR_RATE + 16'(target);
         1: addr = ADDR_ID;
         2: addr = slice_address(slice, 6);
         default: addr = slice_address(slice, CNT_FRAMES);
      endcase
      if (kind == 2) begin
         reg_write_model(ADDR_DATA_LO, value);
      end
      fork
         reg_access(kind % 2 == 0, addr, value, data, aborted);
         begin
            while (reg_state != REG_WAIT_ACK) @(posedge core_clk);
            wait_cycles(offset);
            @(negedge core_clk);
            ctrl_reset_assert();
            if (both) begin
               core_reset_assert();
            end
            fork
               begin
                  repeat (CTRL_RESET_MIN) @(posedge ctrl_clk);
                  @(negedge ctrl_clk);
                  ctrl_reset_release();
               end
               if (both) begin
                  repeat (CORE_RESET_MIN) @(posedge core_clk);
                  @(negedge core_clk);
                  core_reset_release();
               end
            join
         end
      join
      if (!aborted && kind == 1 && data != ID_VALUE) begin
         fail($sformatf("ID read with a control reset %0d cycles in returned %08h", offset, data));
      end
      if (both) begin
         wait_status_ready(4000);
      end

      // The abandoned write lands once or never, and the next write sticks
      if (kind == 0 || kind == 2) begin
         reg_read_raw(addr, data);
         if (data != value && data != (kind == 0 ? 32'(top.rate[target]) : top.slices[slice].lookup[6][31:0])) begin
            fail($sformatf("%04h reads %08h after a control reset %0d cycles into its write", addr, data, offset));
         end
         if (kind == 2) begin
            reg_write_model(ADDR_DATA_LO, value ^ 32'hFFFF);
            reg_write_model(addr, 0);
         end else begin
            reg_write_model(addr, value ^ 32'h00FF);
         end
         reg_check(addr);
      end else begin
         reg_expect(ADDR_ID, ID_VALUE, "ID read after a control reset");
      end
   endtask

   // A write of WEIGHT[t] raised just before a minimum control reset (and
   // with both, a minimum core reset beside it), held at 1 through it and
   // dropped drop cycles after it ends. The port must never take that write,
   // and a read of ID raised next must return the ID.
   task automatic held_request(input int drop, input bit both);
      bit [15:0] addr;
      bit [31:0] data;
      bit        aborted;
      string     what;

      addr = ADDR_WEIGHT + 16'(20 + drop);
      what = $sformatf("a write held across a control reset and dropped %0d cycles after it", drop);
      if (both) begin
         what = {what, ", with a core reset"};
      end
      reg_write_model(addr, 6);

      // Request raised between two ctrl_clk edges, reset about 1 ns later
      @(negedge ctrl_clk);
      reg_direct       = 1;
      direct_req_edges = 0;
      direct_ack_edges = 0;
      @(posedge ctrl_clk);
      #(500ps);
      reg_write = 1;
      reg_addr  = addr;
      reg_wdata = 12;
      reg_req   = 1;
      @(negedge core_clk);
      ctrl_reset_assert();
      if (both) begin
         core_reset_assert();
      end
      fork
         begin
            repeat (CTRL_RESET_MIN) @(posedge ctrl_clk);
            @(negedge ctrl_clk);
            ctrl_reset_release();
            repeat (drop) @(negedge ctrl_clk);
            reg_req = 0;
         end
         if (both) begin
            repeat (CORE_RESET_MIN) @(posedge core_clk);
            @(negedge core_clk);
            core_reset_release();
         end
      join

      // Read of ID once reg_ack is seen at 0
      do begin
         @(posedge ctrl_clk);
      end while (reg_ack);
      @(negedge ctrl_clk);
      reg_direct = 0;
      if (direct_req_edges != CTRL_RESET_MIN + drop) begin
         fail($sformatf("bench error: held request up at %0d ctrl_clk edges, expected %0d", direct_req_edges,
                        CTRL_RESET_MIN + drop));
      end
      if (direct_ack_edges != 0) begin
         fail($sformatf("reg_ack high at %0d ctrl_clk edges for %s", direct_ack_edges, what));
      end
      reg_access(0, ADDR_ID, '0, data, aborted);
      if (aborted) begin
         fail($sformatf("ID read after %s abandoned", what));
      end else if (data != ID_VALUE) begin
         fail($sformatf("ID read after %s returned %08h", what, data));
      end
      reg_expect(addr, 32'(top.weight[20 + drop]), $sformatf("WEIGHT after %s", what));
      if (both) begin
         wait_status_ready(4000);
      end
   endtask

   // A read of ID raised rise_ps after the last edge of a minimum control
   // reset, in the cycle of its release at release_ps (with both, a minimum
   // core reset beside it). reg_req is 0 at every edge of the reset, so the
   // port must take the read. The reset is asserted release_ps after an edge,
   // as a reset launched from a ctrl_clk register would be.
   task automatic request_at_release(input int release_ps, input int rise_ps, input bit both,
                                     output int ack_edges);
      // Edges after the release by which reg_ack must be seen. The reset
      // synchronizer holds the port for two edges, and the port takes one
      // more to see cross_ack low and one to raise cross_request. A top
      // access is acknowledged within 7 cycles of its request, of which the
      // input register and the start take two, so five edges remain for the
      // request synchronizer, the core and the acknowledge synchronizer. One
      // edge is added for the phase of core_clk at the two crossings.
      localparam int ACK_EDGES_MAX = 2 + 1 + 1 + 5 + 1;
      string what;

      what = $sformatf("ID read raised %0d ps after the 8th edge of a control reset released %0d ps after it",
                       rise_ps, release_ps);
      if (both) begin
         what = {what, ", with a core reset"};
      end else begin
         what = {what, ", alone"};
      end

      // Port idle, reg_req 0
      @(negedge ctrl_clk);
      reg_direct = 1;
      reg_req    = 0;

      @(posedge ctrl_clk);
      #(release_ps * 1ps);
      ctrl_reset_assert();
      if (both) begin
         core_reset_assert();
      end
      fork
         begin
            repeat (CTRL_RESET_MIN) @(posedge ctrl_clk);
            #(release_ps * 1ps);
            ctrl_reset_release();
            #((rise_ps - release_ps) * 1ps);
            reg_write = 0;
            reg_addr  = ADDR_ID;
            reg_wdata = '0;
            reg_req   = 1;

            // Four-phase handshake
            ack_edges = 0;
            do begin
               @(posedge ctrl_clk);
               ack_edges++;
            end while (!reg_ack && ack_edges < ACK_EDGES_MAX);
            if (!reg_ack) begin
               fail($sformatf("%s: no reg_ack within %0d ctrl_clk edges of the release", what, ACK_EDGES_MAX));
            end else if (reg_rdata !== ID_VALUE) begin
               fail($sformatf("%s: reg_rdata %08h at reg_ack, expected %08h", what, reg_rdata, ID_VALUE));
            end
            last_activity = cycle;
            reg_req <= 0;

            // A late acknowledge must end before the driver takes the port
            // back, or the driver reports it as one with no request
            if (!reg_ack) begin
               repeat (ACK_EDGES_MAX) @(posedge ctrl_clk);
            end
            for (int edges = 0; reg_ack; edges++) begin
               if (edges == ACK_EDGES_MAX) begin
                  fail($sformatf("%s: reg_ack still high %0d ctrl_clk edges after reg_req fell", what, edges));
                  break;
               end
               @(posedge ctrl_clk);
            end
         end
         if (both) begin
            repeat (CORE_RESET_MIN) @(posedge core_clk);
            @(negedge core_clk);
            core_reset_release();
         end
      join
      @(negedge ctrl_clk);
      reg_direct = 0;
      if (both) begin
         wait_status_ready(4000);
      end
   endtask

   // ==========================================================================
   // Run: refill
   // ==========================================================================

   // Light copies between the two deep ones, as the scheduler rules decide
   // them. The long frame is picked when the light target has spent its
   // deficit down to exactly zero, with its next frame at index first. Each
   // refill then comes when the light target is spent again, and the light
   // target keeps the turn after it, so the deep target's second frame leaves
   // after the light copies of every refill until the deep deficit is above
   // zero (none where one refill is enough, because the deep target then
   // still holds the turn).
   function automatic int ladder_copies(int segs[$], int first, int deep_quantum, int light_quantum, int long_segs,
                                        output int used);
      int deep_deficit;
      int light_deficit;
      int copies;

      used          = first;
      copies        = 0;
      light_deficit = 0;
      deep_deficit  = deep_quantum - long_segs;
      if (deep_deficit > 0) begin
         return 0;
      end
      deep_deficit  += deep_quantum;
      light_deficit += light_quantum;
      if (deep_deficit > 0) begin
         return 0;
      end
      forever begin
         while (light_deficit > 0 && used < segs.size()) begin
            light_deficit -= segs[used++];
            copies++;
         end
         if (deep_deficit > 0 || used >= segs.size()) begin
            return copies;
         end
         deep_deficit  += deep_quantum;
         light_deficit += light_quantum;
      end
   endfunction

   // Deficit ladder. Behind held egress, slice s stores short frames to its
   // light target, one long frame and one 64-byte frame to its deep target
   // after the tenth, and then a stream of short frames to the light target.
   // Once egress opens, every frame is closed when it is picked, so every
   // pick charges exactly its frame. The light frames are of two segments as
   // far as the long frame's pick can come, so the light deficit is then
   // exactly zero, and of two to four segments after it.
   task automatic deficit_ladder(input int deep[NUM_SLICES], input int light[NUM_SLICES], input int long_segs,
                                 input string what);
      localparam int LEAD_FRAMES = 10;
      localparam int EVEN_FRAMES = 56;
      localparam int PLANNED     = 400;
      int     segs[NUM_SLICES][$];
      int     deep_quantum[NUM_SLICES];
      int     light_quantum[NUM_SLICES];
      int     used;
      int     expected;
      int     first;
      int     seen_long;
      int     between;
      bit     found;
      longint taken[NUM_SLICES];

      set_valid(1000);
      set_ready(0);
      for (int s = 0; s < NUM_SLICES; s++) begin
         deep_quantum[s]  = QUANTUM_SEGS * top.effective_weight(deep[s]);
         light_quantum[s] = QUANTUM_SEGS * top.effective_weight(light[s]);
         segs[s].delete();
         for (int f = 0; f < PLANNED; f++) begin
            segs[s].push_back(f < EVEN_FRAMES ? 2 : rng.range(2, 4));
         end

         // Enough light frames to outlast a ladder one refill longer
         void'(ladder_copies(segs[s], EVEN_FRAMES, deep_quantum[s], light_quantum[s], long_segs, used));
         while (segs[s].size() > used + light_quantum[s] / 2 + 24) begin
            void'(segs[s].pop_back());
         end
         taken[s] = accepted_heads[s];
         foreach (segs[s][f]) begin
            queue_frame(s, 17, 0, light[s], SEG_BYTES * segs[s][f] - rng.range(0, 31));
            if (f == LEAD_FRAMES - 1) begin
               queue_frame(s, 17, 0, deep[s], SEG_BYTES * long_segs - rng.range(0, 31));
               queue_frame(s, 17, 0, deep[s], 64);
            end
         end
      end

      // Egress opens once the stream has reached every descriptor queue
      for (int s = 0; s < NUM_SLICES; s++) begin
         while (accepted_heads[s] < taken[s] + LEAD_FRAMES + 2 + 64) @(posedge core_clk);
         egress_order[s].delete();
      end
      record_order = 1;
      set_ready(1000);
      drain(20000);
      record_order = 0;

      for (int s = 0; s < NUM_SLICES; s++) begin
         first     = 0;
         seen_long = 0;
         between   = 0;
         found     = 0;
         foreach (egress_order[s][i]) begin
            if (egress_order[s][i] == deep[s]) begin
               if (seen_long == 1) begin
                  found = 1;
                  break;
               end
               seen_long++;
            end else if (seen_long == 1) begin
               between++;
            end else begin
               first++;
            end
         end
         expected = ladder_copies(segs[s], first, deep_quantum[s], light_quantum[s], long_segs, used);
         if (s == 0 || between != expected) begin
            $display("slice %0d %s: %0d copies to target %0d before the %0d-segment frame to target %0d, %0d between it and the next, expected %0d",
                     s, what, first, light[s], long_segs, deep[s], between, expected);
         end
         if (!found) begin
            fail($sformatf("slice %0d %s: the second copy to target %0d never left", s, what, deep[s]));
         end else if (first >= EVEN_FRAMES) begin
            fail($sformatf("slice %0d %s: %0d copies to target %0d left before the %0d-segment frame, more than its quantum pays for",
                           s, what, first, light[s], long_segs));
         end else if (between != expected) begin
            fail($sformatf("slice %0d %s: %0d copies to target %0d left between the %0d-segment frame and the next to target %0d, the deficits allow exactly %0d",
                           s, what, between, light[s], long_segs, deep[s], expected));
         end
      end
   endtask

   // The charge of a pick made in the cycle after a pick of the same target.
   // Behind held egress, each slice stores a plug of a 12-segment frame and
   // two one-segment frames, then frames of 4, 60 and 2 segments to a run
   // target and one of 2 segments to the next target. Once
   // egress opens, the reader ends a plug copy in each of three consecutive
   // cycles, so the run target is picked in consecutive cycles, and its
   // second pick must charge its own 60 segments, which spends the quantum
   // of 64. The copies must leave in the order of the scheduler model. Over
   // 32 rounds every slice runs every target.
   task automatic charge_sweep();
      localparam int PLUG_SEGS = 12;
      int    run_segs[3] = '{4, 60, 2};
      rpl_scheduler_model model[NUM_SLICES];
      int    run_target;
      int    plug_target;
      int    next_target;
      string seen;
      string expected;

      set_valid(1000);
      for (int round = 0; round < NUM_TARGETS; round++) begin
         set_ready(0);
         for (int s = 0; s < NUM_SLICES; s++) begin
            run_target  = (round + s) % NUM_TARGETS;
            next_target = (run_target + 1) % NUM_TARGETS;
            plug_target = (run_target + 16) % NUM_TARGETS;
            model[s] = new();
            foreach (model[s].quantum[t]) begin
               model[s].set_weight(t, top.effective_weight(t));
            end
            for (int f = 0; f < 3; f++) begin
               queue_frame(s, 18, 0, plug_target, f == 0 ? SEG_BYTES * PLUG_SEGS : rng.range(1, SEG_BYTES));
               void'(model[s].add_frame(plug_target, '0, f == 0 ? PLUG_SEGS : 1));
               void'(model[s].pick());
            end
            foreach (run_segs[f]) begin
               queue_frame(s, 18, 0, run_target, SEG_BYTES * run_segs[f] - rng.range(0, 31));
               void'(model[s].add_frame(run_target, '0, run_segs[f]));
            end
            queue_frame(s, 18, 0, next_target, 2 * SEG_BYTES);
            void'(model[s].add_frame(next_target, '0, 2));
            while (model[s].pick() >= 0) begin
            end
         end

         for (int s = 0; s < NUM_SLICES; s++) begin
            while (send_queue[s].size() > 0) @(posedge core_clk);
         end
         wait_cycles(12);
         for (int s = 0; s < NUM_SLICES; s++) begin
            egress_order[s].delete();
            order_segs[s].delete();
            order_sop_cycle[s].delete();
         end
         record_order = 1;
         set_ready(1000);
         drain(4000);
         record_order = 0;

         for (int s = 0; s < NUM_SLICES; s++) begin
            seen     = "";
            expected = "";
            foreach (egress_order[s][i]) begin
               seen = {seen, $sformatf(" %0d:%0d", egress_order[s][i], order_segs[s][i])};
            end
            foreach (model[s].pick_target[i]) begin
               expected = {expected, $sformatf(" %0d:%0d", model[s].pick_target[i],
                                               model[s].frame_segs[model[s].pick_frame[i]])};
            end
            if (round == 0 && s == 0) begin
               $display("slice %0d charge round %0d:%s", s, round, seen);
            end
            if (seen != expected) begin
               fail($sformatf("slice %0d charge round %0d: copies left as (target:segments)%s, the deficits give%s",
                              s, round, seen, expected));
            end
         end
      end
   endtask

   // A 288-segment frame to target 3, then a frame with its normal copy to 3
   // and an extra copy to 5: the extra copy waits behind the normal one and
   // must not hold off the refill of target 3
   task automatic run_refill();
      int deep[NUM_SLICES];
      int light[NUM_SLICES];

      bring_up(64, 16);

      // Four ladders, in which every target is once deep and once light. A
      // 200-segment frame leaves the deep target at 56 after its refills, and
      // a 255-segment frame at exactly 1.
      for (int round = 0; round < 4; round++) begin
         for (int s = 0; s < NUM_SLICES; s++) begin
            deep[s]  = 8 * round + s;
            light[s] = (8 * round + 16 + s) % NUM_TARGETS;
         end
         deficit_ladder(deep, light, round < 2 ? 200 : 255, $sformatf("ladder %0d", round + 1));
      end
      charge_sweep();

      program_lookup(8'hFF, lookup_index(16, 1), 32'h1 << 5, 32'h2E71_0001);
      program_lookup(8'hFF, lookup_index(16, 2), 32'h0000_0068, 32'h2E71_0002);
      set_ready(1000);
      set_valid(1000);
      for (int s = 0; s < NUM_SLICES; s++) begin
         queue_frame(s, 16, 0, 3, 9216);
         queue_frame(s, 16, 1, 3, rng.range(64, 1514));
      end
      drain(20000);

      // The same shape with the long frame stored first, and repeated
      set_ready(0);
      for (int s = 0; s < NUM_SLICES; s++) begin
         for (int f = 0; f < 3; f++) begin
            queue_frame(s, 16, 0, 3, 9216 - f * 1000);
            queue_frame(s, 16, 1, 3, 64 + f * 700);
            queue_frame(s, 16, 2, 3, 300);
         end
      end
      wait_cycles(1500);
      set_ready(1000);
      drain(30000);

      // Random traffic on the same entries with egress throttled
      set_ready(700);
      for (int s = 0; s < NUM_SLICES; s++) begin
         for (int f = 0; f < 16; f++) begin
            queue_frame(s, 16, rng.range(0, 2), rng.range(2, 6), random_length(300, 150));
         end
      end
      drain(40000);
      check_counters(8'hFF);
      check_occupancy_zero(32'h0000_007C);
      finish_run();
   endtask

   // ==========================================================================
   // Start
   // ==========================================================================

   initial begin
      cycle              = 0;
      last_activity      = 0;
      core_reset_active  = 1;
      core_reset_start   = 0;
      core_release_cycle = 0;
      ctrl_reset_active  = 1;
      ctrl_reset_edges   = 0;
      reg_state          = REG_IDLE;
      cmd_valid          = 0;
      cmd_done           = 0;
      cmd_aborted        = 0;
      cmd_rdata          = 0;
      cmd_req_cycle      = 0;
      cmd_ack_cycle      = 0;
      ack_before         = 1;
      ack_count          = 0;
      measure_latency    = 0;
      record_order       = 0;
      record_copies      = 0;
      keep_heads         = 0;
      drop_exempt        = 0;
      core_rst_n         = 0;
      ctrl_rst_n         = 0;
      scan_en            = 0;
      test_mode          = 0;
      scan_in            = '0;
      ing_valid          = '0;
      ing_data           = '0;
      ing_sop            = '0;
      ing_eop            = '0;
      ing_empty          = '0;
      ing_src_func       = '0;
      ing_vlan_class     = '0;
      ing_dest_func      = '0;
      egr_ready          = '0;
      reg_req            = 0;
      reg_write          = 0;
      reg_addr           = '0;
      reg_wdata          = '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
         drive_valid[s]    = 0;
         drive_ready[s]    = 0;
         valid_permille[s] = 0;
         ready_permille[s] = 0;
         accepted_segs[s]  = 0;
         accepted_heads[s] = 0;
         collecting[s]     = 0;
         stall_seen[s]     = 0;
         egress_segs[s]    = 0;
         share_check[s]    = null;
      end
      for (int t = 0; t < NUM_TARGETS; t++) begin
         served_segs[t] = 0;
      end

      if (!$value$plusargs("test=%s", test_name)) begin
         test_name = "workload";
      end
      if (!$value$plusargs("seed=%d", seed)) begin
         seed = 1;
      end
      rng = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
      top = new();
      cycle_limit = 50000;
      $display("run %s seed %0d core period %0d ps", test_name, seed, core_high_ps + core_low_ps);

      case (test_name)
         "workload":     run_workload();
         "latency":      run_latency();
         "extra_copies": run_extra_copies();
         "drops":        run_drops();
         "rate_limit":   run_rate_limit();
         "backpressure": run_backpressure();
         "jumbo":        run_jumbo();
         "weights":      run_weights();
         "registers":    run_registers();
         "core_reset":   run_core_reset();
         "ctrl_reset":   run_ctrl_reset();
         "refill":       run_refill();
         default: begin
            fail($sformatf("unknown run %s", test_name));
            $display("BENCH FAIL");
            $finish;
         end
      endcase
   end

endmodule
