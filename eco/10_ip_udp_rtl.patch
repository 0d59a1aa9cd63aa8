diff --git a/rtl/context_store.sv b/rtl/context_store.sv
index 0451a41..1896e2c 100644
--- a/rtl/context_store.sv
+++ b/rtl/context_store.sv
@@ -19,6 +19,7 @@ module context_store (
     output logic [31:0] dynamic_word1,
     output logic [31:0] dynamic_word2,
     output logic        lookup_context_valid,
+    output logic        lookup_profile,
     output logic        lookup_stride_hit,
 
     // end of the packet in the loop
@@ -31,6 +32,11 @@ module context_store (
 
     // firmware
     input  logic        stride_write,
+    input  logic        profile_write,
+    input  logic [2:0]  profile_group,
+    input  logic [31:0] profile_data,
+    input  logic [2:0]  profile_read_group,
+    output logic [31:0] profile_read_word,
     input  logic        ctx_request,
     input  logic        ctx_write,
     input  logic [7:0]  ctx_flow,
@@ -120,6 +126,41 @@ module context_store (
     assign static_write   = static_firmware && ctx_write;
     assign static_address = static_firmware ? ctx_flow : static_lookup_address;
 
+    // ========================================================================
+    // Profile bits
+    // ========================================================================
+    // The new bits and the valid clears of the flows they change take effect
+    // at one edge. A read between the two would pair the new profile with a
+    // context built under the old one.
+
+    logic [31:0] profile_bits [8];
+    logic [31:0] profile_changed;
+
+    assign profile_changed   = profile_bits[profile_group] ^ profile_data;
+    assign profile_read_word = profile_bits[profile_read_group];
+
+    for (genvar group = 0; group < 8; group++) begin : g_profile
+        logic        profile_clock;
+        logic [31:0] bits;
+
+        clock_gate u_profile_gate (
+            .clk         (clk),
+            .enable      (profile_write && profile_group == 3'(group)),
+            .test_enable (test_enable),
+            .gated_clk   (profile_clock)
+        );
+
+        always_ff @(posedge profile_clock or negedge rst_n) begin
+            if (!rst_n) begin
+                bits <= 32'd0;
+            end else begin
+                bits <= profile_data;
+            end
+        end
+
+        assign profile_bits[group] = bits;
+    end
+
     // ========================================================================
     // Scoreboard
     // ========================================================================
@@ -137,10 +178,13 @@ module context_store (
     logic       entry_marked;
     logic       entry_stride_hit;
     logic       entry_static_hit;
+    logic       entry_profile_hit;
 
     assign lookup_ready      = !entry_valid;
     assign lookup_stride_hit = entry_stride_hit;
     assign entry_static_hit  = firmware_served_write && static_address == entry_flow;
+    assign entry_profile_hit = profile_write && profile_group == entry_flow[7:5]
+                            && profile_changed[entry_flow[4:0]];
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -156,7 +200,7 @@ module context_store (
         end else if (writeback_valid || release_valid) begin
             entry_valid <= 1'b0;
         end else if (entry_valid) begin
-            entry_marked     <= entry_marked || stride_write || entry_static_hit;
+            entry_marked     <= entry_marked || stride_write || entry_static_hit || entry_profile_hit;
             entry_stride_hit <= entry_stride_hit || stride_write;
         end
     end
@@ -168,6 +212,7 @@ module context_store (
     logic [255:0] context_valid;
     logic         valid_set;
     logic         valid_sample;
+    logic         profile_sample;
 
     // A clear in the cycle of an IR write-back wins, so the packet leaves its flow invalid.
     assign valid_set = writeback_valid && writeback_set_valid && !entry_marked;
@@ -177,7 +222,8 @@ module context_store (
             context_valid <= '0;
         end else begin
             for (int flow = 0; flow < 256; flow++) begin
-                if (stride_write || (firmware_served_write && static_address == 8'(flow))) begin
+                if (stride_write || (firmware_served_write && static_address == 8'(flow))
+                    || (profile_write && profile_group == 3'(flow / 32) && profile_changed[flow % 32])) begin
                     context_valid[flow] <= 1'b0;
                 end else if (valid_set && entry_flow == 8'(flow)) begin
                     context_valid[flow] <= 1'b1;
@@ -191,9 +237,13 @@ module context_store (
         if (!rst_n) begin
             valid_sample         <= 1'b0;
             lookup_context_valid <= 1'b0;
+            profile_sample       <= 1'b0;
+            lookup_profile       <= 1'b0;
         end else begin
             valid_sample         <= context_valid[dynamic_read_address];
             lookup_context_valid <= valid_sample;
+            profile_sample       <= profile_bits[dynamic_read_address[7:5]][dynamic_read_address[4:0]];
+            lookup_profile       <= profile_sample;
         end
     end
 
diff --git a/rtl/control_registers.sv b/rtl/control_registers.sv
index 6ae119d..35680f9 100644
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -27,6 +27,12 @@ module control_registers
     output logic [15:0] ts_stride3,
     output logic        stride_write,
 
+    output logic        profile_write,
+    output logic [2:0]  profile_group,
+    output logic [31:0] profile_data,
+    output logic [2:0]  profile_read_group,
+    input  logic [31:0] profile_read_word,
+
     output logic        ctx_request,
     output logic        ctx_write,
     output logic [7:0]  ctx_flow,
@@ -99,6 +105,7 @@ module control_registers
     logic write_ctx_low;
     logic write_ctx_high;
     logic write_ctx_command;
+    logic write_profile;
     logic [3:0] write_stride;
 
     assign write_ctrl        = reg_request && reg_write && select_ctrl;
@@ -107,6 +114,7 @@ module control_registers
     assign write_ctx_low     = reg_request && reg_write && select_ctx_low;
     assign write_ctx_high    = reg_request && reg_write && select_ctx_high;
     assign write_ctx_command = reg_request && reg_write && select_ctx_command;
+    assign write_profile     = reg_request && reg_write && select_profile;
 
     for (genvar index = 0; index < 4; index++) begin : g_stride_write
         assign write_stride[index] = reg_request && reg_write && select_stride && reg_address[1:0] == 2'(index);
@@ -172,6 +180,26 @@ module control_registers
     assign ts_stride2 = stride[2];
     assign ts_stride3 = stride[3];
 
+    // ========================================================================
+    // Profile bits, held in the context store
+    // ========================================================================
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            profile_write <= 1'b0;
+            profile_group <= 3'd0;
+            profile_data  <= 32'd0;
+        end else begin
+            profile_write <= write_profile;
+            if (write_profile) begin
+                profile_group <= reg_address[2:0];
+                profile_data  <= reg_write_data;
+            end
+        end
+    end
+
+    assign profile_read_group = reg_address[2:0];
+
     // ========================================================================
     // Static word access
     // ========================================================================
@@ -401,8 +429,9 @@ module control_registers
 
     assign counter_value = snapshot_read[reg_address[3:0]];
 
-    // Reserved profile range, write-only registers and errors read 0
+    // Write-only registers and errors read 0
     assign reg_read_data = ({32{select_id}}         & BLOCK_ID)
+                         | ({32{select_profile}}    & profile_read_word)
                          | ({32{select_ctrl}}       & ctrl_value)
                          | ({32{select_status}}     & status_value)
                          | ({32{select_stride}}     & stride_value)
diff --git a/rtl/header_parser.sv b/rtl/header_parser.sv
index ba7973c..aa14777 100644
--- a/rtl/header_parser.sv
+++ b/rtl/header_parser.sv
@@ -36,6 +36,7 @@ module header_parser (
     output logic [31:0] parse_timestamp,
     output logic        parse_maybe_candidate,
     output logic        parse_candidate,
+    output logic        parse_udp_candidate,
     output logic        parse_checksum_ok,
 
     output logic        ev_hdr_drop
@@ -149,6 +150,8 @@ module header_parser (
 
     logic udp_shape;
 
+    assign parse_udp_candidate = udp_shape;
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             parse_maybe_candidate <= 1'b0;
diff --git a/rtl/pdu_builder.sv b/rtl/pdu_builder.sv
index 3a81e38..5ea63e8 100644
--- a/rtl/pdu_builder.sv
+++ b/rtl/pdu_builder.sv
@@ -30,6 +30,7 @@ module pdu_builder #(
     input  logic [15:0] record_sequence,
     input  logic [31:0] record_timestamp,
     input  logic [15:0] record_stride,
+    input  logic        record_profile,
     input  logic [7:0]  record_crc,
 
     // later parts of the newest record, or of the one named by the slot
@@ -62,7 +63,7 @@ module pdu_builder #(
 
     localparam int HOLD_BITS = $clog2(HOLD_DEPTH);
     localparam int PDU_BITS  = $clog2(PDU_DEPTH) + 1;
-    localparam int FIELD_BITS = 141;
+    localparam int FIELD_BITS = 142;
 
     // A record is held from its header end until its last header word is
     // built. In a stream of 48-byte packets, three held records and the next
@@ -103,7 +104,7 @@ module pdu_builder #(
         .write_address (write_slot),
         .write_data    ({record_flow, record_length, record_tos, record_ttl, record_ip_id, record_df,
                          record_udp_checksum, record_marker, record_payload_type, record_sequence,
-                         record_timestamp, record_stride}),
+                         record_timestamp, record_stride, record_profile}),
         .read_address  (head_slot),
         .read_data     (head_fields)
     );
@@ -190,13 +191,14 @@ module pdu_builder #(
     logic [15:0] head_sequence;
     logic [31:0] head_timestamp;
     logic [15:0] head_stride;
+    logic        head_profile;
     logic [2:0]  head_kind;
     logic [7:0]  head_crc;
     logic [5:0]  head_scaled;
     logic        head_ready;
 
     assign {head_flow, head_length, head_tos, head_ttl, head_ip_id, head_df, head_udp_checksum, head_marker,
-            head_payload_type, head_sequence, head_timestamp, head_stride} = head_fields;
+            head_payload_type, head_sequence, head_timestamp, head_stride, head_profile} = head_fields;
 
     assign head_kind   = kind_store[head_slot];
     assign head_crc    = crc_store[head_slot];
@@ -212,8 +214,10 @@ module pdu_builder #(
     logic [1:0]  stride_bytes;
     logic [5:0]  header_bytes;
     logic [9:0]  total_beats;
+    logic [9:0]  header_beats;
     logic        prep_ready;
     logic [2:0]  prep_kind;
+    logic        prep_profile;
     logic        prep_two_cid;
     logic [3:0]  prep_header_words;
     logic [2:0]  prep_header_last;
@@ -222,6 +226,7 @@ module pdu_builder #(
 
     assign head_compressed = head_kind >= KIND_IR;
     assign total_beats     = 10'((head_length + 12'd3) >> 2);
+    assign header_beats    = head_profile ? 10'd7 : 10'd10;
 
     always_comb begin
         if (head_stride < 16'd128) begin
@@ -232,21 +237,22 @@ module pdu_builder #(
             stride_bytes = 2'd3;
         end
         case (head_kind)
-            KIND_IR:   header_bytes = 6'd40 + 6'(stride_bytes);
-            KIND_DYN:  header_bytes = 6'd22 + 6'(stride_bytes);
+            KIND_IR:   header_bytes = head_profile ? 6'd28 : 6'd40 + 6'(stride_bytes);
+            KIND_DYN:  header_bytes = head_profile ? 6'd14 : 6'd22 + 6'(stride_bytes);
             KIND_UO0:  header_bytes = head_udp_checksum != 16'd0 ? 6'd4 : 6'd2;
             KIND_UO1:  header_bytes = head_udp_checksum != 16'd0 ? 6'd5 : 6'd3;
-            default:   header_bytes = head_udp_checksum != 16'd0 ? 6'd6 : 6'd4;
+            default:   header_bytes = (head_udp_checksum != 16'd0 ? 6'd6 : 6'd4) - 6'(head_profile);
         endcase
         header_bytes = header_bytes + 6'(head_flow[7]);
     end
 
     always_ff @(posedge clk) begin
         prep_kind          <= head_kind;
+        prep_profile       <= head_profile;
         prep_two_cid       <= head_flow[7];
         prep_header_words  <= head_compressed ? 4'((header_bytes + 6'd3) >> 2) : 4'd0;
         prep_header_last   <= header_bytes[1:0] == 2'd0 ? 3'd4 : {1'b0, header_bytes[1:0]};
-        prep_payload_beats <= head_compressed ? total_beats - 10'd10 : total_beats;
+        prep_payload_beats <= head_compressed ? total_beats - header_beats : total_beats;
         prep_payload_last  <= head_length[1:0] == 2'd0 ? 3'd4 : {1'b0, head_length[1:0]};
     end
 
@@ -290,6 +296,7 @@ module pdu_builder #(
 
     logic [1:0]  phase;
     logic [2:0]  kind;
+    logic        profile;
     logic        two_cid;
     logic [3:0]  header_words;
     logic [2:0]  header_last;
@@ -330,6 +337,10 @@ module pdu_builder #(
     logic [7:0]  uor2_first;
     logic [7:0]  uor2_second;
     logic [7:0]  uor2_third;
+    logic [5:0]  ip_id_low;
+    logic [7:0]  udp_uo1_first;
+    logic [7:0]  udp_uo1_second;
+    logic [7:0]  udp_uor2_first;
     logic [31:0] short_word;
     logic [31:0] header_word;
 
@@ -344,6 +355,12 @@ module pdu_builder #(
     assign uor2_second   = {head_scaled[0], head_marker, head_sequence[5:0]};
     assign uor2_third    = {1'b0, head_crc[6:0]};
 
+    // UO-1 and UOR-2 of the IP/UDP profile
+    assign ip_id_low      = head_ip_id[5:0] - head_sequence[5:0];
+    assign udp_uo1_first  = {2'b10, ip_id_low};
+    assign udp_uo1_second = {head_sequence[4:0], head_crc[2:0]};
+    assign udp_uor2_first = {3'b110, head_sequence[4:0]};
+
     // TS stride as a self-describing variable-length value
     always_comb begin
         if (head_stride < 16'd128) begin
@@ -359,20 +376,26 @@ module pdu_builder #(
         stride_third = head_stride[7:0];
     end
 
+    // An IP/UDP IR has no SSRC word, so its words from 4 on take the place of the next RTP word.
+    logic [3:0] ir_index;
+
+    assign ir_index = profile && word_index >= 4'd4 ? word_index + 4'd1 : word_index;
+
     // Words with one CID byte, lane 0 in bits 7:0
     always_comb begin
         short_word = 32'd0;
         case (kind)
             KIND_IR: begin
-                case (word_index)
-                    4'd0:    short_word = {head_crc, 8'h01, head_flow, 8'hFD};
+                case (ir_index)
+                    4'd0:    short_word = {head_crc, profile ? 8'h02 : 8'h01, head_flow, 8'hFD};
                     4'd1:    short_word = {hold_data[15:0], 8'h11, 8'h40};
                     4'd2:    short_word = {hold_data[15:0], previous_upper};
                     4'd3:    short_word = {hold_data[15:0], previous_upper};
                     4'd4:    short_word = {hold_data[15:0], previous_upper};
                     4'd5:    short_word = {head_ttl, head_tos, previous_upper};
                     4'd6:    short_word = {8'h00, df_byte, head_ip_id[7:0], head_ip_id[15:8]};
-                    4'd7:    short_word = {marker_type, 8'h90, checksum_low, checksum_high};
+                    4'd7:    short_word = {profile ? {head_sequence[7:0], head_sequence[15:8]} : {marker_type, 8'h90},
+                                           checksum_low, checksum_high};
                     4'd8:    short_word = {head_timestamp[23:16], head_timestamp[31:24], head_sequence[7:0],
                                            head_sequence[15:8]};
                     4'd9:    short_word = {8'h05, 8'h00, head_timestamp[7:0], head_timestamp[15:8]};
@@ -381,10 +404,11 @@ module pdu_builder #(
             end
             KIND_DYN: begin
                 case (word_index)
-                    4'd0:    short_word = {head_crc, 8'h01, head_flow, 8'hF8};
+                    4'd0:    short_word = {head_crc, profile ? 8'h02 : 8'h01, head_flow, 8'hF8};
                     4'd1:    short_word = {head_ip_id[7:0], head_ip_id[15:8], head_ttl, head_tos};
                     4'd2:    short_word = {checksum_low, checksum_high, 8'h00, df_byte};
-                    4'd3:    short_word = {head_sequence[7:0], head_sequence[15:8], marker_type, 8'h90};
+                    4'd3:    short_word = profile ? {16'd0, head_sequence[7:0], head_sequence[15:8]}
+                                                  : {head_sequence[7:0], head_sequence[15:8], marker_type, 8'h90};
                     4'd4:    short_word = {head_timestamp[7:0], head_timestamp[15:8], head_timestamp[23:16],
                                            head_timestamp[31:24]};
                     4'd5:    short_word = {stride_second, stride_first, 8'h05, 8'h00};
@@ -395,14 +419,19 @@ module pdu_builder #(
                 short_word = {checksum_low, checksum_high, head_flow, uo0_first};
             end
             KIND_UO1: begin
-                if (word_index == 4'd0) begin
-                    short_word = {checksum_high, uo1_second, head_flow, uo1_first};
-                end else begin
+                if (word_index != 4'd0) begin
                     short_word = {24'd0, checksum_low};
+                end else if (profile) begin
+                    short_word = {checksum_high, udp_uo1_second, head_flow, udp_uo1_first};
+                end else begin
+                    short_word = {checksum_high, uo1_second, head_flow, uo1_first};
                 end
             end
             default: begin
-                if (word_index == 4'd0) begin
+                if (profile) begin
+                    short_word = word_index == 4'd0 ? {checksum_high, uor2_third, head_flow, udp_uor2_first}
+                                                    : {24'd0, checksum_low};
+                end else if (word_index == 4'd0) begin
                     short_word = {uor2_third, uor2_second, head_flow, uor2_first};
                 end else begin
                     short_word = {16'd0, checksum_low, checksum_high};
@@ -448,8 +477,9 @@ module pdu_builder #(
     logic        finishing;
     logic        consume_beat;
     logic        header_free;
+    logic [3:0]  header_free_beats;
 
-    assign beat_available = read_ahead ? hold_count > (HOLD_BITS + 1)'(10) : hold_count != '0;
+    assign beat_available = read_ahead ? hold_count > (HOLD_BITS + 1)'(profile ? 7 : 10) : hold_count != '0;
     assign merge          = phase == PHASE_HEADER && last_word && payload_beats != 10'd0 && header_last != 3'd4
                          && beat_available;
 
@@ -555,6 +585,7 @@ module pdu_builder #(
     assign header_done = phase == PHASE_HEADER && step && last_word;
     assign header_free = phase == PHASE_HEADER && step
                       && (kind == KIND_IR ? word_index == 4'd4 : word_index == 4'd0);
+    assign header_free_beats = profile ? 4'd7 : 4'd10;
     assign pop         = header_done || (start_ok && finishing && prep_kind < KIND_IR)
                       || (start_ok && phase == PHASE_IDLE && prep_kind < KIND_IR);
 
@@ -569,18 +600,21 @@ module pdu_builder #(
 
     logic [1:0]           phase_next;
     logic [2:0]           kind_next;
+    logic                 profile_next;
     logic [3:0]           word_index_next;
     logic [9:0]           payload_beats_next;
     logic [HOLD_BITS-1:0] read_pointer_next;
     logic [3:0]           read_offset_next;
     logic [HOLD_BITS:0]   beats_released;
 
-    assign beats_released    = (HOLD_BITS + 1)'(header_free ? 10 : 0) + (HOLD_BITS + 1)'(consume_beat);
+    assign beats_released    = (HOLD_BITS + 1)'(header_free ? header_free_beats : 4'd0)
+                             + (HOLD_BITS + 1)'(consume_beat);
     assign read_pointer_next = hold_read_pointer + beats_released[HOLD_BITS-1:0];
 
     always_comb begin
         phase_next         = phase;
         kind_next          = kind;
+        profile_next       = profile;
         word_index_next    = word_index;
         payload_beats_next = payload_beats;
         if (finishing) begin
@@ -599,6 +633,7 @@ module pdu_builder #(
         if ((phase == PHASE_IDLE || finishing) && start_ok) begin
             phase_next         = prep_header_words != 4'd0 ? PHASE_HEADER : PHASE_PAYLOAD;
             kind_next          = prep_kind;
+            profile_next       = prep_profile;
             word_index_next    = 4'd0;
             payload_beats_next = prep_payload_beats;
         end
@@ -606,7 +641,8 @@ module pdu_builder #(
 
     // Hold buffer address for the next cycle, so that the read mux starts
     // from a register. An IR reads its static chain from beats 3, 4, 5 and
-    // 9, and a single header word merged with beat 10 reads ahead.
+    // 9 (no beat 9 for an IP/UDP flow), and a single header word merged with
+    // the first payload beat (beat 10, or 7 for an IP/UDP flow) reads ahead.
     always_comb begin
         read_offset_next = 4'd0;
         if (phase_next == PHASE_HEADER && kind_next == KIND_IR) begin
@@ -614,11 +650,11 @@ module pdu_builder #(
                 4'd1:    read_offset_next = 4'd3;
                 4'd2:    read_offset_next = 4'd4;
                 4'd3:    read_offset_next = 4'd5;
-                4'd4:    read_offset_next = 4'd9;
+                4'd4:    read_offset_next = profile_next ? 4'd0 : 4'd9;
                 default: read_offset_next = 4'd0;
             endcase
         end else if (phase_next == PHASE_HEADER && word_index_next == 4'd0) begin
-            read_offset_next = 4'd10;
+            read_offset_next = profile_next ? 4'd7 : 4'd10;
         end
     end
 
@@ -626,6 +662,7 @@ module pdu_builder #(
         if (!rst_n) begin
             phase              <= PHASE_IDLE;
             kind               <= KIND_DROP;
+            profile            <= 1'b0;
             two_cid            <= 1'b0;
             header_words       <= 4'd0;
             header_last        <= 3'd4;
@@ -641,12 +678,13 @@ module pdu_builder #(
         end else begin
             phase              <= phase_next;
             kind               <= kind_next;
+            profile            <= profile_next;
             word_index         <= word_index_next;
             payload_beats      <= payload_beats_next;
             hold_read_pointer  <= read_pointer_next;
             hold_count         <= hold_count + (HOLD_BITS + 1)'(beat_write) - beats_released;
             read_address       <= read_pointer_next + HOLD_BITS'(read_offset_next);
-            read_ahead         <= read_offset_next == 4'd10;
+            read_ahead         <= phase_next == PHASE_HEADER && kind_next != KIND_IR && word_index_next == 4'd0;
             if (beat_write) begin
                 hold_write_pointer <= hold_write_pointer + 1'b1;
             end
diff --git a/rtl/rohc_compressor.sv b/rtl/rohc_compressor.sv
index 9da8696..211a694 100644
--- a/rtl/rohc_compressor.sv
+++ b/rtl/rohc_compressor.sv
@@ -39,6 +39,7 @@ module rohc_compressor #(
     input  logic [31:0] parse_timestamp,
     input  logic        parse_maybe_candidate,
     input  logic        parse_candidate,
+    input  logic        parse_udp_candidate,
     input  logic        parse_checksum_ok,
 
     // context store
@@ -53,6 +54,7 @@ module rohc_compressor #(
     input  logic [31:0] dynamic_word1,
     input  logic [31:0] dynamic_word2,
     input  logic        lookup_context_valid,
+    input  logic        lookup_profile,
     input  logic        lookup_stride_hit,
     output logic        writeback_valid,
     output logic        writeback_set_valid,
@@ -162,6 +164,7 @@ module rohc_compressor #(
     logic [1:0]  context_state;
     logic [1:0]  context_repetitions;
     logic        context_valid;
+    logic        context_profile;
     logic [15:0] context_divisor;
 
     clock_gate u_capture_gate (
@@ -188,6 +191,7 @@ module rohc_compressor #(
         context_state            <= dynamic_word2[4:3];
         context_repetitions      <= dynamic_word2[2:1];
         context_valid            <= lookup_context_valid;
+        context_profile          <= lookup_profile;
         context_divisor          <= stride[dynamic_word2[6:5]];
     end
 
@@ -212,8 +216,9 @@ module rohc_compressor #(
         .gated_clk   (expect_clock)
     );
 
+    // The expected SN is also the SN that an IP/UDP flow sends, 0 after a clear valid bit.
     always_ff @(posedge expect_clock) begin
-        expect_sequence  <= context_sequence + 16'd1;
+        expect_sequence  <= context_valid ? context_sequence + 16'd1 : 16'd0;
         expect_timestamp <= {1'b0, context_timestamp} + {17'd0, context_divisor};
     end
 
@@ -224,9 +229,11 @@ module rohc_compressor #(
     logic        front_match;
     logic        fields_changed;
     logic        sequence_step_ok;
+    logic [15:0] sequence_sent;
     logic [15:0] ip_id_offset;
     logic        refresh_hit;
     logic        ip_id_ok;
+    logic        ip_id_step_short;
     logic        timestamp_step_ok;
     logic [3:0]  stride_match;
     logic [3:0]  refresh_shift;
@@ -245,6 +252,7 @@ module rohc_compressor #(
 
     assign refresh_mask    = (16'd1 << refresh_shift) - 16'd1;
     assign timestamp_delta = parse_timestamp - context_timestamp;
+    assign sequence_sent   = context_profile ? expect_sequence : parse_sequence;
 
     always_ff @(posedge clk) begin
         if (accept_5) begin
@@ -255,15 +263,16 @@ module rohc_compressor #(
         if (accept_7) begin
             fields_changed   <= parse_tos != context_tos
                              || parse_ttl != context_ttl
-                             || parse_payload_type != context_payload_type
+                             || (parse_payload_type != context_payload_type && !context_profile)
                              || parse_df != context_df
                              || (parse_udp_checksum != 16'd0) != context_checksum_present;
             sequence_step_ok <= parse_sequence == expect_sequence;
-            ip_id_offset     <= parse_ip_id - parse_sequence;
-            refresh_hit      <= (parse_sequence & refresh_mask) == 16'd0;
+            ip_id_offset     <= parse_ip_id - sequence_sent;
+            refresh_hit      <= (sequence_sent & refresh_mask) == 16'd0;
         end
         if (accept_8) begin
             ip_id_ok          <= ip_id_offset == context_ip_id_offset;
+            ip_id_step_short  <= 16'(ip_id_offset - context_ip_id_offset) < 16'd64;
             timestamp_step_ok <= parse_timestamp == expect_timestamp[31:0];
             for (int index = 0; index < 4; index++) begin
                 stride_match[index] <= timestamp_delta == {16'd0, stride[index]};
@@ -276,9 +285,11 @@ module rohc_compressor #(
     // ========================================================================
 
     logic        static_match;
+    logic        candidate;
     logic        compressible;
     logic        valid_effective;
     logic        ir_trigger;
+    logic        offset_step;
     logic        dyn_trigger;
     logic [1:0]  repeat_count;
     logic [2:0]  type_sent;
@@ -288,13 +299,24 @@ module rohc_compressor #(
     logic [2:0]  crc3;
     logic [6:0]  crc7;
 
-    assign static_match = front_match && network_value(parse_data) == context_static1[31:0];
-    assign compressible = parse_candidate && parse_checksum_ok && static_match;
+    // An IP/UDP flow compares no SSRC and needs no RTP header.
+    assign static_match = front_match && (context_profile || network_value(parse_data) == context_static1[31:0]);
+    assign candidate    = context_profile ? parse_udp_candidate : parse_candidate;
+    assign compressible = candidate && parse_checksum_ok && static_match;
 
     // A stride write during the loop makes the packet one that read after it.
     assign valid_effective = context_valid && !lookup_stride_hit;
     assign ir_trigger      = !valid_effective || refresh_hit;
-    assign dyn_trigger     = fields_changed || !sequence_step_ok || !ip_id_ok || !timestamp_step_ok;
+    assign offset_step     = ip_id_step_short && context_repetitions == 2'd0
+                          && (context_state == STATE_SE || context_state == STATE_SO);
+
+    always_comb begin
+        if (context_profile) begin
+            dyn_trigger = fields_changed || (!ip_id_ok && !offset_step);
+        end else begin
+            dyn_trigger = fields_changed || !sequence_step_ok || !ip_id_ok || !timestamp_step_ok;
+        end
+    end
     assign repeat_count    = ctrl_repeat == 2'd0 ? 2'd1 : ctrl_repeat;
 
     always_comb begin
@@ -322,7 +344,15 @@ module rohc_compressor #(
             type_sent        = KIND_UOR2;
             state_next       = STATE_SE;
             repetitions_next = context_repetitions - 2'd1;
-        end else if (!parse_marker) begin
+        end else if (context_profile && !ip_id_ok) begin
+            type_sent        = KIND_UO1;
+            state_next       = STATE_SO;
+            repetitions_next = repeat_count;
+        end else if (context_profile && context_repetitions != 2'd0) begin
+            type_sent        = KIND_UO1;
+            state_next       = STATE_SO;
+            repetitions_next = context_repetitions - 2'd1;
+        end else if (context_profile || !parse_marker) begin
             type_sent        = KIND_UO0;
             state_next       = STATE_SO;
             repetitions_next = 2'd0;
@@ -379,7 +409,7 @@ module rohc_compressor #(
         end
     end
 
-    assign writeback_word0 = {parse_sequence, ip_id_offset};
+    assign writeback_word0 = {sequence_sent, ip_id_offset};
     assign writeback_word1 = parse_timestamp;
     assign writeback_word2 = {writeback_tos, parse_ttl, parse_payload_type, parse_df, parse_udp_checksum != 16'd0,
                               writeback_stride_index, writeback_state, writeback_repetitions, 1'b0};
@@ -396,6 +426,7 @@ module rohc_compressor #(
     logic [2:0]  verdict_type;
     logic [15:0] verdict_stride;
     logic        verdict_checksum_present;
+    logic        verdict_profile;
     logic        verdict_wrap;
     logic [2:0]  verdict_kind;
 
@@ -412,10 +443,11 @@ module rohc_compressor #(
             verdict_flow             <= parse_flow;
             verdict_length           <= parse_total_length;
             verdict_compressible     <= accept_9 && compressible;
-            verdict_static_miss      <= accept_9 && parse_candidate && parse_checksum_ok && !static_match;
+            verdict_static_miss      <= accept_9 && candidate && parse_checksum_ok && !static_match;
             verdict_type             <= type_sent;
             verdict_stride           <= stride[stride_index_next];
             verdict_checksum_present <= parse_udp_checksum != 16'd0;
+            verdict_profile          <= context_profile;
             verdict_wrap             <= expect_timestamp[32];
         end
     end
@@ -436,6 +468,7 @@ module rohc_compressor #(
     // PDU length
     logic [1:0]  stride_bytes;
     logic [5:0]  header_bytes;
+    logic [11:0] original_bytes;
     logic [11:0] pdu_length;
 
     always_comb begin
@@ -447,15 +480,16 @@ module rohc_compressor #(
             stride_bytes = 2'd3;
         end
         case (verdict_type)
-            KIND_IR:  header_bytes = 6'd40 + 6'(stride_bytes);
-            KIND_DYN: header_bytes = 6'd22 + 6'(stride_bytes);
+            KIND_IR:  header_bytes = verdict_profile ? 6'd28 : 6'd40 + 6'(stride_bytes);
+            KIND_DYN: header_bytes = verdict_profile ? 6'd14 : 6'd22 + 6'(stride_bytes);
             KIND_UO0: header_bytes = verdict_checksum_present ? 6'd4 : 6'd2;
             KIND_UO1: header_bytes = verdict_checksum_present ? 6'd5 : 6'd3;
-            default:  header_bytes = verdict_checksum_present ? 6'd6 : 6'd4;
+            default:  header_bytes = (verdict_checksum_present ? 6'd6 : 6'd4) - 6'(verdict_profile);
         endcase
-        header_bytes = header_bytes + 6'(verdict_flow[7]);
+        header_bytes   = header_bytes + 6'(verdict_flow[7]);
+        original_bytes = verdict_profile ? 12'd28 : 12'd40;
         if (verdict_kind >= KIND_IR) begin
-            pdu_length = verdict_length + 12'(header_bytes) - 12'd40;
+            pdu_length = verdict_length + 12'(header_bytes) - original_bytes;
         end else begin
             pdu_length = verdict_length;
         end
@@ -499,26 +533,29 @@ module rohc_compressor #(
     logic [7:0] crc8;
 
     rohc_crc u_crc (
-        .clk           (clk),
-        .rst_n         (rst_n),
-        .beat_accept   (accept),
-        .beat_index    (parse_index),
-        .beat_data     (parse_data),
-        .field_tos     (parse_tos),
-        .field_ttl     (parse_ttl),
-        .field_ip_id   (parse_ip_id),
-        .field_df      (parse_df),
-        .static_load   (context_ready),
-        .static_word0  (context_static0),
-        .static_word1  (context_static1),
-        .crc3          (crc3),
-        .crc7          (crc7),
-        .header_start  (verdict && (verdict_kind == KIND_IR || verdict_kind == KIND_DYN)),
-        .header_ir     (verdict_type == KIND_IR),
-        .header_flow   (verdict_flow),
-        .header_stride (verdict_stride),
-        .crc8_done     (crc8_done),
-        .crc8          (crc8)
+        .clk            (clk),
+        .rst_n          (rst_n),
+        .beat_accept    (accept),
+        .beat_index     (parse_index),
+        .beat_data      (parse_data),
+        .field_tos      (parse_tos),
+        .field_ttl      (parse_ttl),
+        .field_ip_id    (parse_ip_id),
+        .field_df       (parse_df),
+        .field_profile  (context_profile),
+        .field_sequence (expect_sequence),
+        .static_load    (context_ready),
+        .static_word0   (context_static0),
+        .static_word1   (context_static1),
+        .crc3           (crc3),
+        .crc7           (crc7),
+        .header_start   (verdict && (verdict_kind == KIND_IR || verdict_kind == KIND_DYN)),
+        .header_ir      (verdict_type == KIND_IR),
+        .header_profile (verdict_profile),
+        .header_flow    (verdict_flow),
+        .header_stride  (verdict_stride),
+        .crc8_done      (crc8_done),
+        .crc8           (crc8)
     );
 
     // ========================================================================
@@ -596,7 +633,8 @@ module rohc_compressor #(
         .record_udp_checksum (parse_udp_checksum),
         .record_marker       (parse_marker),
         .record_payload_type (parse_payload_type),
-        .record_sequence     (parse_sequence),
+        .record_sequence     (sequence_sent),
+        .record_profile      (context_profile),
         .record_timestamp    (parse_timestamp),
         .record_stride       (stride[stride_index_next]),
         .record_crc          (verdict_type == KIND_UOR2 ? {1'b0, crc7} : {5'd0, crc3}),
diff --git a/rtl/rohc_crc.sv b/rtl/rohc_crc.sv
index 97b58ee..223d97c 100644
--- a/rtl/rohc_crc.sv
+++ b/rtl/rohc_crc.sv
@@ -13,19 +13,23 @@ module rohc_crc (
     input  logic [7:0]  field_ttl,
     input  logic [15:0] field_ip_id,
     input  logic        field_df,
+    input  logic        field_profile,
+    input  logic [15:0] field_sequence,
 
     // static words of the flow, loaded the cycle before static_load
     input  logic        static_load,
     input  logic [63:0] static_word0,
     input  logic [63:0] static_word1,
 
-    // CRC-3 and CRC-7 over beats 0 to 9, valid from the cycle after beat 9
+    // CRC-3 and CRC-7 over beats 0 to 9 (0 to 6 for an IP/UDP flow), valid
+    // from the cycle after beat 9
     output logic [2:0]  crc3,
     output logic [6:0]  crc7,
 
     // CRC-8 of an IR or IR-DYN header, the cycle after header_start
     input  logic        header_start,
     input  logic        header_ir,
+    input  logic        header_profile,
     input  logic [7:0]  header_flow,
     input  logic [15:0] header_stride,
     output logic        crc8_done,
@@ -139,11 +143,19 @@ module rohc_crc (
         return with_static ? (apply_map(zero_run_map(34), head) ^ tail) : tail;
     endfunction
 
+    // In an IP/UDP IR the 0x40 0x11 pair is followed by 12 static and 10 dynamic bytes and no tail.
+    function automatic logic [7:0] udp_static_head();
+        return apply_map(zero_run_map(22), crc8_byte(crc8_byte(8'h00, 8'h40), 8'h11));
+    endfunction
+
     localparam logic [63:0] ZEROS_2  = zero_run_map(2);
+    localparam logic [63:0] ZEROS_10 = zero_run_map(10);
     localparam logic [63:0] ZEROS_18 = zero_run_map(18);
+    localparam logic [63:0] ZEROS_24 = zero_run_map(24);
     localparam logic [63:0] ZEROS_36 = zero_run_map(36);
     localparam logic [7:0]  TAIL_IR  = constant_tail(1'b1);
     localparam logic [7:0]  TAIL_DYN = constant_tail(1'b0);
+    localparam logic [7:0]  HEAD_UDP = udp_static_head();
 
     // ========================================================================
     // CRC-3 and CRC-7 over the original header
@@ -156,7 +168,7 @@ module rohc_crc (
     assign crc7_from = beat_index == 4'd0 ? 7'h7F : crc7;
 
     always_ff @(posedge clk) begin
-        if (beat_accept && beat_index <= 4'd9) begin
+        if (beat_accept && (beat_index <= 4'd6 || (beat_index <= 4'd9 && !field_profile))) begin
             crc3 <= crc3_lanes(crc3_from, beat_data);
             crc7 <= crc7_lanes(crc7_from, beat_data);
         end
@@ -192,7 +204,7 @@ module rohc_crc (
     always_ff @(posedge clk) begin
         if (static_load) begin
             static_crc <= crc8_lanes(8'h00, static_part);
-        end else if (static_step != 3'd4) begin
+        end else if (static_step != 3'd4 && !(field_profile && static_step == 3'd3)) begin
             static_crc <= crc8_lanes(static_crc, static_part);
         end
     end
@@ -219,10 +231,13 @@ module rohc_crc (
         endcase
     end
 
+    // An IP/UDP flow ends its chain with the generated SN in place of beats 7 and 8.
     always_ff @(posedge clk) begin
         if (beat_accept && beat_index == 4'd0) begin
             dynamic_crc <= 8'h00;
-        end else if (dynamic_step) begin
+        end else if (dynamic_step && field_profile && beat_index == 4'd7) begin
+            dynamic_crc <= crc8_byte(crc8_byte(dynamic_crc, field_sequence[15:8]), field_sequence[7:0]);
+        end else if (dynamic_step && !(field_profile && beat_index == 4'd8)) begin
             dynamic_crc <= crc8_lanes(dynamic_crc, dynamic_part);
         end
     end
@@ -235,6 +250,7 @@ module rohc_crc (
     logic [7:0]  joined;
     logic [7:0]  joined_crc;
     logic [15:0] joined_stride;
+    logic        joined_profile;
     logic        joined_valid;
     logic [7:0]  stride_first;
     logic [7:0]  stride_one;
@@ -248,12 +264,16 @@ module rohc_crc (
             prefix_crc = crc8_byte(prefix_crc, 8'h80);
         end
         prefix_crc = crc8_byte(prefix_crc, header_flow);
-        prefix_crc = crc8_byte(prefix_crc, 8'h01);
+        prefix_crc = crc8_byte(prefix_crc, header_profile ? 8'h02 : 8'h01);
         prefix_crc = crc8_byte(prefix_crc, 8'h00);
     end
 
     always_comb begin
-        if (header_ir) begin
+        if (header_profile && header_ir) begin
+            joined = apply_map(ZEROS_24, prefix_crc) ^ apply_map(ZEROS_10, static_crc) ^ dynamic_crc ^ HEAD_UDP;
+        end else if (header_profile) begin
+            joined = apply_map(ZEROS_10, prefix_crc) ^ dynamic_crc;
+        end else if (header_ir) begin
             joined = apply_map(ZEROS_36, prefix_crc) ^ apply_map(ZEROS_18, static_crc)
                    ^ apply_map(ZEROS_2, dynamic_crc) ^ TAIL_IR;
         end else begin
@@ -263,8 +283,9 @@ module rohc_crc (
 
     always_ff @(posedge clk) begin
         if (header_start) begin
-            joined_crc    <= joined;
-            joined_stride <= header_stride;
+            joined_crc     <= joined;
+            joined_stride  <= header_stride;
+            joined_profile <= header_profile;
         end
     end
 
@@ -283,7 +304,9 @@ module rohc_crc (
     end
 
     always_comb begin
-        if (joined_stride < 16'd128) begin
+        if (joined_profile) begin
+            crc8 = joined_crc;
+        end else if (joined_stride < 16'd128) begin
             crc8 = stride_one;
         end else if (joined_stride < 16'd16384) begin
             crc8 = stride_two;
diff --git a/rtl/rohc_gse.sv b/rtl/rohc_gse.sv
index 8a9c00b..19aaafb 100644
--- a/rtl/rohc_gse.sv
+++ b/rtl/rohc_gse.sv
@@ -103,6 +103,12 @@ module rohc_gse
     logic [15:0] ts_stride3;
     logic        stride_write;
 
+    logic        profile_write;
+    logic [2:0]  profile_group;
+    logic [31:0] profile_data;
+    logic [2:0]  profile_read_group;
+    logic [31:0] profile_read_word;
+
     logic        ctx_request;
     logic        ctx_write;
     logic [7:0]  ctx_flow;
@@ -173,6 +179,11 @@ module rohc_gse
         .ts_stride2         (ts_stride2),
         .ts_stride3         (ts_stride3),
         .stride_write       (stride_write),
+        .profile_write      (profile_write),
+        .profile_group      (profile_group),
+        .profile_data       (profile_data),
+        .profile_read_group (profile_read_group),
+        .profile_read_word  (profile_read_word),
         .ctx_request        (ctx_request),
         .ctx_write          (ctx_write),
         .ctx_flow           (ctx_flow),
@@ -256,6 +267,7 @@ module rohc_gse
     logic [31:0] parse_timestamp;
     logic        parse_maybe_candidate;
     logic        parse_candidate;
+    logic        parse_udp_candidate;
     logic        parse_checksum_ok;
 
     header_parser u_header_parser (
@@ -289,6 +301,7 @@ module rohc_gse
         .parse_timestamp       (parse_timestamp),
         .parse_maybe_candidate (parse_maybe_candidate),
         .parse_candidate       (parse_candidate),
+        .parse_udp_candidate   (parse_udp_candidate),
         .parse_checksum_ok     (parse_checksum_ok),
         .ev_hdr_drop           (ev_hdr_drop)
     );
@@ -305,6 +318,7 @@ module rohc_gse
     logic [31:0] dynamic_word1;
     logic [31:0] dynamic_word2;
     logic        lookup_context_valid;
+    logic        lookup_profile;
     logic        lookup_stride_hit;
     logic        writeback_valid;
     logic        writeback_set_valid;
@@ -329,6 +343,7 @@ module rohc_gse
         .dynamic_word1        (dynamic_word1),
         .dynamic_word2        (dynamic_word2),
         .lookup_context_valid (lookup_context_valid),
+        .lookup_profile       (lookup_profile),
         .lookup_stride_hit    (lookup_stride_hit),
         .writeback_valid      (writeback_valid),
         .writeback_set_valid  (writeback_set_valid),
@@ -337,6 +352,11 @@ module rohc_gse
         .writeback_word2      (writeback_word2),
         .release_valid        (release_valid),
         .stride_write         (stride_write),
+        .profile_write        (profile_write),
+        .profile_group        (profile_group),
+        .profile_data         (profile_data),
+        .profile_read_group   (profile_read_group),
+        .profile_read_word    (profile_read_word),
         .ctx_request          (ctx_request),
         .ctx_write            (ctx_write),
         .ctx_flow             (ctx_flow),
@@ -388,6 +408,7 @@ module rohc_gse
         .parse_timestamp       (parse_timestamp),
         .parse_maybe_candidate (parse_maybe_candidate),
         .parse_candidate       (parse_candidate),
+        .parse_udp_candidate   (parse_udp_candidate),
         .parse_checksum_ok     (parse_checksum_ok),
         .lookup_request        (lookup_request),
         .lookup_flow           (lookup_flow),
@@ -400,6 +421,7 @@ module rohc_gse
         .dynamic_word1         (dynamic_word1),
         .dynamic_word2         (dynamic_word2),
         .lookup_context_valid  (lookup_context_valid),
+        .lookup_profile        (lookup_profile),
         .lookup_stride_hit     (lookup_stride_hit),
         .writeback_valid       (writeback_valid),
         .writeback_set_valid   (writeback_set_valid),
diff --git a/rtl/rohc_gse_pkg.sv b/rtl/rohc_gse_pkg.sv
index 2f3d791..da65636 100644
--- a/rtl/rohc_gse_pkg.sv
+++ b/rtl/rohc_gse_pkg.sv
@@ -13,7 +13,7 @@ package rohc_gse_pkg;
     // ========================================================================
     // Identifier (revision in the low byte)
     // ========================================================================
-    localparam logic [31:0] BLOCK_ID = 32'h5247_0001;
+    localparam logic [31:0] BLOCK_ID = 32'h5247_0002;
 
     // ========================================================================
     // Register offsets, byte addresses
