// ----------------------------------------------------------------------------
// rpl_model_pkg.sv
// Reference model of the replication arbiter
// ----------------------------------------------------------------------------

package rpl_model_pkg;

   // ==========================================================================
   // Sizes
   // ==========================================================================

   localparam int NUM_SLICES     = 8;
   localparam int NUM_TARGETS    = 32;
   localparam int SEG_BYTES      = 32;
   localparam int TAG_BYTES      = 16;
   localparam int MAX_FRAME_SEGS = 288;
   localparam int RING_SEGS      = 1024;
   localparam int DESC_DEPTH     = 128;
   localparam int WINDOW_FRAMES  = 6;
   localparam int HELD_LIMIT     = DESC_DEPTH + WINDOW_FRAMES;
   localparam int LOOKUP_DEPTH   = 128;
   localparam int LOOP_CYCLES    = 8;
   localparam int QUANTUM_SEGS   = 64;

   // An extra copy is dropped only while occupancy exceeds the share, and no
   // target can hold more than every ring, so a larger share never drops.
   localparam int OCCUPANCY_MAX  = NUM_SLICES * RING_SEGS;

   // Overshoot of a share: one open maximum frame per slice plus the segments
   // written while the over-share status travels the occupancy loop.
   localparam int SHARE_HEADROOM = NUM_SLICES * MAX_FRAME_SEGS + NUM_SLICES * LOOP_CYCLES;

   typedef logic [255:0] seg_t;

   // ==========================================================================
   // Register map
   // ==========================================================================

   localparam bit [31:0] ID_VALUE        = 32'h5250_4C01;

   localparam bit [15:0] ADDR_ID         = 16'h0000;
   localparam bit [15:0] ADDR_STATUS     = 16'h0001;
   localparam bit [15:0] ADDR_DATA_LO    = 16'h0002;
   localparam bit [15:0] ADDR_DATA_HI    = 16'h0003;
   localparam bit [15:0] ADDR_RATE       = 16'h0100;
   localparam bit [15:0] ADDR_BURST      = 16'h0120;
   localparam bit [15:0] ADDR_SHARE      = 16'h0140;
   localparam bit [15:0] ADDR_WEIGHT     = 16'h0160;
   localparam bit [15:0] ADDR_OCCUPANCY  = 16'h0180;
   localparam bit [15:0] ADDR_SLICE      = 16'h2000;
   localparam int        SLICE_STRIDE    = 'h400;

   localparam int        CNT_FRAMES      = 'h100;
   localparam int        CNT_COPIES      = 'h101;
   localparam int        CNT_DROPS       = 'h102;
   localparam int        CNT_DISCARDS    = 'h103;
   localparam int        SLICE_STATUS    = 'h104;

   localparam int        BURST_RESET     = 'h120;
   localparam int        SHARE_RESET     = 'h3FFF;
   localparam int        WEIGHT_RESET    = 1;

   function automatic bit [15:0] slice_address(int slice, int address);
      return ADDR_SLICE + 16'(slice * SLICE_STRIDE) + 16'(address);
   endfunction

   function automatic int lookup_index(bit [4:0] src_func, bit [1:0] vlan_class);
      return int'(src_func) * 4 + int'(vlan_class);
   endfunction

   // ==========================================================================
   // Failure reporting
   // ==========================================================================

   int unsigned fail_count = 0;
   longint      now_cycle  = 0;

   function automatic void fail(string message);
      fail_count++;
      if (fail_count <= 40) begin
         $display("BENCH FAIL cycle %0d: %s", now_cycle, message);
      end
   endfunction

   // ==========================================================================
   // Random numbers
   // ==========================================================================

   // Own generator, so a run repeats on every simulator and start state
   class rpl_random;
      bit [63:0] state;

      function new(bit [63:0] seed);
         state = seed ^ 64'h9E37_79B9_7F4A_7C15;
         if (state == 0) begin
            state = 64'h1;
         end
      endfunction

      function bit [63:0] next();
         state = state ^ (state >> 12);
         state = state ^ (state << 25);
         state = state ^ (state >> 27);
         return state * 64'h2545_F491_4F6C_DD1D;
      endfunction

      function int range(int low, int high);
         bit [63:0] value;
         value = next();
         return low + int'(value % 64'(high - low + 1));
      endfunction

      function bit chance(int permille);
         return range(0, 999) < permille;
      endfunction

      function seg_t segment();
         seg_t value;
         for (int i = 0; i < 4; i++) begin
            value[64*i +: 64] = next();
         end
         return value;
      endfunction
   endclass

   // ==========================================================================
   // Frame
   // ==========================================================================

   class rpl_frame;
      int        slice;
      int        seq;
      bit [4:0]  src_func;
      bit [1:0]  vlan_class;
      bit [4:0]  dest_func;
      int        index;
      seg_t      data[$];
      longint    seg_cycle[$];
      int        length;
      bit        closed;
      longint    head_cycle;
      longint    eop_cycle;

      // Ring address of the first segment, counted from the last core reset
      int        ring_start;

      // Earlier frames with a copy yet to leave, at the head
      int        frames_ahead;

      // Lookup outcomes the frame may have taken, {tag word, extra mask}
      bit [63:0] choices[$];

      int        copies_open;
      bit        normal_seen;
      longint    normal_sop_cycle;
      bit [31:0] extras_seen;
      bit [31:0] extras_dropped;
      bit [31:0] tag_seen;
      bit        tag_known;

      function int segments();
         return data.size();
      endfunction

      // Segment address a is held in bank a mod 4
      function int bank();
         return ring_start % 4;
      endfunction

      function int copy_length(bit mirror);
         return length + (mirror ? TAG_BYTES : 0);
      endfunction

      function int copy_segments(bit mirror);
         return (copy_length(mirror) + SEG_BYTES - 1) / SEG_BYTES;
      endfunction

      function bit [127:0] tag(int target, bit [31:0] tag_word);
         bit [127:0] value;
         value         = '0;
         value[31:0]   = tag_word;
         value[39:32]  = 8'(src_func);
         value[47:40]  = 8'(vlan_class);
         value[55:48]  = 8'(dest_func);
         value[63:56]  = 8'(target);
         value[77:64]  = 14'(length);
         return value;
      endfunction

      // Segment k of a copy, the frame shifted by the tag when tagged
      function seg_t copy_segment(int k, int target, bit mirror, bit [31:0] tag_word);
         seg_t low;
         seg_t high;
         if (!mirror) begin
            return data[k];
         end
         if (k == 0) begin
            low = {128'b0, tag(target, tag_word)};
         end else begin
            low = data[k-1] >> 128;
         end
         high = (k < data.size()) ? (data[k] << 128) : '0;
         return high | low;
      endfunction

      function bit has_choice(bit [31:0] mask_bit, bit want, bit check_tag, bit [31:0] tag_word);
         foreach (choices[i]) begin
            if (((choices[i][31:0] & mask_bit) != 0) == want &&
                (!check_tag || choices[i][63:32] == tag_word)) begin
               return 1;
            end
         end
         return 0;
      endfunction

      function void keep_choices(bit [31:0] mask_bit, bit want, bit check_tag, bit [31:0] tag_word);
         bit [63:0] kept[$];
         foreach (choices[i]) begin
            if (((choices[i][31:0] & mask_bit) != 0) == want &&
                (!check_tag || choices[i][63:32] == tag_word)) begin
               kept.push_back(choices[i]);
            end
         end
         choices = kept;
      endfunction

      function string name();
         return $sformatf("slice %0d frame %0d (%0d bytes, src %0d vlan %0d dest %0d)",
                          slice, seq, length, src_func, vlan_class, dest_func);
      endfunction
   endclass

   // ==========================================================================
   // Expected copy
   // ==========================================================================

   class rpl_copy;
      rpl_frame frame;
      int       target;
      bit       mirror;
      bit       droppable;
      bit       optional;

      function string name();
         return $sformatf("%s copy of %s to target %0d", mirror ? "tagged" : "normal",
                          frame.name(), target);
      endfunction
   endclass

   // ==========================================================================
   // Slice
   // ==========================================================================

   class rpl_slice_model;
      int        index;
      bit [63:0] lookup[LOOKUP_DEPTH];

      // Lookup write between its request and its acknowledge
      bit        write_open;
      int        write_index;
      bit [63:0] write_value;

      // Ingress state
      rpl_frame  open_frame;
      bit        discard_to_sop;
      bit        discard_to_eop;
      int        next_seq;
      int        ring_segs;

      rpl_frame  frames[$];
      rpl_copy   awaited[NUM_TARGETS][$];

      // Counters as they stand once the slice is idle
      bit [31:0] cnt_frames;
      bit [31:0] cnt_copies;
      bit [31:0] cnt_drops;
      bit [31:0] cnt_discards;

      // Normal-copy latency, ingress transfer edge to egress transfer edge
      int        max_latency;
      longint    latency_samples;
      int        head_latency[$];

      function new(int slice);
         index = slice;
         reset();
      endfunction

      function void reset();
         foreach (lookup[i]) begin
            lookup[i] = '0;
         end
         write_open     = 0;
         open_frame     = null;
         discard_to_sop = 1;
         discard_to_eop = 0;
         next_seq       = 0;
         ring_segs      = 0;
         frames.delete();
         foreach (awaited[t]) begin
            awaited[t].delete();
         end
         cnt_frames     = 0;
         cnt_copies     = 0;
         cnt_drops      = 0;
         cnt_discards   = 0;
      endfunction

      // Lookup write
      function void lookup_write_begin(int entry, bit [63:0] value);
         write_open  = 1;
         write_index = entry;
         write_value = value;
         foreach (frames[i]) begin
            if (frames[i].index == entry) begin
               add_new_tag(frames[i], value[63:32]);
            end
         end
         if (open_frame != null && open_frame.index == entry) begin
            add_new_tag(open_frame, value[63:32]);
         end
      endfunction

      function void lookup_write_end();
         if (write_open) begin
            lookup[write_index] = write_value;
         end
         write_open = 0;
      endfunction

      // A frame looked up before the write can still take the new tag word
      // when it enters the window afterwards.
      function void add_new_tag(rpl_frame frame, bit [31:0] tag_word);
         int count;
         count = frame.choices.size();
         for (int i = 0; i < count; i++) begin
            bit [63:0] choice;
            bit        present;
            choice  = {tag_word, frame.choices[i][31:0]};
            present = 0;
            foreach (frame.choices[j]) begin
               if (frame.choices[j] == choice) begin
                  present = 1;
               end
            end
            if (!present) begin
               frame.choices.push_back(choice);
            end
         end
      endfunction

      // Ingress segment accepted at the port
      function rpl_frame ingress_segment(seg_t data, bit sop, bit eop, int empty, bit [4:0] src_func,
                                         bit [1:0] vlan_class, bit [4:0] dest_func, longint cycle,
                                         bit [31:0] droppable);
         rpl_frame head;
         head = null;

         if (discard_to_sop && !sop) begin
            cnt_discards++;
            return null;
         end
         discard_to_sop = 0;

         if (discard_to_eop) begin
            cnt_discards++;
            if (eop) begin
               discard_to_eop = 0;
            end
            return null;
         end

         if (open_frame == null) begin
            if (!sop) begin
               fail($sformatf("bench error: slice %0d segment outside a frame", index));
               return null;
            end
            open_frame            = new();
            open_frame.slice      = index;
            open_frame.seq        = next_seq;
            open_frame.src_func   = src_func;
            open_frame.vlan_class = vlan_class;
            open_frame.dest_func  = dest_func;
            open_frame.index      = lookup_index(src_func, vlan_class);
            open_frame.head_cycle = cycle;
            open_frame.ring_start = ring_segs;
            open_frame.frames_ahead = 0;
            foreach (frames[i]) begin
               if (frames[i].copies_open > 0) begin
                  open_frame.frames_ahead++;
               end
            end
            next_seq++;
            admit(open_frame, droppable);
            frames.push_back(open_frame);
            cnt_frames++;
            head = open_frame;
         end

         open_frame.data.push_back(data);
         open_frame.seg_cycle.push_back(cycle);
         ring_segs++;

         if (eop || open_frame.data.size() == MAX_FRAME_SEGS) begin
            open_frame.length    = SEG_BYTES * open_frame.data.size() - (eop ? empty : 0);
            open_frame.closed    = 1;
            open_frame.eop_cycle = cycle;
            if (!eop) begin
               discard_to_eop = 1;
            end
            open_frame = null;
         end
         return head;
      endfunction

      // Copy mask at the head segment
      function void admit(rpl_frame frame, bit [31:0] droppable);
         bit [63:0] entry;
         bit [31:0] dest_bit;
         bit [31:0] any_mask;
         bit [31:0] all_mask;
         rpl_copy   copy;

         dest_bit = 32'b1 << frame.dest_func;
         entry    = lookup[frame.index];
         frame.choices.delete();
         frame.choices.push_back({entry[63:32], entry[31:0] & ~dest_bit});
         if (write_open && write_index == frame.index) begin
            frame.choices.push_back({write_value[63:32], entry[31:0] & ~dest_bit});
            frame.choices.push_back({write_value[63:32], write_value[31:0] & ~dest_bit});
         end

         any_mask = '0;
         all_mask = '1;
         foreach (frame.choices[i]) begin
            any_mask |= frame.choices[i][31:0];
            all_mask &= frame.choices[i][31:0];
         end

         copy        = new();
         copy.frame  = frame;
         copy.target = frame.dest_func;
         copy.mirror = 0;
         awaited[frame.dest_func].push_back(copy);
         frame.copies_open = 1;

         for (int t = 0; t < NUM_TARGETS; t++) begin
            if (any_mask[t]) begin
               copy           = new();
               copy.frame     = frame;
               copy.target    = t;
               copy.mirror    = 1;
               copy.droppable = droppable[t];
               copy.optional  = !all_mask[t];
               awaited[t].push_back(copy);
               frame.copies_open++;
            end
         end
      endfunction

      function bit copy_matches(rpl_copy copy, seg_t segs[$], int empty);
         rpl_frame  frame;
         bit [31:0] tag_word;
         int        count;
         int        last_bytes;
         seg_t      expected;
         seg_t      keep;

         frame = copy.frame;
         if (!frame.closed) begin
            return 0;
         end
         count = frame.copy_segments(copy.mirror);
         if (segs.size() != count || empty != SEG_BYTES * count - frame.copy_length(copy.mirror)) begin
            return 0;
         end
         tag_word = '0;
         if (copy.mirror) begin
            tag_word = segs[0][31:0];
            if (!frame.has_choice(32'b1 << copy.target, 1, 1, tag_word)) begin
               return 0;
            end
         end
         last_bytes = frame.copy_length(copy.mirror) - SEG_BYTES * (count - 1);
         for (int k = 0; k < count; k++) begin
            expected = frame.copy_segment(k, copy.target, copy.mirror, tag_word);
            keep     = '1;
            if (k == count - 1 && last_bytes < SEG_BYTES) begin
               keep = ~('1 << (8 * last_bytes));
            end
            if (((segs[k] ^ expected) & keep) != 0) begin
               return 0;
            end
         end
         return 1;
      endfunction

      // First difference against the expected copy, for the failure message
      function string describe_difference(rpl_copy copy, seg_t segs[$], int empty);
         rpl_frame frame;
         int       count;
         seg_t     expected;
         frame = copy.frame;
         if (!frame.closed) begin
            return "its frame has not ended at ingress";
         end
         count = frame.copy_segments(copy.mirror);
         if (segs.size() != count) begin
            return $sformatf("%0d segments seen, %0d expected", segs.size(), count);
         end
         if (empty != SEG_BYTES * count - frame.copy_length(copy.mirror)) begin
            return $sformatf("empty %0d seen, %0d expected", empty,
                             SEG_BYTES * count - frame.copy_length(copy.mirror));
         end
         if (copy.mirror && !frame.has_choice(32'b1 << copy.target, 1, 1, segs[0][31:0])) begin
            return $sformatf("tag word %08h seen, %08h expected", segs[0][31:0], frame.choices[0][63:32]);
         end
         for (int k = 0; k < count; k++) begin
            expected = frame.copy_segment(k, copy.target, copy.mirror, segs[0][31:0]);
            if (segs[k] != expected) begin
               return $sformatf("segment %0d seen %064h expected %064h", k, segs[k], expected);
            end
         end
         return "bytes beyond the length differ only";
      endfunction

      // Copy complete at egress
      function rpl_frame egress_copy(int target, bit mirror, seg_t segs[$], int empty, longint cycles[$],
                                     bit measure);
         int      found;
         rpl_copy copy;
         found = -1;
         for (int i = 0; i < awaited[target].size(); i++) begin
            copy = awaited[target][i];
            if (copy.mirror == mirror && copy_matches(copy, segs, empty)) begin
               found = i;
               break;
            end
            if (!(copy.droppable || copy.optional)) begin
               break;
            end
         end

         if (found < 0) begin
            if (awaited[target].size() == 0) begin
               fail($sformatf("slice %0d: unexpected %s copy to target %0d, %0d segments, nothing expected",
                              index, mirror ? "tagged" : "normal", target, segs.size()));
            end else begin
               copy = awaited[target][0];
               fail($sformatf("slice %0d: %s copy to target %0d (%0d segments) does not match the expected %s: %s",
                              index, mirror ? "tagged" : "normal", target, segs.size(), copy.name(),
                              copy.mirror == mirror ? describe_difference(copy, segs, empty) :
                                                      "tagged and normal differ"));
            end
            return null;
         end

         for (int i = 0; i < found; i++) begin
            resolve_missing(awaited[target].pop_front());
         end
         copy = awaited[target].pop_front();
         resolve_seen(copy, segs, cycles, measure);
         return copy.frame;
      endfunction

      function void resolve_seen(rpl_copy copy, seg_t segs[$], longint cycles[$], bit measure);
         rpl_frame frame;
         frame = copy.frame;
         cnt_copies++;
         frame.copies_open--;
         if (copy.mirror) begin
            if (!frame.normal_seen) begin
               fail($sformatf("%s left before the normal copy of its frame", copy.name()));
            end
            frame.keep_choices(32'b1 << copy.target, 1, 1, segs[0][31:0]);
            frame.extras_seen[copy.target] = 1;
            frame.tag_seen  = segs[0][31:0];
            frame.tag_known = 1;
         end else begin
            frame.normal_seen      = 1;
            frame.normal_sop_cycle = cycles[0];
            if (measure) begin
               head_latency.push_back(int'(cycles[0] - frame.seg_cycle[0]));
               for (int k = 0; k < segs.size(); k++) begin
                  int latency;
                  latency = int'(cycles[k] - frame.seg_cycle[k]);
                  if (latency > max_latency) begin
                     max_latency = latency;
                  end
                  latency_samples++;
               end
            end
         end
      endfunction

      function void resolve_missing(rpl_copy copy);
         rpl_frame frame;
         frame = copy.frame;
         frame.copies_open--;
         if (copy.droppable) begin
            cnt_drops++;
            frame.extras_dropped[copy.target] = 1;
         end else if (copy.optional) begin
            frame.keep_choices(32'b1 << copy.target, 0, 0, '0);
            if (frame.choices.size() == 0) begin
               fail($sformatf("%s missing, and no lookup outcome of the frame lacks it", copy.name()));
            end
         end else begin
            fail($sformatf("%s never left", copy.name()));
         end
      endfunction

      function int pending_copies();
         int count;
         count = 0;
         foreach (awaited[t]) begin
            foreach (awaited[t][i]) begin
               if (!awaited[t][i].droppable && !awaited[t][i].optional) begin
                  count++;
               end
            end
         end
         return count;
      endfunction

      // Frames ahead of this one whose normal copy has not left
      function int waiting_before(rpl_frame frame);
         int count;
         if (frame.normal_seen) begin
            return 0;
         end
         count = 0;
         foreach (frames[i]) begin
            if (frames[i] == frame) begin
               return count;
            end
            if (!frames[i].normal_seen) begin
               count++;
            end
         end
         return 0;
      endfunction

      // End of a run: every copy still expected is either dropped or missing
      function void finish();
         foreach (awaited[t]) begin
            while (awaited[t].size() > 0) begin
               rpl_copy copy;
               copy = awaited[t].pop_front();
               if (copy.droppable || copy.optional) begin
                  resolve_missing(copy);
               end else begin
                  fail($sformatf("%s never left", copy.name()));
                  copy.frame.copies_open--;
               end
            end
         end
         foreach (frames[i]) begin
            if (frames[i].choices.size() == 0) begin
               fail($sformatf("%s: its copies fit no lookup outcome", frames[i].name()));
            end
         end
      endfunction

      // Frames resolved and out of the way
      function void retire();
         while (frames.size() > 0 && frames[0].closed && frames[0].copies_open == 0) begin
            void'(frames.pop_front());
         end
      endfunction
   endclass

   // ==========================================================================
   // Top registers
   // ==========================================================================

   class rpl_top_model;
      rpl_slice_model slices[NUM_SLICES];
      bit [15:0]      rate[NUM_TARGETS];
      bit [9:0]       burst[NUM_TARGETS];
      bit [13:0]      share[NUM_TARGETS];
      bit [3:0]       weight[NUM_TARGETS];
      bit [31:0]      data_lo;
      bit [31:0]      data_hi;

      function new();
         for (int s = 0; s < NUM_SLICES; s++) begin
            slices[s] = new(s);
         end
         reset();
      endfunction

      function void reset();
         for (int t = 0; t < NUM_TARGETS; t++) begin
            rate[t]   = 0;
            burst[t]  = 10'(BURST_RESET);
            share[t]  = 14'(SHARE_RESET);
            weight[t] = 4'(WEIGHT_RESET);
         end
         data_lo = 0;
         data_hi = 0;
         foreach (slices[s]) begin
            slices[s].reset();
         end
      endfunction

      function bit [31:0] droppable_targets();
         bit [31:0] mask;
         mask = '0;
         for (int t = 0; t < NUM_TARGETS; t++) begin
            mask[t] = share[t] < OCCUPANCY_MAX;
         end
         return mask;
      endfunction

      function int effective_weight(int target);
         return weight[target] == 0 ? 1 : int'(weight[target]);
      endfunction

      function bit slice_target(bit [15:0] addr, output int slice, output int address);
         slice   = int'(addr - ADDR_SLICE) / SLICE_STRIDE;
         address = int'(addr - ADDR_SLICE) % SLICE_STRIDE;
         return addr >= ADDR_SLICE && addr < ADDR_SLICE + 16'(NUM_SLICES * SLICE_STRIDE);
      endfunction

      // Expected 64-bit slice word, with exact = 0 where traffic moves it
      function bit [63:0] slice_value(int slice, int address, output bit exact);
         rpl_slice_model model;
         model = slices[slice];
         exact = 1;
         if (address < LOOKUP_DEPTH) begin
            exact = !(model.write_open && model.write_index == address);
            return model.lookup[address];
         end
         case (address)
            CNT_FRAMES:   begin exact = 0; return {32'b0, model.cnt_frames};   end
            CNT_COPIES:   begin exact = 0; return {32'b0, model.cnt_copies};   end
            CNT_DROPS:    begin exact = 0; return {32'b0, model.cnt_drops};    end
            CNT_DISCARDS: begin exact = 0; return {32'b0, model.cnt_discards}; end
            SLICE_STATUS: begin exact = 0; return 64'h1;                        end
            default:      return '0;
         endcase
      endfunction

      function bit [31:0] read_value(bit [15:0] addr, output bit exact);
         int slice;
         int address;
         exact = 1;
         if (slice_target(addr, slice, address)) begin
            return slice_value(slice, address, exact)[31:0];
         end
         if (addr == ADDR_ID)      return ID_VALUE;
         if (addr == ADDR_STATUS)  begin exact = 0; return 32'hFF; end
         if (addr == ADDR_DATA_LO) return data_lo;
         if (addr == ADDR_DATA_HI) return data_hi;
         if (addr >= ADDR_RATE && addr < ADDR_RATE + NUM_TARGETS)           return 32'(rate[addr - ADDR_RATE]);
         if (addr >= ADDR_BURST && addr < ADDR_BURST + NUM_TARGETS)         return 32'(burst[addr - ADDR_BURST]);
         if (addr >= ADDR_SHARE && addr < ADDR_SHARE + NUM_TARGETS)         return 32'(share[addr - ADDR_SHARE]);
         if (addr >= ADDR_WEIGHT && addr < ADDR_WEIGHT + NUM_TARGETS)       return 32'(weight[addr - ADDR_WEIGHT]);
         if (addr >= ADDR_OCCUPANCY && addr < ADDR_OCCUPANCY + NUM_TARGETS) begin exact = 0; return 0; end
         return 0;
      endfunction

      // Register write as the core performs it
      function void write(bit [15:0] addr, bit [31:0] data);
         int slice;
         int address;
         if (slice_target(addr, slice, address)) begin
            case (address)
               CNT_FRAMES:   slices[slice].cnt_frames   = data_lo;
               CNT_COPIES:   slices[slice].cnt_copies   = data_lo;
               CNT_DROPS:    slices[slice].cnt_drops    = data_lo;
               CNT_DISCARDS: slices[slice].cnt_discards = data_lo;
               default: begin
                  if (address < LOOKUP_DEPTH) begin
                     slices[slice].lookup_write_begin(address, {data_hi, data_lo});
                     slices[slice].lookup_write_end();
                  end
               end
            endcase
            return;
         end
         if (addr == ADDR_DATA_LO) data_lo = data;
         if (addr == ADDR_DATA_HI) data_hi = data;
         if (addr >= ADDR_RATE && addr < ADDR_RATE + NUM_TARGETS)     rate[addr - ADDR_RATE]     = data[15:0];
         if (addr >= ADDR_BURST && addr < ADDR_BURST + NUM_TARGETS)   burst[addr - ADDR_BURST]   = data[9:0];
         if (addr >= ADDR_SHARE && addr < ADDR_SHARE + NUM_TARGETS)   share[addr - ADDR_SHARE]   = data[13:0];
         if (addr >= ADDR_WEIGHT && addr < ADDR_WEIGHT + NUM_TARGETS) weight[addr - ADDR_WEIGHT] = data[3:0];
      endfunction

      // A slice read also lands in SLICE_DATA_HI/LO
      function void read_done(bit [15:0] addr, bit [31:0] rdata);
         int        slice;
         int        address;
         bit        exact;
         bit [63:0] value;
         if (slice_target(addr, slice, address)) begin
            value   = slice_value(slice, address, exact);
            data_lo = rdata;
            data_hi = value[63:32];
         end
      endfunction
   endclass

   // ==========================================================================
   // Token bucket
   // ==========================================================================

   class rpl_bucket;
      longint tokens;
      int     rate;
      int     burst;

      function new(int rate_value, int burst_value);
         rate   = rate_value;
         burst  = burst_value;
         tokens = 256 * longint'(burst);
      endfunction

      function void step(int reads);
         tokens = tokens + rate - 256 * reads;
         if (rate == 0 || tokens > 256 * longint'(burst)) begin
            tokens = 256 * longint'(burst);
         end
      endfunction

      function bit ok();
         return rate == 0 || tokens > 0;
      endfunction
   endclass

   // Segments a bucket lets through in a window of cycles. Picks need
   // positive tokens, but up to three copies (one being read and two queued)
   // are picked ahead of their reads, plus the copies picked while the status
   // travels the loop, so the bucket may end up to slack_segs below zero.
   function automatic longint rate_upper_bound(longint cycles, int rate, int burst, int slack_segs);
      return longint'(burst) + (cycles * rate + 255) / 256 + slack_segs;
   endfunction

   function automatic longint rate_lower_bound(longint cycles, int rate, int burst, int slack_segs);
      return (cycles * rate) / 256 - longint'(burst) - slack_segs;
   endfunction

   // ==========================================================================
   // Copy scheduler
   // ==========================================================================

   // Deficit round robin of one slice, one decision per call. The window is
   // taken as the WINDOW_FRAMES oldest frames with copies to pick, refilled
   // at once, and every frame as closed at its pick, so the picks are exact
   // only where no frame waits behind the window and none is open.
   class rpl_scheduler_model;
      int        quantum[NUM_TARGETS];
      int        deficit[NUM_TARGETS];
      bit        rate_ok[NUM_TARGETS];
      int        turn;
      int        refills;
      longint    charged[NUM_TARGETS];

      // Frames in ingress order, with the copies not yet picked
      int        frame_segs[$];
      int        frame_dest[$];
      bit        frame_normal[$];
      bit [31:0] frame_extras[$];

      // Picks in order
      int        pick_target[$];
      int        pick_frame[$];
      bit        pick_mirror[$];
      int        pick_deficit[$];

      function new();
         for (int t = 0; t < NUM_TARGETS; t++) begin
            quantum[t] = QUANTUM_SEGS;
            deficit[t] = QUANTUM_SEGS;
            rate_ok[t] = 1;
            charged[t] = 0;
         end
         turn    = 0;
         refills = 0;
      endfunction

      function void set_weight(int target, int weight);
         quantum[target] = QUANTUM_SEGS * (weight == 0 ? 1 : weight);
         if (!held(target)) begin
            deficit[target] = quantum[target];
         end
      endfunction

      function int add_frame(int dest, bit [31:0] extras, int segs);
         frame_segs.push_back(segs);
         frame_dest.push_back(dest);
         frame_normal.push_back(1);
         frame_extras.push_back(extras & ~(32'b1 << dest));
         return frame_segs.size() - 1;
      endfunction

      function bit copy_waits(int frame, int target);
         return frame_dest[frame] == target ? frame_normal[frame] : frame_extras[frame][target];
      endfunction

      function bit held(int target);
         foreach (frame_segs[f]) begin
            if (copy_waits(f, target)) begin
               return 1;
            end
         end
         return 0;
      endfunction

      // Oldest pending copy of the target in the window, or -1
      function int oldest(int target);
         int seen;
         seen = 0;
         foreach (frame_segs[f]) begin
            if (frame_normal[f] || frame_extras[f] != 0) begin
               seen++;
               if (seen > WINDOW_FRAMES) begin
                  return -1;
               end
               if (copy_waits(f, target)) begin
                  return f;
               end
            end
         end
         return -1;
      endfunction

      function int allowed(int target);
         int frame;
         frame = oldest(target);
         if (frame >= 0 && frame_dest[frame] != target && frame_normal[frame]) begin
            return -1;
         end
         return frame;
      endfunction

      function void take(int target, int frame);
         bit mirror;
         mirror = frame_dest[frame] != target;
         if (mirror) begin
            frame_extras[frame][target] = 0;
         end else begin
            frame_normal[frame] = 0;
         end
         deficit[target] -= frame_segs[frame];
         charged[target] += frame_segs[frame];
         turn             = target;
         pick_target.push_back(target);
         pick_frame.push_back(frame);
         pick_mirror.push_back(mirror);
         pick_deficit.push_back(deficit[target]);
         if (!held(target)) begin
            deficit[target] = quantum[target];
         end
      endfunction

      // The next pick, after as many refills as it needs, or -1 when no
      // allowed copy has its rate met
      function int pick();
         int frame[NUM_TARGETS];
         int target;
         bit waiting;

         for (int t = 0; t < NUM_TARGETS; t++) begin
            if (!held(t)) begin
               deficit[t] = quantum[t];
            end
            frame[t] = allowed(t);
         end

         forever begin
            for (int k = 0; k < NUM_TARGETS; k++) begin
               target = (turn + k) % NUM_TARGETS;
               if (frame[target] >= 0 && rate_ok[target] && deficit[target] > 0) begin
                  take(target, frame[target]);
                  return target;
               end
            end

            // Refill
            waiting = 0;
            for (int t = 0; t < NUM_TARGETS; t++) begin
               waiting |= frame[t] >= 0 && rate_ok[t];
            end
            if (!waiting) begin
               return -1;
            end
            refills++;
            for (int t = 0; t < NUM_TARGETS; t++) begin
               if (oldest(t) >= 0) begin
                  deficit[t] = deficit[t] + quantum[t] < quantum[t] ? deficit[t] + quantum[t] : quantum[t];
               end
            end
         end
      endfunction
   endclass

   // ==========================================================================
   // Weighted share check
   // ==========================================================================

   // While two targets both have an allowed copy in the window, neither is
   // capped at a refill, so each target's deficit moves by R * q[t] minus its
   // charges, R being the refills of that period. The deficit stays within
   // (-L, q[t]], and the bench counts a copy whole at its pick while the
   // scheduler may charge an open copy later, at most L - 1 segments. Over
   // one such period the charges C[t] therefore satisfy
   //   |C[t] - R * q[t]| <= q[t] + 2 * L
   // and, with q[t] = 64 * w[t],
   //   |C[a] * w[b] - C[b] * w[a]| <= 128 * w[a] * w[b] + 2 * L * (w[a] + w[b]).
   // L is the longest frame of the run in segments.
   class rpl_share_check;
      int     target_a;
      int     target_b;
      int     weight_a;
      int     weight_b;
      int     max_segs;

      int     frame_target[$];
      int     frame_segs[$];
      longint frame_eop[$];
      bit     frame_done[$];
      longint pick_cycle[$];
      int     first_open;

      longint charged_a;
      longint charged_b;
      longint period_a;
      longint period_b;
      bit     in_period;
      int     periods;
      longint checked_segs;
      longint total_segs;
      longint worst;
      longint bound;

      function new(int a, int b, int wa, int wb);
         target_a     = a;
         target_b     = b;
         weight_a     = wa;
         weight_b     = wb;
         max_segs     = 0;
         first_open   = 0;
         in_period    = 0;
         periods      = 0;
         period_a     = 0;
         period_b     = 0;
         checked_segs = 0;
         total_segs   = 0;
         worst        = 0;
      endfunction

      function void add_frame(int target, int segs, longint eop_cycle);
         frame_target.push_back(target);
         frame_segs.push_back(segs);
         frame_eop.push_back(eop_cycle);
         frame_done.push_back(0);
         if (segs > max_segs) begin
            max_segs = segs;
         end
      endfunction

      function void close_period();
         longint error;
         if (in_period) begin
            bound = 128 * weight_a * weight_b + 2 * longint'(max_segs) * (weight_a + weight_b);
            error = charged_a * weight_b - charged_b * weight_a;
            if (error < 0) begin
               error = -error;
            end
            if (error > worst) begin
               worst = error;
            end
            if (error > bound) begin
               fail($sformatf("share of targets %0d and %0d (weights %0d, %0d): %0d and %0d segments in one period, |%0d| over the bound %0d",
                              target_a, target_b, weight_a, weight_b, charged_a, charged_b, error, bound));
            end
            periods++;
            period_a += charged_a;
            period_b += charged_b;
         end
         in_period = 0;
         charged_a = 0;
         charged_b = 0;
      endfunction

      // A pick, seen as the copy's first egress segment. The pick itself may
      // come up to three copies earlier, so the window is only trusted when
      // its frames had ended before the sop of the copy three picks back.
      function void pick(int frame, longint sop_cycle);
         int     seen;
         bit     allowed_a;
         bit     allowed_b;
         bit     certain;
         longint trusted;

         pick_cycle.push_back(sop_cycle);
         trusted   = pick_cycle.size() > 3 ? pick_cycle[pick_cycle.size() - 4] - 8 : -1;
         seen      = 0;
         allowed_a = 0;
         allowed_b = 0;
         certain   = 1;
         for (int i = first_open; i < frame_target.size() && seen < WINDOW_FRAMES; i++) begin
            if (!frame_done[i]) begin
               seen++;
               if (frame_eop[i] > trusted) begin
                  certain = 0;
               end
               if (frame_target[i] == target_a) allowed_a = 1;
               if (frame_target[i] == target_b) allowed_b = 1;
            end
         end
         if (seen < WINDOW_FRAMES) begin
            certain = 0;
         end

         if (!(allowed_a && allowed_b && certain)) begin
            close_period();
         end else begin
            in_period = 1;
            if (frame_target[frame] == target_a) charged_a += frame_segs[frame];
            if (frame_target[frame] == target_b) charged_b += frame_segs[frame];
            checked_segs += frame_segs[frame];
         end
         total_segs += frame_segs[frame];

         frame_done[frame] = 1;
         while (first_open < frame_done.size() && frame_done[first_open]) begin
            first_open++;
         end
      endfunction
   endclass

endpackage
