// ----------------------------------------------------------------------------
// narooma_rpl.sv
// Replication arbiter top with eight slices
// ----------------------------------------------------------------------------

module narooma_rpl
   import rpl_pkg::*;
(
   // Clocks, resets and test
   input  logic                                 core_clk,
   input  logic                                 ctrl_clk,
   input  logic                                 core_rst_n,
   input  logic                                 ctrl_rst_n,
   input  logic                                 scan_en,
   input  logic                                 test_mode,
   input  logic [35:0]                          scan_in,
   output logic [35:0]                          scan_out,

   // Ingress, slice s in bits of index s
   input  logic [NUM_SLICES-1:0]                ing_valid,
   output logic [NUM_SLICES-1:0]                ing_ready,
   input  logic [NUM_SLICES*SEG_BITS-1:0]       ing_data,
   input  logic [NUM_SLICES-1:0]                ing_sop,
   input  logic [NUM_SLICES-1:0]                ing_eop,
   input  logic [NUM_SLICES*EMPTY_BITS-1:0]     ing_empty,
   input  logic [NUM_SLICES*TARGET_BITS-1:0]    ing_src_func,
   input  logic [NUM_SLICES*2-1:0]              ing_vlan_class,
   input  logic [NUM_SLICES*TARGET_BITS-1:0]    ing_dest_func,

   // Egress
   output logic [NUM_SLICES-1:0]                egr_valid,
   input  logic [NUM_SLICES-1:0]                egr_ready,
   output logic [NUM_SLICES*SEG_BITS-1:0]       egr_data,
   output logic [NUM_SLICES-1:0]                egr_sop,
   output logic [NUM_SLICES-1:0]                egr_eop,
   output logic [NUM_SLICES*EMPTY_BITS-1:0]     egr_empty,
   output logic [NUM_SLICES*TARGET_BITS-1:0]    egr_func,
   output logic [NUM_SLICES-1:0]                egr_mirror,

   // Register port
   input  logic                                 reg_req,
   output logic                                 reg_ack,
   input  logic                                 reg_write,
   input  logic [15:0]                          reg_addr,
   input  logic [31:0]                          reg_wdata,
   output logic [31:0]                          reg_rdata
);

   localparam int WEIGHT_VECTOR_BITS = NUM_TARGETS * WEIGHT_BITS;

   // Tokens carry 8 fraction bits. The integer part must hold the full burst
   // and the debt of every segment in flight when the limit falls, at most
   // the 8,192 segments that all rings hold, so 24 signed bits never wrap.
   localparam int TOKEN_BITS         = 24;

   // ---------------------------------------------------------------------------
   // Resets
   // ---------------------------------------------------------------------------

   logic core_reset_sync_n;
   logic core_reset_n;
   logic ctrl_reset_n;

   rpl_reset_sync u_core_reset_sync (
      .clk       (core_clk),
      .rst_n_in  (core_rst_n),
      .test_mode (test_mode),
      .rst_n_out (core_reset_sync_n)
   );

   rpl_reset_sync u_ctrl_reset_sync (
      .clk       (ctrl_clk),
      .rst_n_in  (ctrl_rst_n),
      .test_mode (test_mode),
      .rst_n_out (ctrl_reset_n)
   );

   // Band stage of the core reset. Each channel stage adds one more, so every
   // slice leaves reset in the same cycle.
   always_ff @(posedge core_clk) begin
      core_reset_n <= core_reset_sync_n;
   end

   // ---------------------------------------------------------------------------
   // Slice and channel signals
   // ---------------------------------------------------------------------------

   logic [NUM_SLICES-1:0]                               slice_rst_n;
   logic [NUM_SLICES-1:0][NUM_TARGETS-1:0]              slice_occ_write_mask;
   logic [NUM_SLICES-1:0]                               slice_occ_read_valid;
   logic [NUM_SLICES-1:0][TARGET_BITS-1:0]              slice_occ_read_target;
   logic [NUM_SLICES-1:0][WEIGHT_VECTOR_BITS-1:0]       slice_wgt_weight;
   logic [NUM_SLICES-1:0][NUM_TARGETS-1:0]              slice_wgt_over_share;
   logic [NUM_SLICES-1:0][NUM_TARGETS-1:0]              slice_wgt_rate_ok;
   logic [NUM_SLICES-1:0]                               slice_cfg_valid;
   logic [NUM_SLICES-1:0]                               slice_cfg_ready;
   logic [NUM_SLICES-1:0]                               slice_cfg_write;
   logic [NUM_SLICES-1:0][CFG_ADDR_BITS-1:0]            slice_cfg_addr;
   logic [NUM_SLICES-1:0][CFG_DATA_BITS-1:0]            slice_cfg_wdata;
   logic [NUM_SLICES-1:0]                               slice_cfg_rvalid;
   logic [NUM_SLICES-1:0][CFG_DATA_BITS-1:0]            slice_cfg_rdata;

   logic [NUM_SLICES-1:0][NUM_TARGETS-1:0]              occ_write_mask;
   logic [NUM_SLICES-1:0][NUM_TARGETS-1:0]              occ_read_mask;
   logic [WEIGHT_VECTOR_BITS-1:0]                       wgt_weight;
   logic [NUM_TARGETS-1:0]                              wgt_over_share;
   logic [NUM_TARGETS-1:0]                              wgt_rate_ok;
   logic [NUM_SLICES-1:0]                               cfg_valid;
   logic [NUM_SLICES-1:0]                               cfg_ready;
   logic                                                cfg_write;
   logic [CFG_ADDR_BITS-1:0]                            cfg_addr;
   logic [CFG_DATA_BITS-1:0]                            cfg_wdata;
   logic [NUM_SLICES-1:0]                               cfg_rvalid;
   logic [NUM_SLICES-1:0][CFG_DATA_BITS-1:0]            cfg_rdata;
   logic [NUM_SLICES-1:0]                               cfg_wdone;
   logic [NUM_SLICES-1:0]                               clear_done;

   // ---------------------------------------------------------------------------
   // Slices
   // ---------------------------------------------------------------------------

   rpl_slice u_slice_0 (
      .core_clk        (core_clk),
      .core_rst_n      (slice_rst_n[0]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[3:0]),
      .scan_out        (scan_out[3:0]),
      .ing_valid       (ing_valid[0]),
      .ing_ready       (ing_ready[0]),
      .ing_data        (ing_data[0*SEG_BITS +: SEG_BITS]),
      .ing_sop         (ing_sop[0]),
      .ing_eop         (ing_eop[0]),
      .ing_empty       (ing_empty[0*EMPTY_BITS +: EMPTY_BITS]),
      .ing_src_func    (ing_src_func[0*TARGET_BITS +: TARGET_BITS]),
      .ing_vlan_class  (ing_vlan_class[0*2 +: 2]),
      .ing_dest_func   (ing_dest_func[0*TARGET_BITS +: TARGET_BITS]),
      .egr_valid       (egr_valid[0]),
      .egr_ready       (egr_ready[0]),
      .egr_data        (egr_data[0*SEG_BITS +: SEG_BITS]),
      .egr_sop         (egr_sop[0]),
      .egr_eop         (egr_eop[0]),
      .egr_empty       (egr_empty[0*EMPTY_BITS +: EMPTY_BITS]),
      .egr_func        (egr_func[0*TARGET_BITS +: TARGET_BITS]),
      .egr_mirror      (egr_mirror[0]),
      .occ_write_mask  (slice_occ_write_mask[0]),
      .occ_read_valid  (slice_occ_read_valid[0]),
      .occ_read_target (slice_occ_read_target[0]),
      .wgt_weight      (slice_wgt_weight[0]),
      .wgt_over_share  (slice_wgt_over_share[0]),
      .wgt_rate_ok     (slice_wgt_rate_ok[0]),
      .cfg_valid       (slice_cfg_valid[0]),
      .cfg_ready       (slice_cfg_ready[0]),
      .cfg_write       (slice_cfg_write[0]),
      .cfg_addr        (slice_cfg_addr[0]),
      .cfg_wdata       (slice_cfg_wdata[0]),
      .cfg_rvalid      (slice_cfg_rvalid[0]),
      .cfg_rdata       (slice_cfg_rdata[0])
   );

   rpl_slice u_slice_1 (
      .core_clk        (core_clk),
      .core_rst_n      (slice_rst_n[1]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[7:4]),
      .scan_out        (scan_out[7:4]),
      .ing_valid       (ing_valid[1]),
      .ing_ready       (ing_ready[1]),
      .ing_data        (ing_data[1*SEG_BITS +: SEG_BITS]),
      .ing_sop         (ing_sop[1]),
      .ing_eop         (ing_eop[1]),
      .ing_empty       (ing_empty[1*EMPTY_BITS +: EMPTY_BITS]),
      .ing_src_func    (ing_src_func[1*TARGET_BITS +: TARGET_BITS]),
      .ing_vlan_class  (ing_vlan_class[1*2 +: 2]),
      .ing_dest_func   (ing_dest_func[1*TARGET_BITS +: TARGET_BITS]),
      .egr_valid       (egr_valid[1]),
      .egr_ready       (egr_ready[1]),
      .egr_data        (egr_data[1*SEG_BITS +: SEG_BITS]),
      .egr_sop         (egr_sop[1]),
      .egr_eop         (egr_eop[1]),
      .egr_empty       (egr_empty[1*EMPTY_BITS +: EMPTY_BITS]),
      .egr_func        (egr_func[1*TARGET_BITS +: TARGET_BITS]),
      .egr_mirror      (egr_mirror[1]),
      .occ_write_mask  (slice_occ_write_mask[1]),
      .occ_read_valid  (slice_occ_read_valid[1]),
      .occ_read_target (slice_occ_read_target[1]),
      .wgt_weight      (slice_wgt_weight[1]),
      .wgt_over_share  (slice_wgt_over_share[1]),
      .wgt_rate_ok     (slice_wgt_rate_ok[1]),
      .cfg_valid       (slice_cfg_valid[1]),
      .cfg_ready       (slice_cfg_ready[1]),
      .cfg_write       (slice_cfg_write[1]),
      .cfg_addr        (slice_cfg_addr[1]),
      .cfg_wdata       (slice_cfg_wdata[1]),
      .cfg_rvalid      (slice_cfg_rvalid[1]),
      .cfg_rdata       (slice_cfg_rdata[1])
   );

   rpl_slice u_slice_2 (
      .core_clk        (core_clk),
      .core_rst_n      (slice_rst_n[2]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[11:8]),
      .scan_out        (scan_out[11:8]),
      .ing_valid       (ing_valid[2]),
      .ing_ready       (ing_ready[2]),
      .ing_data        (ing_data[2*SEG_BITS +: SEG_BITS]),
      .ing_sop         (ing_sop[2]),
      .ing_eop         (ing_eop[2]),
      .ing_empty       (ing_empty[2*EMPTY_BITS +: EMPTY_BITS]),
      .ing_src_func    (ing_src_func[2*TARGET_BITS +: TARGET_BITS]),
      .ing_vlan_class  (ing_vlan_class[2*2 +: 2]),
      .ing_dest_func   (ing_dest_func[2*TARGET_BITS +: TARGET_BITS]),
      .egr_valid       (egr_valid[2]),
      .egr_ready       (egr_ready[2]),
      .egr_data        (egr_data[2*SEG_BITS +: SEG_BITS]),
      .egr_sop         (egr_sop[2]),
      .egr_eop         (egr_eop[2]),
      .egr_empty       (egr_empty[2*EMPTY_BITS +: EMPTY_BITS]),
      .egr_func        (egr_func[2*TARGET_BITS +: TARGET_BITS]),
      .egr_mirror      (egr_mirror[2]),
      .occ_write_mask  (slice_occ_write_mask[2]),
      .occ_read_valid  (slice_occ_read_valid[2]),
      .occ_read_target (slice_occ_read_target[2]),
      .wgt_weight      (slice_wgt_weight[2]),
      .wgt_over_share  (slice_wgt_over_share[2]),
      .wgt_rate_ok     (slice_wgt_rate_ok[2]),
      .cfg_valid       (slice_cfg_valid[2]),
      .cfg_ready       (slice_cfg_ready[2]),
      .cfg_write       (slice_cfg_write[2]),
      .cfg_addr        (slice_cfg_addr[2]),
      .cfg_wdata       (slice_cfg_wdata[2]),
      .cfg_rvalid      (slice_cfg_rvalid[2]),
      .cfg_rdata       (slice_cfg_rdata[2])
   );

   rpl_slice u_slice_3 (
      .core_clk        (core_clk),
      .core_rst_n      (slice_rst_n[3]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[15:12]),
      .scan_out        (scan_out[15:12]),
      .ing_valid       (ing_valid[3]),
      .ing_ready       (ing_ready[3]),
      .ing_data        (ing_data[3*SEG_BITS +: SEG_BITS]),
      .ing_sop         (ing_sop[3]),
      .ing_eop         (ing_eop[3]),
      .ing_empty       (ing_empty[3*EMPTY_BITS +: EMPTY_BITS]),
      .ing_src_func    (ing_src_func[3*TARGET_BITS +: TARGET_BITS]),
      .ing_vlan_class  (ing_vlan_class[3*2 +: 2]),
      .ing_dest_func   (ing_dest_func[3*TARGET_BITS +: TARGET_BITS]),
      .egr_valid       (egr_valid[3]),
      .egr_ready       (egr_ready[3]),
      .egr_data        (egr_data[3*SEG_BITS +: SEG_BITS]),
      .egr_sop         (egr_sop[3]),
      .egr_eop         (egr_eop[3]),
      .egr_empty       (egr_empty[3*EMPTY_BITS +: EMPTY_BITS]),
      .egr_func        (egr_func[3*TARGET_BITS +: TARGET_BITS]),
      .egr_mirror      (egr_mirror[3]),
      .occ_write_mask  (slice_occ_write_mask[3]),
      .occ_read_valid  (slice_occ_read_valid[3]),
      .occ_read_target (slice_occ_read_target[3]),
      .wgt_weight      (slice_wgt_weight[3]),
      .wgt_over_share  (slice_wgt_over_share[3]),
      .wgt_rate_ok     (slice_wgt_rate_ok[3]),
      .cfg_valid       (slice_cfg_valid[3]),
      .cfg_ready       (slice_cfg_ready[3]),
      .cfg_write       (slice_cfg_write[3]),
      .cfg_addr        (slice_cfg_addr[3]),
      .cfg_wdata       (slice_cfg_wdata[3]),
      .cfg_rvalid      (slice_cfg_rvalid[3]),
      .cfg_rdata       (slice_cfg_rdata[3])
   );

   rpl_slice u_slice_4 (
      .core_clk        (core_clk),
      .core_rst_n      (slice_rst_n[4]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[19:16]),
      .scan_out        (scan_out[19:16]),
      .ing_valid       (ing_valid[4]),
      .ing_ready       (ing_ready[4]),
      .ing_data        (ing_data[4*SEG_BITS +: SEG_BITS]),
      .ing_sop         (ing_sop[4]),
      .ing_eop         (ing_eop[4]),
      .ing_empty       (ing_empty[4*EMPTY_BITS +: EMPTY_BITS]),
      .ing_src_func    (ing_src_func[4*TARGET_BITS +: TARGET_BITS]),
      .ing_vlan_class  (ing_vlan_class[4*2 +: 2]),
      .ing_dest_func   (ing_dest_func[4*TARGET_BITS +: TARGET_BITS]),
      .egr_valid       (egr_valid[4]),
      .egr_ready       (egr_ready[4]),
      .egr_data        (egr_data[4*SEG_BITS +: SEG_BITS]),
      .egr_sop         (egr_sop[4]),
      .egr_eop         (egr_eop[4]),
      .egr_empty       (egr_empty[4*EMPTY_BITS +: EMPTY_BITS]),
      .egr_func        (egr_func[4*TARGET_BITS +: TARGET_BITS]),
      .egr_mirror      (egr_mirror[4]),
      .occ_write_mask  (slice_occ_write_mask[4]),
      .occ_read_valid  (slice_occ_read_valid[4]),
      .occ_read_target (slice_occ_read_target[4]),
      .wgt_weight      (slice_wgt_weight[4]),
      .wgt_over_share  (slice_wgt_over_share[4]),
      .wgt_rate_ok     (slice_wgt_rate_ok[4]),
      .cfg_valid       (slice_cfg_valid[4]),
      .cfg_ready       (slice_cfg_ready[4]),
      .cfg_write       (slice_cfg_write[4]),
      .cfg_addr        (slice_cfg_addr[4]),
      .cfg_wdata       (slice_cfg_wdata[4]),
      .cfg_rvalid      (slice_cfg_rvalid[4]),
      .cfg_rdata       (slice_cfg_rdata[4])
   );

   rpl_slice u_slice_5 (
      .core_clk        (core_clk),
      .core_rst_n      (slice_rst_n[5]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[23:20]),
      .scan_out        (scan_out[23:20]),
      .ing_valid       (ing_valid[5]),
      .ing_ready       (ing_ready[5]),
      .ing_data        (ing_data[5*SEG_BITS +: SEG_BITS]),
      .ing_sop         (ing_sop[5]),
      .ing_eop         (ing_eop[5]),
      .ing_empty       (ing_empty[5*EMPTY_BITS +: EMPTY_BITS]),
      .ing_src_func    (ing_src_func[5*TARGET_BITS +: TARGET_BITS]),
      .ing_vlan_class  (ing_vlan_class[5*2 +: 2]),
      .ing_dest_func   (ing_dest_func[5*TARGET_BITS +: TARGET_BITS]),
      .egr_valid       (egr_valid[5]),
      .egr_ready       (egr_ready[5]),
      .egr_data        (egr_data[5*SEG_BITS +: SEG_BITS]),
      .egr_sop         (egr_sop[5]),
      .egr_eop         (egr_eop[5]),
      .egr_empty       (egr_empty[5*EMPTY_BITS +: EMPTY_BITS]),
      .egr_func        (egr_func[5*TARGET_BITS +: TARGET_BITS]),
      .egr_mirror      (egr_mirror[5]),
      .occ_write_mask  (slice_occ_write_mask[5]),
      .occ_read_valid  (slice_occ_read_valid[5]),
      .occ_read_target (slice_occ_read_target[5]),
      .wgt_weight      (slice_wgt_weight[5]),
      .wgt_over_share  (slice_wgt_over_share[5]),
      .wgt_rate_ok     (slice_wgt_rate_ok[5]),
      .cfg_valid       (slice_cfg_valid[5]),
      .cfg_ready       (slice_cfg_ready[5]),
      .cfg_write       (slice_cfg_write[5]),
      .cfg_addr        (slice_cfg_addr[5]),
      .cfg_wdata       (slice_cfg_wdata[5]),
      .cfg_rvalid      (slice_cfg_rvalid[5]),
      .cfg_rdata       (slice_cfg_rdata[5])
   );

   rpl_slice u_slice_6 (
      .core_clk        (core_clk),
      .core_rst_n      (slice_rst_n[6]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[27:24]),
      .scan_out        (scan_out[27:24]),
      .ing_valid       (ing_valid[6]),
      .ing_ready       (ing_ready[6]),
      .ing_data        (ing_data[6*SEG_BITS +: SEG_BITS]),
      .ing_sop         (ing_sop[6]),
      .ing_eop         (ing_eop[6]),
      .ing_empty       (ing_empty[6*EMPTY_BITS +: EMPTY_BITS]),
      .ing_src_func    (ing_src_func[6*TARGET_BITS +: TARGET_BITS]),
      .ing_vlan_class  (ing_vlan_class[6*2 +: 2]),
      .ing_dest_func   (ing_dest_func[6*TARGET_BITS +: TARGET_BITS]),
      .egr_valid       (egr_valid[6]),
      .egr_ready       (egr_ready[6]),
      .egr_data        (egr_data[6*SEG_BITS +: SEG_BITS]),
      .egr_sop         (egr_sop[6]),
      .egr_eop         (egr_eop[6]),
      .egr_empty       (egr_empty[6*EMPTY_BITS +: EMPTY_BITS]),
      .egr_func        (egr_func[6*TARGET_BITS +: TARGET_BITS]),
      .egr_mirror      (egr_mirror[6]),
      .occ_write_mask  (slice_occ_write_mask[6]),
      .occ_read_valid  (slice_occ_read_valid[6]),
      .occ_read_target (slice_occ_read_target[6]),
      .wgt_weight      (slice_wgt_weight[6]),
      .wgt_over_share  (slice_wgt_over_share[6]),
      .wgt_rate_ok     (slice_wgt_rate_ok[6]),
      .cfg_valid       (slice_cfg_valid[6]),
      .cfg_ready       (slice_cfg_ready[6]),
      .cfg_write       (slice_cfg_write[6]),
      .cfg_addr        (slice_cfg_addr[6]),
      .cfg_wdata       (slice_cfg_wdata[6]),
      .cfg_rvalid      (slice_cfg_rvalid[6]),
      .cfg_rdata       (slice_cfg_rdata[6])
   );

   rpl_slice u_slice_7 (
      .core_clk        (core_clk),
      .core_rst_n      (slice_rst_n[7]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[31:28]),
      .scan_out        (scan_out[31:28]),
      .ing_valid       (ing_valid[7]),
      .ing_ready       (ing_ready[7]),
      .ing_data        (ing_data[7*SEG_BITS +: SEG_BITS]),
      .ing_sop         (ing_sop[7]),
      .ing_eop         (ing_eop[7]),
      .ing_empty       (ing_empty[7*EMPTY_BITS +: EMPTY_BITS]),
      .ing_src_func    (ing_src_func[7*TARGET_BITS +: TARGET_BITS]),
      .ing_vlan_class  (ing_vlan_class[7*2 +: 2]),
      .ing_dest_func   (ing_dest_func[7*TARGET_BITS +: TARGET_BITS]),
      .egr_valid       (egr_valid[7]),
      .egr_ready       (egr_ready[7]),
      .egr_data        (egr_data[7*SEG_BITS +: SEG_BITS]),
      .egr_sop         (egr_sop[7]),
      .egr_eop         (egr_eop[7]),
      .egr_empty       (egr_empty[7*EMPTY_BITS +: EMPTY_BITS]),
      .egr_func        (egr_func[7*TARGET_BITS +: TARGET_BITS]),
      .egr_mirror      (egr_mirror[7]),
      .occ_write_mask  (slice_occ_write_mask[7]),
      .occ_read_valid  (slice_occ_read_valid[7]),
      .occ_read_target (slice_occ_read_target[7]),
      .wgt_weight      (slice_wgt_weight[7]),
      .wgt_over_share  (slice_wgt_over_share[7]),
      .wgt_rate_ok     (slice_wgt_rate_ok[7]),
      .cfg_valid       (slice_cfg_valid[7]),
      .cfg_ready       (slice_cfg_ready[7]),
      .cfg_write       (slice_cfg_write[7]),
      .cfg_addr        (slice_cfg_addr[7]),
      .cfg_wdata       (slice_cfg_wdata[7]),
      .cfg_rvalid      (slice_cfg_rvalid[7]),
      .cfg_rdata       (slice_cfg_rdata[7])
   );

   // Top chains are stitched in layout
   assign scan_out[35:32] = '0;

   // ---------------------------------------------------------------------------
   // Channel stages
   // ---------------------------------------------------------------------------

   rpl_channel_stage u_channel_0 (
      .core_clk              (core_clk),
      .rst_n                 (core_reset_n),
      .scan_en               (scan_en),
      .slice_rst_n           (slice_rst_n[0]),
      .slice_occ_write_mask  (slice_occ_write_mask[0]),
      .slice_occ_read_valid  (slice_occ_read_valid[0]),
      .slice_occ_read_target (slice_occ_read_target[0]),
      .occ_write_mask        (occ_write_mask[0]),
      .occ_read_mask         (occ_read_mask[0]),
      .wgt_weight            (wgt_weight),
      .wgt_over_share        (wgt_over_share),
      .wgt_rate_ok           (wgt_rate_ok),
      .slice_wgt_weight      (slice_wgt_weight[0]),
      .slice_wgt_over_share  (slice_wgt_over_share[0]),
      .slice_wgt_rate_ok     (slice_wgt_rate_ok[0]),
      .cfg_valid             (cfg_valid[0]),
      .cfg_ready             (cfg_ready[0]),
      .cfg_write             (cfg_write),
      .cfg_addr              (cfg_addr),
      .cfg_wdata             (cfg_wdata),
      .cfg_rvalid            (cfg_rvalid[0]),
      .cfg_rdata             (cfg_rdata[0]),
      .cfg_wdone             (cfg_wdone[0]),
      .clear_done            (clear_done[0]),
      .slice_cfg_valid       (slice_cfg_valid[0]),
      .slice_cfg_ready       (slice_cfg_ready[0]),
      .slice_cfg_write       (slice_cfg_write[0]),
      .slice_cfg_addr        (slice_cfg_addr[0]),
      .slice_cfg_wdata       (slice_cfg_wdata[0]),
      .slice_cfg_rvalid      (slice_cfg_rvalid[0]),
      .slice_cfg_rdata       (slice_cfg_rdata[0])
   );

   rpl_channel_stage u_channel_1 (
      .core_clk              (core_clk),
      .rst_n                 (core_reset_n),
      .scan_en               (scan_en),
      .slice_rst_n           (slice_rst_n[1]),
      .slice_occ_write_mask  (slice_occ_write_mask[1]),
      .slice_occ_read_valid  (slice_occ_read_valid[1]),
      .slice_occ_read_target (slice_occ_read_target[1]),
      .occ_write_mask        (occ_write_mask[1]),
      .occ_read_mask         (occ_read_mask[1]),
      .wgt_weight            (wgt_weight),
      .wgt_over_share        (wgt_over_share),
      .wgt_rate_ok           (wgt_rate_ok),
      .slice_wgt_weight      (slice_wgt_weight[1]),
      .slice_wgt_over_share  (slice_wgt_over_share[1]),
      .slice_wgt_rate_ok     (slice_wgt_rate_ok[1]),
      .cfg_valid             (cfg_valid[1]),
      .cfg_ready             (cfg_ready[1]),
      .cfg_write             (cfg_write),
      .cfg_addr              (cfg_addr),
      .cfg_wdata             (cfg_wdata),
      .cfg_rvalid            (cfg_rvalid[1]),
      .cfg_rdata             (cfg_rdata[1]),
      .cfg_wdone             (cfg_wdone[1]),
      .clear_done            (clear_done[1]),
      .slice_cfg_valid       (slice_cfg_valid[1]),
      .slice_cfg_ready       (slice_cfg_ready[1]),
      .slice_cfg_write       (slice_cfg_write[1]),
      .slice_cfg_addr        (slice_cfg_addr[1]),
      .slice_cfg_wdata       (slice_cfg_wdata[1]),
      .slice_cfg_rvalid      (slice_cfg_rvalid[1]),
      .slice_cfg_rdata       (slice_cfg_rdata[1])
   );

   rpl_channel_stage u_channel_2 (
      .core_clk              (core_clk),
      .rst_n                 (core_reset_n),
      .scan_en               (scan_en),
      .slice_rst_n           (slice_rst_n[2]),
      .slice_occ_write_mask  (slice_occ_write_mask[2]),
      .slice_occ_read_valid  (slice_occ_read_valid[2]),
      .slice_occ_read_target (slice_occ_read_target[2]),
      .occ_write_mask        (occ_write_mask[2]),
      .occ_read_mask         (occ_read_mask[2]),
      .wgt_weight            (wgt_weight),
      .wgt_over_share        (wgt_over_share),
      .wgt_rate_ok           (wgt_rate_ok),
      .slice_wgt_weight      (slice_wgt_weight[2]),
      .slice_wgt_over_share  (slice_wgt_over_share[2]),
      .slice_wgt_rate_ok     (slice_wgt_rate_ok[2]),
      .cfg_valid             (cfg_valid[2]),
      .cfg_ready             (cfg_ready[2]),
      .cfg_write             (cfg_write),
      .cfg_addr              (cfg_addr),
      .cfg_wdata             (cfg_wdata),
      .cfg_rvalid            (cfg_rvalid[2]),
      .cfg_rdata             (cfg_rdata[2]),
      .cfg_wdone             (cfg_wdone[2]),
      .clear_done            (clear_done[2]),
      .slice_cfg_valid       (slice_cfg_valid[2]),
      .slice_cfg_ready       (slice_cfg_ready[2]),
      .slice_cfg_write       (slice_cfg_write[2]),
      .slice_cfg_addr        (slice_cfg_addr[2]),
      .slice_cfg_wdata       (slice_cfg_wdata[2]),
      .slice_cfg_rvalid      (slice_cfg_rvalid[2]),
      .slice_cfg_rdata       (slice_cfg_rdata[2])
   );

   rpl_channel_stage u_channel_3 (
      .core_clk              (core_clk),
      .rst_n                 (core_reset_n),
      .scan_en               (scan_en),
      .slice_rst_n           (slice_rst_n[3]),
      .slice_occ_write_mask  (slice_occ_write_mask[3]),
      .slice_occ_read_valid  (slice_occ_read_valid[3]),
      .slice_occ_read_target (slice_occ_read_target[3]),
      .occ_write_mask        (occ_write_mask[3]),
      .occ_read_mask         (occ_read_mask[3]),
      .wgt_weight            (wgt_weight),
      .wgt_over_share        (wgt_over_share),
      .wgt_rate_ok           (wgt_rate_ok),
      .slice_wgt_weight      (slice_wgt_weight[3]),
      .slice_wgt_over_share  (slice_wgt_over_share[3]),
      .slice_wgt_rate_ok     (slice_wgt_rate_ok[3]),
      .cfg_valid             (cfg_valid[3]),
      .cfg_ready             (cfg_ready[3]),
      .cfg_write             (cfg_write),
      .cfg_addr              (cfg_addr),
      .cfg_wdata             (cfg_wdata),
      .cfg_rvalid            (cfg_rvalid[3]),
      .cfg_rdata             (cfg_rdata[3]),
      .cfg_wdone             (cfg_wdone[3]),
      .clear_done            (clear_done[3]),
      .slice_cfg_valid       (slice_cfg_valid[3]),
      .slice_cfg_ready       (slice_cfg_ready[3]),
      .slice_cfg_write       (slice_cfg_write[3]),
      .slice_cfg_addr        (slice_cfg_addr[3]),
      .slice_cfg_wdata       (slice_cfg_wdata[3]),
      .slice_cfg_rvalid      (slice_cfg_rvalid[3]),
      .slice_cfg_rdata       (slice_cfg_rdata[3])
   );

   rpl_channel_stage u_channel_4 (
      .core_clk              (core_clk),
      .rst_n                 (core_reset_n),
      .scan_en               (scan_en),
      .slice_rst_n           (slice_rst_n[4]),
      .slice_occ_write_mask  (slice_occ_write_mask[4]),
      .slice_occ_read_valid  (slice_occ_read_valid[4]),
      .slice_occ_read_target (slice_occ_read_target[4]),
      .occ_write_mask        (occ_write_mask[4]),
      .occ_read_mask         (occ_read_mask[4]),
      .wgt_weight            (wgt_weight),
      .wgt_over_share        (wgt_over_share),
      .wgt_rate_ok           (wgt_rate_ok),
      .slice_wgt_weight      (slice_wgt_weight[4]),
      .slice_wgt_over_share  (slice_wgt_over_share[4]),
      .slice_wgt_rate_ok     (slice_wgt_rate_ok[4]),
      .cfg_valid             (cfg_valid[4]),
      .cfg_ready             (cfg_ready[4]),
      .cfg_write             (cfg_write),
      .cfg_addr              (cfg_addr),
      .cfg_wdata             (cfg_wdata),
      .cfg_rvalid            (cfg_rvalid[4]),
      .cfg_rdata             (cfg_rdata[4]),
      .cfg_wdone             (cfg_wdone[4]),
      .clear_done            (clear_done[4]),
      .slice_cfg_valid       (slice_cfg_valid[4]),
      .slice_cfg_ready       (slice_cfg_ready[4]),
      .slice_cfg_write       (slice_cfg_write[4]),
      .slice_cfg_addr        (slice_cfg_addr[4]),
      .slice_cfg_wdata       (slice_cfg_wdata[4]),
      .slice_cfg_rvalid      (slice_cfg_rvalid[4]),
      .slice_cfg_rdata       (slice_cfg_rdata[4])
   );

   rpl_channel_stage u_channel_5 (
      .core_clk              (core_clk),
      .rst_n                 (core_reset_n),
      .scan_en               (scan_en),
      .slice_rst_n           (slice_rst_n[5]),
      .slice_occ_write_mask  (slice_occ_write_mask[5]),
      .slice_occ_read_valid  (slice_occ_read_valid[5]),
      .slice_occ_read_target (slice_occ_read_target[5]),
      .occ_write_mask        (occ_write_mask[5]),
      .occ_read_mask         (occ_read_mask[5]),
      .wgt_weight            (wgt_weight),
      .wgt_over_share        (wgt_over_share),
      .wgt_rate_ok           (wgt_rate_ok),
      .slice_wgt_weight      (slice_wgt_weight[5]),
      .slice_wgt_over_share  (slice_wgt_over_share[5]),
      .slice_wgt_rate_ok     (slice_wgt_rate_ok[5]),
      .cfg_valid             (cfg_valid[5]),
      .cfg_ready             (cfg_ready[5]),
      .cfg_write             (cfg_write),
      .cfg_addr              (cfg_addr),
      .cfg_wdata             (cfg_wdata),
      .cfg_rvalid            (cfg_rvalid[5]),
      .cfg_rdata             (cfg_rdata[5]),
      .cfg_wdone             (cfg_wdone[5]),
      .clear_done            (clear_done[5]),
      .slice_cfg_valid       (slice_cfg_valid[5]),
      .slice_cfg_ready       (slice_cfg_ready[5]),
      .slice_cfg_write       (slice_cfg_write[5]),
      .slice_cfg_addr        (slice_cfg_addr[5]),
      .slice_cfg_wdata       (slice_cfg_wdata[5]),
      .slice_cfg_rvalid      (slice_cfg_rvalid[5]),
      .slice_cfg_rdata       (slice_cfg_rdata[5])
   );

   rpl_channel_stage u_channel_6 (
      .core_clk              (core_clk),
      .rst_n                 (core_reset_n),
      .scan_en               (scan_en),
      .slice_rst_n           (slice_rst_n[6]),
      .slice_occ_write_mask  (slice_occ_write_mask[6]),
      .slice_occ_read_valid  (slice_occ_read_valid[6]),
      .slice_occ_read_target (slice_occ_read_target[6]),
      .occ_write_mask        (occ_write_mask[6]),
      .occ_read_mask         (occ_read_mask[6]),
      .wgt_weight            (wgt_weight),
      .wgt_over_share        (wgt_over_share),
      .wgt_rate_ok           (wgt_rate_ok),
      .slice_wgt_weight      (slice_wgt_weight[6]),
      .slice_wgt_over_share  (slice_wgt_over_share[6]),
      .slice_wgt_rate_ok     (slice_wgt_rate_ok[6]),
      .cfg_valid             (cfg_valid[6]),
      .cfg_ready             (cfg_ready[6]),
      .cfg_write             (cfg_write),
      .cfg_addr              (cfg_addr),
      .cfg_wdata             (cfg_wdata),
      .cfg_rvalid            (cfg_rvalid[6]),
      .cfg_rdata             (cfg_rdata[6]),
      .cfg_wdone             (cfg_wdone[6]),
      .clear_done            (clear_done[6]),
      .slice_cfg_valid       (slice_cfg_valid[6]),
      .slice_cfg_ready       (slice_cfg_ready[6]),
      .slice_cfg_write       (slice_cfg_write[6]),
      .slice_cfg_addr        (slice_cfg_addr[6]),
      .slice_cfg_wdata       (slice_cfg_wdata[6]),
      .slice_cfg_rvalid      (slice_cfg_rvalid[6]),
      .slice_cfg_rdata       (slice_cfg_rdata[6])
   );

   rpl_channel_stage u_channel_7 (
      .core_clk              (core_clk),
      .rst_n                 (core_reset_n),
      .scan_en               (scan_en),
      .slice_rst_n           (slice_rst_n[7]),
      .slice_occ_write_mask  (slice_occ_write_mask[7]),
      .slice_occ_read_valid  (slice_occ_read_valid[7]),
      .slice_occ_read_target (slice_occ_read_target[7]),
      .occ_write_mask        (occ_write_mask[7]),
      .occ_read_mask         (occ_read_mask[7]),
      .wgt_weight            (wgt_weight),
      .wgt_over_share        (wgt_over_share),
      .wgt_rate_ok           (wgt_rate_ok),
      .slice_wgt_weight      (slice_wgt_weight[7]),
      .slice_wgt_over_share  (slice_wgt_over_share[7]),
      .slice_wgt_rate_ok     (slice_wgt_rate_ok[7]),
      .cfg_valid             (cfg_valid[7]),
      .cfg_ready             (cfg_ready[7]),
      .cfg_write             (cfg_write),
      .cfg_addr              (cfg_addr),
      .cfg_wdata             (cfg_wdata),
      .cfg_rvalid            (cfg_rvalid[7]),
      .cfg_rdata             (cfg_rdata[7]),
      .cfg_wdone             (cfg_wdone[7]),
      .clear_done            (clear_done[7]),
      .slice_cfg_valid       (slice_cfg_valid[7]),
      .slice_cfg_ready       (slice_cfg_ready[7]),
      .slice_cfg_write       (slice_cfg_write[7]),
      .slice_cfg_addr        (slice_cfg_addr[7]),
      .slice_cfg_wdata       (slice_cfg_wdata[7]),
      .slice_cfg_rvalid      (slice_cfg_rvalid[7]),
      .slice_cfg_rdata       (slice_cfg_rdata[7])
   );

   // ---------------------------------------------------------------------------
   // Band logic
   // ---------------------------------------------------------------------------

   logic [NUM_TARGETS-1:0][15:0]              rate;
   logic [NUM_TARGETS-1:0][9:0]               burst;
   logic [NUM_TARGETS-1:0][TOKEN_BITS:0]      limit_offset;
   logic [NUM_TARGETS-1:0][OCC_BITS-1:0]      share;
   logic [NUM_TARGETS-1:0][WEIGHT_BITS-1:0]   weight;
   logic [NUM_TARGETS-1:0][OCC_BITS-1:0]      occupancy;
   logic [NUM_TARGETS-1:0][3:0]               read_count;

   rpl_occupancy u_occupancy (
      .core_clk       (core_clk),
      .rst_n          (core_reset_n),
      .write_mask     (occ_write_mask),
      .read_mask      (occ_read_mask),
      .share          (share),
      .weight         (weight),
      .occupancy      (occupancy),
      .read_count     (read_count),
      .wgt_weight     (wgt_weight),
      .wgt_over_share (wgt_over_share)
   );

   rpl_rate_limiter #(
      .TOKEN_BITS (TOKEN_BITS)
   ) u_rate_limiter (
      .core_clk     (core_clk),
      .rst_n        (core_reset_n),
      .read_count   (read_count),
      .rate         (rate),
      .burst        (burst),
      .limit_offset (limit_offset),
      .wgt_rate_ok  (wgt_rate_ok)
   );

   // ---------------------------------------------------------------------------
   // Registers and control port
   // ---------------------------------------------------------------------------

   logic        access_valid;
   logic        access_write;
   logic [15:0] access_addr;
   logic [31:0] access_wdata;
   logic        access_done;
   logic [31:0] access_rdata;

   rpl_registers #(
      .LIMIT_BITS (TOKEN_BITS + 1)
   ) u_registers (
      .core_clk     (core_clk),
      .rst_n        (core_reset_n),
      .access_valid (access_valid),
      .access_write (access_write),
      .access_addr  (access_addr),
      .access_wdata (access_wdata),
      .access_done  (access_done),
      .access_rdata (access_rdata),
      .cfg_valid    (cfg_valid),
      .cfg_ready    (cfg_ready),
      .cfg_write    (cfg_write),
      .cfg_addr     (cfg_addr),
      .cfg_wdata    (cfg_wdata),
      .cfg_rvalid   (cfg_rvalid),
      .cfg_rdata    (cfg_rdata),
      .cfg_wdone    (cfg_wdone),
      .clear_done   (clear_done),
      .rate         (rate),
      .burst        (burst),
      .limit_offset (limit_offset),
      .share        (share),
      .weight       (weight),
      .occupancy    (occupancy)
   );

   rpl_control_port u_control_port (
      .ctrl_clk     (ctrl_clk),
      .ctrl_rst_n   (ctrl_reset_n),
      .reg_req      (reg_req),
      .reg_ack      (reg_ack),
      .reg_write    (reg_write),
      .reg_addr     (reg_addr),
      .reg_wdata    (reg_wdata),
      .reg_rdata    (reg_rdata),
      .core_clk     (core_clk),
      .core_rst_n   (core_reset_n),
      .access_valid (access_valid),
      .access_write (access_write),
      .access_addr  (access_addr),
      .access_wdata (access_wdata),
      .access_done  (access_done),
      .access_rdata (access_rdata)
   );

endmodule
