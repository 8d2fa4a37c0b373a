// ----------------------------------------------------------------------------
// rpl_slice.sv
// Replication slice for one ingress stream
// ----------------------------------------------------------------------------

module rpl_slice
   import rpl_pkg::*;
#(
   parameter int WINDOW_FRAMES = 6
) (
   input  logic                                core_clk,
   input  logic                                core_rst_n,
   input  logic                                scan_en,
   input  logic [SCAN_CHAINS-1:0]              scan_in,
   output logic [SCAN_CHAINS-1:0]              scan_out,

   input  logic                                ing_valid,
   output logic                                ing_ready,
   input  logic [SEG_BITS-1:0]                 ing_data,
   input  logic                                ing_sop,
   input  logic                                ing_eop,
   input  logic [EMPTY_BITS-1:0]               ing_empty,
   input  logic [TARGET_BITS-1:0]              ing_src_func,
   input  logic [1:0]                          ing_vlan_class,
   input  logic [TARGET_BITS-1:0]              ing_dest_func,

   output logic                                egr_valid,
   input  logic                                egr_ready,
   output logic [SEG_BITS-1:0]                 egr_data,
   output logic                                egr_sop,
   output logic                                egr_eop,
   output logic [EMPTY_BITS-1:0]               egr_empty,
   output logic [TARGET_BITS-1:0]              egr_func,
   output logic                                egr_mirror,

   output logic [NUM_TARGETS-1:0]              occ_write_mask,
   output logic                                occ_read_valid,
   output logic [TARGET_BITS-1:0]              occ_read_target,

   input  logic [NUM_TARGETS*WEIGHT_BITS-1:0]  wgt_weight,
   input  logic [NUM_TARGETS-1:0]              wgt_over_share,
   input  logic [NUM_TARGETS-1:0]              wgt_rate_ok,

   input  logic                                cfg_valid,
   output logic                                cfg_ready,
   input  logic                                cfg_write,
   input  logic [CFG_ADDR_BITS-1:0]            cfg_addr,
   input  logic [CFG_DATA_BITS-1:0]            cfg_wdata,
   output logic                                cfg_rvalid,
   output logic [CFG_DATA_BITS-1:0]            cfg_rdata
);

   localparam int SLOTS        = WINDOW_FRAMES + 3;
   localparam int SLOT_BITS    = $clog2(SLOTS);
   localparam int EGRESS_DEPTH = 6;

   // Chains are stitched in layout.
   assign scan_out = '0;

   // ---------------------------------------------------------------------------
   // Local reset and band inputs
   // ---------------------------------------------------------------------------

   logic                               reset_n_q;
   logic                               reset;
   logic [NUM_TARGETS*WEIGHT_BITS-1:0] weight_q;
   logic [NUM_TARGETS-1:0]             over_share_q;
   logic [NUM_TARGETS-1:0]             rate_ok_q;

   always_ff @(posedge core_clk) begin
      reset_n_q <= core_rst_n;
   end

   assign reset = ~reset_n_q;

   // Assertions are off while either reset stage is low, because the local
   // reset register itself powers up in any state.
   logic check_enable;

   assign check_enable = reset_n_q & core_rst_n;

   always_ff @(posedge core_clk) begin
      if (reset) begin
         weight_q     <= '0;
         over_share_q <= '0;
         rate_ok_q    <= '0;
      end else begin
         weight_q     <= wgt_weight;
         over_share_q <= wgt_over_share;
         rate_ok_q    <= wgt_rate_ok;
      end
   end

   // ---------------------------------------------------------------------------
   // Ingress
   // ---------------------------------------------------------------------------

   logic                      clear_done;
   logic [RING_ADDR_BITS-1:0] ring_tail;
   logic                      frame_released;
   logic                      write_buffer_ok;
   logic [7:0]                descriptors_queued;
   logic [7:0]                frames_held;
   logic                      push_valid;
   logic [RING_ADDR_BITS-1:0] push_addr;
   logic [SEG_BITS-1:0]       push_data;
   logic                      head_valid;
   logic [LOOKUP_BITS-1:0]    head_index;
   logic                      head_valid_q;
   logic [TARGET_BITS-1:0]    head_dest_q;
   logic [LOOKUP_BITS-1:0]    head_index_q;
   logic [8:0]                frame_segs;
   logic                      frame_closed;
   logic [EMPTY_BITS-1:0]     frame_empty;
   logic                      discard_event;

   rpl_ingress #(
      .WINDOW_FRAMES (WINDOW_FRAMES)
   ) u_ingress (
      .clk                (core_clk),
      .reset              (reset),
      .check_enable       (check_enable),
      .scan_en            (scan_en),
      .run                (clear_done),
      .ing_valid          (ing_valid),
      .ing_ready          (ing_ready),
      .ing_data           (ing_data),
      .ing_sop            (ing_sop),
      .ing_eop            (ing_eop),
      .ing_empty          (ing_empty),
      .ing_src_func       (ing_src_func),
      .ing_vlan_class     (ing_vlan_class),
      .ing_dest_func      (ing_dest_func),
      .ring_tail          (ring_tail),
      .frame_released     (frame_released),
      .write_buffer_ok    (write_buffer_ok),
      .descriptors_queued (descriptors_queued),
      .frames_held        (frames_held),
      .push_valid         (push_valid),
      .push_addr          (push_addr),
      .push_data          (push_data),
      .head_valid         (head_valid),
      .head_index         (head_index),
      .head_valid_q       (head_valid_q),
      .head_dest_q        (head_dest_q),
      .head_index_q       (head_index_q),
      .frame_segs         (frame_segs),
      .frame_closed       (frame_closed),
      .frame_empty        (frame_empty),
      .discard_event      (discard_event)
   );

   // ---------------------------------------------------------------------------
   // Lookup and admission
   // ---------------------------------------------------------------------------

   logic                   tag_request;
   logic [LOOKUP_BITS-1:0] tag_index;
   logic [SLOT_BITS-1:0]   tag_slot;
   logic                   tag_grant;
   logic                   cfg_lookup_request;
   logic                   cfg_lookup_write;
   logic [LOOKUP_BITS-1:0] cfg_lookup_index;
   logic [63:0]            cfg_lookup_wdata;
   logic                   cfg_lookup_grant;
   logic [63:0]            lookup_data;
   logic                   tag_response;
   logic [SLOT_BITS-1:0]   tag_response_slot;
   logic                   cfg_lookup_response;

   rpl_lookup #(
      .SLOT_BITS (SLOT_BITS)
   ) u_lookup (
      .clk               (core_clk),
      .reset             (reset),
      .head_valid        (head_valid),
      .head_index        (head_index),
      .tag_request       (tag_request),
      .tag_index         (tag_index),
      .tag_slot          (tag_slot),
      .tag_grant         (tag_grant),
      .cfg_request       (cfg_lookup_request),
      .cfg_write         (cfg_lookup_write),
      .cfg_index         (cfg_lookup_index),
      .cfg_wdata         (cfg_lookup_wdata),
      .cfg_grant         (cfg_lookup_grant),
      .lookup_data       (lookup_data),
      .tag_response      (tag_response),
      .tag_response_slot (tag_response_slot),
      .cfg_response      (cfg_lookup_response),
      .clear_done        (clear_done)
   );

   logic                   admit_valid;
   logic [NUM_TARGETS-1:0] admit_extra_mask;
   logic [TARGET_BITS-1:0] admit_dest;
   logic [LOOKUP_BITS-1:0] admit_index;
   logic [31:0]            admit_tag_word;
   logic [5:0]             drop_count;

   rpl_admission u_admission (
      .clk              (core_clk),
      .reset            (reset),
      .head_valid_q     (head_valid_q),
      .head_dest_q      (head_dest_q),
      .head_index_q     (head_index_q),
      .lookup_data      (lookup_data),
      .over_share       (over_share_q),
      .push_valid       (push_valid),
      .admit_valid      (admit_valid),
      .admit_extra_mask (admit_extra_mask),
      .admit_dest       (admit_dest),
      .admit_index      (admit_index),
      .admit_tag_word   (admit_tag_word),
      .occ_write_mask   (occ_write_mask),
      .drop_count       (drop_count)
   );

   // ---------------------------------------------------------------------------
   // Descriptor queue and window
   // ---------------------------------------------------------------------------

   logic [SLOT_BITS-1:0]   window_room;
   logic                   window_created;
   logic                   bypass;
   logic                   refill_valid;
   logic [NUM_TARGETS-1:0] refill_extra_mask;
   logic [TARGET_BITS-1:0] refill_dest;
   logic [LOOKUP_BITS-1:0] refill_index;
   logic [8:0]             refill_segs;
   logic [EMPTY_BITS-1:0]  refill_empty;

   rpl_descriptor_queue u_descriptor_queue (
      .clk                (core_clk),
      .reset              (reset),
      .check_enable       (check_enable),
      .admit_valid        (admit_valid),
      .admit_extra_mask   (admit_extra_mask),
      .admit_dest         (admit_dest),
      .admit_index        (admit_index),
      .frame_segs         (frame_segs),
      .frame_closed       (frame_closed),
      .frame_empty        (frame_empty),
      .window_room        (4'(window_room)),
      .window_created     (window_created),
      .descriptors_queued (descriptors_queued),
      .bypass             (bypass),
      .refill_valid       (refill_valid),
      .refill_extra_mask  (refill_extra_mask),
      .refill_dest        (refill_dest),
      .refill_index       (refill_index),
      .refill_segs        (refill_segs),
      .refill_empty       (refill_empty)
   );

   logic [SLOTS-1:0][NUM_TARGETS-1:0]    pick_clear;
   logic                                 queued_valid;
   logic [SLOT_BITS-1:0]                 queued_slot;
   logic                                 copy_done;
   logic [SLOT_BITS-1:0]                 copy_done_slot;
   logic [SLOTS-1:0]                     slot_ready;
   logic [SLOTS-1:0][NUM_TARGETS-1:0]    slot_pending;
   logic [SLOTS-1:0][SLOTS-1:0]          slot_older;
   logic [SLOTS-1:0][TARGET_BITS-1:0]    slot_dest;
   logic [SLOTS-1:0][NUM_TARGETS-1:0]    slot_dest_onehot;
   logic [SLOTS-1:0]                     slot_normal_pending;
   logic [SLOTS-1:0][LOOKUP_BITS-1:0]    slot_index;
   logic [SLOTS-1:0][31:0]               slot_tag_word;
   logic [SLOTS-1:0][RING_ADDR_BITS-1:0] slot_start;
   logic [SLOTS-1:0][8:0]                slot_segs;
   logic [SLOTS-1:0]                     slot_closed;
   logic [SLOTS-1:0][EMPTY_BITS-1:0]     slot_empty;

   rpl_window #(
      .WINDOW_FRAMES (WINDOW_FRAMES),
      .SLOTS         (SLOTS),
      .SLOT_BITS     (SLOT_BITS)
   ) u_window (
      .clk               (core_clk),
      .reset             (reset),
      .check_enable      (check_enable),
      .scan_en           (scan_en),
      .bypass            (bypass),
      .admit_extra_mask  (admit_extra_mask),
      .admit_dest        (admit_dest),
      .admit_index       (admit_index),
      .admit_tag_word    (admit_tag_word),
      .frame_segs        (frame_segs),
      .frame_closed      (frame_closed),
      .frame_empty       (frame_empty),
      .refill_valid      (refill_valid),
      .refill_extra_mask (refill_extra_mask),
      .refill_dest       (refill_dest),
      .refill_index      (refill_index),
      .refill_segs       (refill_segs),
      .refill_empty      (refill_empty),
      .room              (window_room),
      .created           (window_created),
      .tag_request       (tag_request),
      .tag_index         (tag_index),
      .tag_slot          (tag_slot),
      .tag_grant         (tag_grant),
      .tag_response      (tag_response),
      .tag_response_slot (tag_response_slot),
      .tag_response_word (lookup_data[63:32]),
      .pick_clear        (pick_clear),
      .queued_valid      (queued_valid),
      .queued_slot       (queued_slot),
      .copy_done         (copy_done),
      .copy_done_slot    (copy_done_slot),
      .slot_ready        (slot_ready),
      .slot_pending      (slot_pending),
      .slot_older        (slot_older),
      .slot_dest         (slot_dest),
      .slot_dest_onehot  (slot_dest_onehot),
      .slot_normal_pending (slot_normal_pending),
      .slot_index        (slot_index),
      .slot_tag_word     (slot_tag_word),
      .slot_start        (slot_start),
      .slot_segs         (slot_segs),
      .slot_closed       (slot_closed),
      .slot_empty        (slot_empty),
      .ring_tail         (ring_tail),
      .frame_released    (frame_released)
   );

   // ---------------------------------------------------------------------------
   // Scheduler and reader
   // ---------------------------------------------------------------------------

   logic                   queue_space;
   logic [NUM_TARGETS-1:0] read_charge;
   logic [NUM_TARGETS-1:0] admit_copy_mask;

   assign admit_copy_mask = admit_extra_mask | (NUM_TARGETS'(1) << admit_dest);

   logic                   pick_valid;
   logic [TARGET_BITS-1:0] pick_target;
   logic [SLOT_BITS-1:0]   pick_slot_index;
   logic                   pick_mirror;
   logic [8:0]             pick_charge;

   rpl_copy_scheduler #(
      .SLOTS     (SLOTS),
      .SLOT_BITS (SLOT_BITS)
   ) u_copy_scheduler (
      .clk                (core_clk),
      .reset              (reset),
      .slot_ready         (slot_ready),
      .slot_pending       (slot_pending),
      .slot_older         (slot_older),
      .slot_dest_onehot   (slot_dest_onehot),
      .slot_normal_pending (slot_normal_pending),
      .slot_segs          (slot_segs),
      .weight             (weight_q),
      .rate_ok            (rate_ok_q),
      .admit_valid        (admit_valid),
      .admit_copy_mask    (admit_copy_mask),
      .queue_space        (queue_space),
      .read_charge        (read_charge),
      .pick_valid         (pick_valid),
      .pick_target        (pick_target),
      .pick_slot_index    (pick_slot_index),
      .pick_mirror        (pick_mirror),
      .pick_charge        (pick_charge),
      .pick_clear         (pick_clear)
   );

   logic                      read_valid;
   logic [RING_ADDR_BITS-1:0] read_addr;
   logic                      egress_pop;
   logic                      meta_valid;
   logic                      meta_flush;
   logic                      meta_sop;
   logic                      meta_last;
   logic [TARGET_BITS-1:0]    meta_target;
   logic                      meta_mirror;
   logic [EMPTY_BITS-1:0]     meta_empty;
   logic [31:0]               info_tag_word;
   logic [LOOKUP_BITS-1:0]    info_index;
   logic [TARGET_BITS-1:0]    info_dest;
   logic [8:0]                info_segs;

   rpl_reader #(
      .SLOTS        (SLOTS),
      .SLOT_BITS    (SLOT_BITS),
      .EGRESS_DEPTH (EGRESS_DEPTH)
   ) u_reader (
      .clk                (core_clk),
      .reset              (reset),
      .check_enable       (check_enable),
      .pick_valid         (pick_valid),
      .pick_target        (pick_target),
      .pick_slot_index    (pick_slot_index),
      .pick_mirror        (pick_mirror),
      .pick_charge        (pick_charge),
      .queue_space        (queue_space),
      .queued_valid       (queued_valid),
      .queued_slot        (queued_slot),
      .slot_start         (slot_start),
      .slot_segs          (slot_segs),
      .slot_closed        (slot_closed),
      .slot_empty         (slot_empty),
      .slot_tag_word      (slot_tag_word),
      .slot_index         (slot_index),
      .slot_dest          (slot_dest),
      .copy_done          (copy_done),
      .copy_done_slot     (copy_done_slot),
      .read_valid         (read_valid),
      .read_addr          (read_addr),
      .egress_pop         (egress_pop),
      .meta_valid         (meta_valid),
      .meta_flush         (meta_flush),
      .meta_sop           (meta_sop),
      .meta_last          (meta_last),
      .meta_target        (meta_target),
      .meta_mirror        (meta_mirror),
      .meta_empty         (meta_empty),
      .info_tag_word      (info_tag_word),
      .info_index         (info_index),
      .info_dest          (info_dest),
      .info_segs          (info_segs),
      .read_charge        (read_charge),
      .occ_read_valid     (occ_read_valid),
      .occ_read_target    (occ_read_target)
   );

   // ---------------------------------------------------------------------------
   // Frame buffer and egress
   // ---------------------------------------------------------------------------

   logic [SEG_BITS-1:0] read_data;
   logic                copy_event;

   rpl_frame_buffer u_frame_buffer (
      .clk             (core_clk),
      .reset           (reset),
      .check_enable    (check_enable),
      .scan_en         (scan_en),
      .push_valid      (push_valid),
      .push_addr       (push_addr),
      .push_data       (push_data),
      .write_buffer_ok (write_buffer_ok),
      .read_valid      (read_valid),
      .read_addr       (read_addr),
      .read_data       (read_data)
   );

   rpl_egress #(
      .EGRESS_DEPTH (EGRESS_DEPTH)
   ) u_egress (
      .clk           (core_clk),
      .reset         (reset),
      .check_enable  (check_enable),
      .scan_en       (scan_en),
      .meta_valid    (meta_valid),
      .meta_flush    (meta_flush),
      .meta_sop      (meta_sop),
      .meta_last     (meta_last),
      .meta_target   (meta_target),
      .meta_mirror   (meta_mirror),
      .meta_empty    (meta_empty),
      .info_tag_word (info_tag_word),
      .info_index    (info_index),
      .info_dest     (info_dest),
      .info_segs     (info_segs),
      .read_data     (read_data),
      .egr_valid     (egr_valid),
      .egr_ready     (egr_ready),
      .egr_data      (egr_data),
      .egr_sop       (egr_sop),
      .egr_eop       (egr_eop),
      .egr_empty     (egr_empty),
      .egr_func      (egr_func),
      .egr_mirror    (egr_mirror),
      .egress_pop    (egress_pop),
      .copy_event    (copy_event)
   );

   // ---------------------------------------------------------------------------
   // Configuration
   // ---------------------------------------------------------------------------

   rpl_slice_config u_slice_config (
      .clk             (core_clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .cfg_valid       (cfg_valid),
      .cfg_ready       (cfg_ready),
      .cfg_write       (cfg_write),
      .cfg_addr        (cfg_addr),
      .cfg_wdata       (cfg_wdata),
      .cfg_rvalid      (cfg_rvalid),
      .cfg_rdata       (cfg_rdata),
      .clear_done      (clear_done),
      .lookup_request  (cfg_lookup_request),
      .lookup_write    (cfg_lookup_write),
      .lookup_index    (cfg_lookup_index),
      .lookup_wdata    (cfg_lookup_wdata),
      .lookup_grant    (cfg_lookup_grant),
      .lookup_response (cfg_lookup_response),
      .lookup_data     (lookup_data),
      .frame_event     (head_valid),
      .copy_event      (copy_event),
      .drop_count      (drop_count),
      .discard_event   (discard_event),
      .frames_held     (frames_held)
   );

endmodule
