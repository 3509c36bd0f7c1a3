diff --git a/design.json b/design.json
index 3bb462c..77387c5 100644
--- a/design.json
+++ b/design.json
@@ -66,7 +66,8 @@
       "+test=reset_core",
       "+test=reset_sweep",
       "+test=reset_config",
-      "+test=reset_both"
+      "+test=reset_both",
+      "+test=framing"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/rtl/fxe.sv b/rtl/fxe.sv
index 0fd74ce..b309604 100644
--- a/rtl/fxe.sv
+++ b/rtl/fxe.sv
@@ -79,6 +79,7 @@ module fxe #(
     logic        config_error;
     logic        status_capture;
     logic        held_busy;
+    logic        held_framing_error;
     logic [4:0]  held_strip;
     logic [11:0] held_line;
     logic [15:0] held_frames;
@@ -101,6 +102,7 @@ module fxe #(
         .config_error   (config_error),
         .status_capture (status_capture),
         .status_busy    (held_busy),
+        .status_framing_error (held_framing_error),
         .status_strip   (held_strip),
         .status_line    (held_line),
         .status_frames  (held_frames)
@@ -114,6 +116,7 @@ module fxe #(
     logic [11:0] frame_height;
     logic [4:0]  fraction;
     logic        status_busy;
+    logic        status_framing_error;
     logic [4:0]  status_strip;
     logic [11:0] status_line;
     logic [15:0] status_frames;
@@ -129,6 +132,7 @@ module fxe #(
         .snapshot_height   (frame_height),
         .snapshot_fraction (fraction),
         .status_busy       (status_busy),
+        .status_framing_error (status_framing_error),
         .status_strip      (status_strip),
         .status_line       (status_line),
         .status_frames     (status_frames),
@@ -141,6 +145,7 @@ module fxe #(
         .fraction          (reg_fraction),
         .status_capture    (status_capture),
         .held_busy         (held_busy),
+        .held_framing_error (held_framing_error),
         .held_strip        (held_strip),
         .held_line         (held_line),
         .held_frames       (held_frames)
@@ -161,6 +166,10 @@ module fxe #(
     logic               strip_last;
     logic               frame_first_held;
     logic               vector_first_held;
+    logic               frame_mismatch;
+    logic               vector_mismatch;
+    logic               frame_first_wrong;
+    logic               vector_first_wrong;
     logic [11:0]        lines_filled;
     logic [11:0]        lines_done;
     logic               read_in_two;
@@ -231,7 +240,12 @@ module fxe #(
         .group_strip_first (group_strip_first),
         .group_frame_first (group_frame_first),
         .pixel_accept      (pixel_accept),
+        .frame_mismatch    (frame_mismatch),
+        .vector_mismatch   (vector_mismatch),
+        .frame_first_wrong (frame_first_wrong),
+        .vector_first_wrong (vector_first_wrong),
         .status_busy       (status_busy),
+        .status_framing_error (status_framing_error),
         .status_strip      (status_strip),
         .status_line       (status_line),
         .status_frames     (status_frames)
@@ -250,6 +264,7 @@ module fxe #(
         .rst_n         (core_rst_n),
         .frame_tdata   (frame_tdata),
         .frame_tvalid  (frame_tvalid),
+        .frame_tlast   (frame_tlast),
         .frame_tuser   (frame_tuser),
         .frame_tready  (frame_tready),
         .running       (running),
@@ -260,6 +275,8 @@ module fxe #(
         .read_in_two   (read_in_two),
         .first_held    (frame_first_held),
         .lines_filled  (lines_filled),
+        .framing_mismatch (frame_mismatch),
+        .first_wrong   (frame_first_wrong),
         .lb_write      (lb_write),
         .lb_write_addr (lb_write_addr),
         .lb_write_data (lb_write_data)
@@ -364,6 +381,7 @@ module fxe #(
         .rst_n          (core_rst_n),
         .vec_tdata      (vec_tdata),
         .vec_tvalid     (vec_tvalid),
+        .vec_tlast      (vec_tlast),
         .vec_tuser      (vec_tuser),
         .vec_tready     (vec_tready),
         .running        (running),
@@ -374,6 +392,8 @@ module fxe #(
         .strip_first    (strip_first),
         .strip_last     (strip_last),
         .first_held     (vector_first_held),
+        .framing_mismatch (vector_mismatch),
+        .first_wrong    (vector_first_wrong),
         .block_valid    (block_valid),
         .block_dx       (block_dx),
         .block_dy       (block_dy),
diff --git a/rtl/fxe_cdc.sv b/rtl/fxe_cdc.sv
index 54b435e..0410c09 100644
--- a/rtl/fxe_cdc.sv
+++ b/rtl/fxe_cdc.sv
@@ -31,6 +31,7 @@ module fxe_cdc (
 
     // Status source
     input  logic        status_busy,
+    input  logic        status_framing_error,
     input  logic [4:0]  status_strip,
     input  logic [11:0] status_line,
     input  logic [15:0] status_frames,
@@ -49,6 +50,7 @@ module fxe_cdc (
     // Status capture
     output logic        status_capture,
     output logic        held_busy,
+    output logic        held_framing_error,
     output logic [4:0]  held_strip,
     output logic [11:0] held_line,
     output logic [15:0] held_frames
@@ -159,6 +161,7 @@ module fxe_cdc (
     always_ff @(posedge clk) begin
         if (status_load) begin
             held_busy <= status_busy;
+            held_framing_error <= status_framing_error;
             held_strip <= status_strip;
             held_line <= status_line;
             held_frames <= status_frames;
diff --git a/rtl/fxe_frame_in.sv b/rtl/fxe_frame_in.sv
index eb0b871..20f56f5 100644
--- a/rtl/fxe_frame_in.sv
+++ b/rtl/fxe_frame_in.sv
@@ -6,6 +6,7 @@ module fxe_frame_in (
     // Frame stream
     input  logic [255:0]          frame_tdata,
     input  logic                  frame_tvalid,
+    input  logic                  frame_tlast,
     input  logic [1:0]            frame_tuser,
     output logic                  frame_tready,
 
@@ -18,6 +19,8 @@ module fxe_frame_in (
     input  logic                  read_in_two,
     output logic                  first_held,
     output logic [11:0]           lines_filled,
+    output logic                  framing_mismatch,
+    output logic                  first_wrong,
 
     // Line-buffer writes, index 0 for the even banks (pixels 0 to 3) and 1 for the odd banks
     output logic [7:0]            lb_write,
@@ -79,6 +82,35 @@ module fxe_frame_in (
         end
     end
 
+    // FRAMING CHECK
+    // The port bits are registered and compared a cycle later with the stored position, which is then the
+    // taken beat's, so the check adds no path from the port beyond the capture itself
+    logic last_seen;
+    logic first_seen;
+    logic first_pending;
+
+    always_ff @(posedge clk) begin
+        last_seen <= frame_tlast;
+        first_seen <= frame_tuser[0];
+    end
+
+    // A held frame-first beat must carry tuser[0] and no tlast
+    assign first_wrong = last_seen | ~first_seen;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n || strip_start)
+            first_pending <= 1'b1;
+        else if (taken)
+            first_pending <= 1'b0;
+    end
+
+    always_ff @(posedge clk) begin
+        if (!rst_n)
+            framing_mismatch <= 1'b0;
+        else
+            framing_mismatch <= taken & ((last_seen != stored_line_end) | (first_seen != first_pending));
+    end
+
     // READY
     // The next cycle's beat may not meet a line-buffer read in its write cycle, and its line slot must be
     // free: line L is written only after output line L - 32 is done. Both outcomes of this cycle's transfer
diff --git a/rtl/fxe_regs.sv b/rtl/fxe_regs.sv
index 88bc0d6..7202d82 100644
--- a/rtl/fxe_regs.sv
+++ b/rtl/fxe_regs.sv
@@ -23,11 +23,14 @@ module fxe_regs #(
     // Status word from the core, loaded when status_capture is high
     input  logic        status_capture,
     input  logic        status_busy,
+    input  logic        status_framing_error,
     input  logic [4:0]  status_strip,
     input  logic [11:0] status_line,
     input  logic [15:0] status_frames
 );
 
+    localparam logic [3:0] REVISION = 4'd1;
+
     localparam logic [5:0] ADDR_ID = 6'h00;
     localparam logic [5:0] ADDR_CTRL = 6'h01;
     localparam logic [5:0] ADDR_WIDTH = 6'h02;
@@ -95,6 +98,7 @@ module fxe_regs #(
 
     // STATUS FROM THE CORE
     logic        busy;
+    logic        framing_error;
     logic [4:0]  strip;
     logic [11:0] line;
     logic [15:0] frames;
@@ -102,11 +106,13 @@ module fxe_regs #(
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             busy <= 1'b0;
+            framing_error <= 1'b0;
             strip <= 5'd0;
             line <= 12'd0;
             frames <= 16'd0;
         end else if (status_capture) begin
             busy <= status_busy;
+            framing_error <= status_framing_error;
             strip <= status_strip;
             line <= status_line;
             frames <= status_frames;
@@ -116,12 +122,12 @@ module fxe_regs #(
     // READ MULTIPLEXER
     always_comb begin
         case (reg_addr)
-            ADDR_ID: read_value = {28'd0, 4'(LANES)};
+            ADDR_ID: read_value = {24'd0, REVISION, 4'(LANES)};
             ADDR_CTRL: read_value = {31'd0, ctrl_enable};
             ADDR_WIDTH: read_value = {27'd0, width};
             ADDR_HEIGHT: read_value = {20'd0, height};
             ADDR_FRACTION: read_value = {27'd0, fraction};
-            ADDR_STATUS: read_value = {4'd0, line, 3'd0, strip, 6'd0, config_error, busy};
+            ADDR_STATUS: read_value = {4'd0, line, 3'd0, strip, 5'd0, framing_error, config_error, busy};
             ADDR_FRAMES: read_value = {16'd0, frames};
             default: read_value = 32'd0;
         endcase
diff --git a/rtl/fxe_seq.sv b/rtl/fxe_seq.sv
index 8d7233b..0551624 100644
--- a/rtl/fxe_seq.sv
+++ b/rtl/fxe_seq.sv
@@ -56,8 +56,15 @@ module fxe_seq #(
     // Pixel stream transfers
     input  logic               pixel_accept,
 
+    // Framing check
+    input  logic               frame_mismatch,
+    input  logic               vector_mismatch,
+    input  logic               frame_first_wrong,
+    input  logic               vector_first_wrong,
+
     // Status source
     output logic               status_busy,
+    output logic               status_framing_error,
     output logic [4:0]         status_strip,
     output logic [11:0]        status_line,
     output logic [15:0]        status_frames
@@ -379,6 +386,17 @@ module fxe_seq #(
             status_frames <= status_frames + 16'd1;
     end
 
+    // The frame-first beats wait at the ports while the frame starts, so the start's clear takes their
+    // framing at once. Their own mismatches follow three cycles later.
+    always_ff @(posedge clk) begin
+        if (!rst_n)
+            status_framing_error <= 1'b0;
+        else if (frame_mismatch || vector_mismatch)
+            status_framing_error <= 1'b1;
+        else if (frame_start)
+            status_framing_error <= frame_first_wrong | vector_first_wrong;
+    end
+
     assign status_busy = running;
     assign status_strip = out_strip;
     assign status_line = out_line;
diff --git a/rtl/fxe_vec_in.sv b/rtl/fxe_vec_in.sv
index bf011a8..a5af962 100644
--- a/rtl/fxe_vec_in.sv
+++ b/rtl/fxe_vec_in.sv
@@ -6,6 +6,7 @@ module fxe_vec_in (
     // Vector stream
     input  logic [63:0] vec_tdata,
     input  logic        vec_tvalid,
+    input  logic        vec_tlast,
     input  logic [1:0]  vec_tuser,
     output logic        vec_tready,
 
@@ -18,6 +19,8 @@ module fxe_vec_in (
     input  logic        strip_first,
     input  logic        strip_last,
     output logic        first_held,
+    output logic        framing_mismatch,
+    output logic        first_wrong,
 
     // Blocks to the splat unit, oldest first
     output logic        block_valid,
@@ -131,6 +134,34 @@ module fxe_vec_in (
         beat_row_last <= row_end;
     end
 
+    // FRAMING CHECK
+    // The port bits are registered and compared a cycle later with the stage 1 position of the taken beat
+    logic last_seen;
+    logic first_seen;
+    logic first_pending;
+
+    always_ff @(posedge clk) begin
+        last_seen <= vec_tlast;
+        first_seen <= vec_tuser[0];
+    end
+
+    // A held frame-first beat must carry tuser[0] and no tlast
+    assign first_wrong = last_seen | ~first_seen;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n || strip_start)
+            first_pending <= 1'b1;
+        else if (beat_valid)
+            first_pending <= 1'b0;
+    end
+
+    always_ff @(posedge clk) begin
+        if (!rst_n)
+            framing_mismatch <= 1'b0;
+        else
+            framing_mismatch <= beat_valid & ((last_seen != beat_row_last) | (first_seen != first_pending));
+    end
+
     // STAGE 2, PRODUCTS
     logic               product_valid;
     logic signed [21:0] product_x;
diff --git a/tb/fxe_model_pkg.sv b/tb/fxe_model_pkg.sv
index ef76661..1d578f5 100644
--- a/tb/fxe_model_pkg.sv
+++ b/tb/fxe_model_pkg.sv
@@ -51,6 +51,24 @@ package fxe_model_pkg;
       return by * (width / 16) + bx;
     endfunction
 
+    // FRAMING
+    // Beats of each input stream inside the frame, and the {tuser[0], tlast} that beat n must carry
+    function int frame_stream_beats();
+      return 20 * height * strips;
+    endfunction
+
+    function int vector_stream_beats();
+      return 12 * (height / 16) * strips;
+    endfunction
+
+    function logic [1:0] frame_stream_framing(int n);
+      return {(n % (20 * height)) == 0, (n % 20) == 19};
+    endfunction
+
+    function logic [1:0] vector_stream_framing(int n);
+      return {(n % (12 * (height / 16))) == 0, (n % 12) == 11};
+    endfunction
+
     function fxe_frame copy();
       fxe_frame twin;
       twin = new(strips, height, fraction);
diff --git a/tb/fxe_tb.sv b/tb/fxe_tb.sv
index 012b234..900fed3 100644
--- a/tb/fxe_tb.sv
+++ b/tb/fxe_tb.sv
@@ -74,9 +74,10 @@ module fxe_tb;
   localparam int ADDRESS_STATUS = 5;
   localparam int ADDRESS_FRAMES = 6;
 
-  localparam int unsigned REGISTER_MASK [7] = '{32'h0000_000f, 32'h0000_0001, 32'h0000_001f, 32'h0000_0fff,
-                                                32'h0000_001f, 32'h0fff_1f03, 32'h0000_ffff};
+  localparam int unsigned REGISTER_MASK [7] = '{32'h0000_00ff, 32'h0000_0001, 32'h0000_001f, 32'h0000_0fff,
+                                                32'h0000_001f, 32'h0fff_1f07, 32'h0000_ffff};
   localparam int unsigned REGISTER_RESET [7] = '{0, 0, 1, 32, 16, 0, 0};
+  localparam int REVISION = 1;
 
   // Tick and drive points after each clock's rising edge, and the status age limit
   localparam int CORE_TICK_PS = 40;
@@ -93,8 +94,21 @@ module fxe_tb;
     logic [4:0] strip;
     logic [11:0] line;
     logic [15:0] frames;
+    logic [1:0] framing;      // FRAMING_ERROR values allowed, bit 0 for 0 and bit 1 for 1
   } status_entry_t;
 
+  typedef enum {
+    FAULT_EARLY_LAST,
+    FAULT_LATE_LAST,
+    FAULT_MISSING_LAST,
+    FAULT_MISSING_STRIP,
+    FAULT_EXTRA_STRIP,
+    FAULT_FIRST_MISSING_STRIP,
+    FAULT_FINAL_MISSING_LAST,
+    FAULT_FIRST_EXTRA_LAST,
+    FAULT_INNER_FRAME_START
+  } framing_fault_t;
+
   // PENDING INPUT VALUES
   logic         pending_rst_n;
   logic         pending_cfg_rst_n;
@@ -180,6 +194,15 @@ module fxe_tb;
 
   status_entry_t status_log[$];
 
+  // FRAMING OBSERVATION
+  fxe_frame     counted_frame [2];    // frame whose beats each input stream carries, 0 frame and 1 vector
+  int           counted_id [2];
+  int           counted_index [2];
+  int           framing_wrong [int];
+  bit           framing_bit;
+  logic [1:0]   framing_early;
+  longint       framing_settle_cycle;
+
   // CONFIGURATION-SIDE OBSERVATION
   bit           config_reset_sampled;
   int           config_low_edges;
@@ -392,6 +415,70 @@ module fxe_tb;
       current_frame = null;
       frames_since_reset = 0;
       pixel_hold = 0;
+      counted_id[0] = -1;
+      counted_id[1] = -1;
+      framing_change(0, core_cycle + 1);
+    endfunction
+
+    // FRAMING CHECK
+    function automatic logic [1:0] framing_allowed(longint cycle);
+      if (cycle >= framing_settle_cycle)
+        return framing_bit ? 2'b10 : 2'b01;
+      return framing_early | (framing_bit ? 2'b10 : 2'b01);
+    endfunction
+
+    // The core's bit takes its new value by the settle cycle and may show its old one until then
+    function automatic void framing_change(bit value, longint settle);
+      framing_early = framing_allowed(core_cycle);
+      framing_bit = value;
+      framing_settle_cycle = settle;
+    endfunction
+
+    // Beat n of the counted frame against the position from S and H
+    function automatic bit framing_beat_wrong(int stream, logic last, logic strip_first);
+      logic [1:0] expected;
+      int total;
+      int id;
+      if (counted_id[stream] < 0)
+        return 0;
+      id = counted_id[stream];
+      if (stream == 0) begin
+        expected = counted_frame[0].frame_stream_framing(counted_index[0]);
+        total = counted_frame[0].frame_stream_beats();
+      end else begin
+        expected = counted_frame[1].vector_stream_framing(counted_index[1]);
+        total = counted_frame[1].vector_stream_beats();
+      end
+      counted_index[stream]++;
+      if (counted_index[stream] == total)
+        counted_id[stream] = -1;
+      if ({strip_first, last} === expected)
+        return 0;
+      framing_wrong[id]++;
+      return 1;
+    endfunction
+
+    // A frame start clears the bit, and a wrong frame-first beat sets it instead, so it is 1 once the frame has
+    // started; any other wrong beat sets it within 3 cycles
+    function automatic void check_framing(int started_id);
+      bit wrong;
+      if (started_id >= 0) begin
+        for (int stream = 0; stream < 2; stream++) begin
+          counted_frame[stream] = frames_by_id[started_id];
+          counted_id[stream] = started_id;
+          counted_index[stream] = 0;
+        end
+        framing_wrong[started_id] = 0;
+      end
+      wrong = 0;
+      if (frame_fired && source.frame_beats.size() > 0)
+        wrong |= framing_beat_wrong(0, source.frame_beats[0].last, source.frame_beats[0].user[0]);
+      if (vector_fired && source.vector_beats.size() > 0)
+        wrong |= framing_beat_wrong(1, source.vector_beats[0].last, source.vector_beats[0].user[0]);
+      if (started_id >= 0)
+        framing_change(wrong, core_cycle + 1);
+      else if (wrong && !framing_bit)
+        framing_change(1, core_cycle + 4);
     endfunction
 
     function automatic void log_status();
@@ -405,8 +492,10 @@ module fxe_tb;
         entry.line = 12'((beat_index / 16) % current_frame.height);
       end
       entry.frames = 16'(frames_since_reset);
+      entry.framing = framing_allowed(core_cycle);
       if (status_log.size() == 0 || status_log[$].busy != entry.busy || status_log[$].strip != entry.strip
-          || status_log[$].line != entry.line || status_log[$].frames != entry.frames)
+          || status_log[$].line != entry.line || status_log[$].frames != entry.frames
+          || status_log[$].framing != entry.framing)
         status_log.push_back(entry);
       while (status_log.size() > 2 && status_log[1].cycle < core_cycle - 20000)
         void'(status_log.pop_front());
@@ -479,20 +568,23 @@ module fxe_tb;
       end
     endfunction
 
-    function automatic void check_frame_start(bit busy);
+    // Returns the id of a frame that starts in this cycle, else -1; a tuser[1] inside a frame is data
+    function automatic int check_frame_start(bit busy);
       bit frame_first;
       bit vector_first;
       int frame_id;
       int vector_id;
-      frame_first = frame_fired && source.frame_beats.size() > 0 && source.frame_beats[0].user[1];
-      vector_first = vector_fired && source.vector_beats.size() > 0 && source.vector_beats[0].user[1];
+      frame_first = frame_fired && source.frame_beats.size() > 0 && source.frame_beats[0].user[1]
+                    && int'(source.frame_beats[0].frame) != counted_id[0];
+      vector_first = vector_fired && source.vector_beats.size() > 0 && source.vector_beats[0].user[1]
+                     && int'(source.vector_beats[0].frame) != counted_id[1];
       if (!frame_first && !vector_first)
-        return;
+        return -1;
       frame_id = frame_first ? int'(source.frame_beats[0].frame) : -1;
       vector_id = vector_first ? int'(source.vector_beats[0].frame) : -1;
       if (!(frame_first && vector_first)) begin
         fail($sformatf("frame-first beat accepted on one stream alone (frame %0d, vector %0d)", frame_id, vector_id));
-        return;
+        return -1;
       end
       if (frame_id != vector_id)
         fail($sformatf("streams start different frames (%0d, %0d)", frame_id, vector_id));
@@ -504,6 +596,7 @@ module fxe_tb;
       frame_state[frame_id] = FRAME_STARTED;
       frame_start_cycle[frame_id] = core_cycle;
       last_started_id = frame_id;
+      return frame_id;
     endfunction
 
     function automatic void monitor_core();
@@ -546,7 +639,7 @@ module fxe_tb;
       pixel_held = {pix_tdata, pix_tlast, pix_tuser};
 
       busy = (current_frame != null) || (started_frames.size() > 0);
-      check_frame_start(busy);
+      check_framing(check_frame_start(busy));
       if (frame_fired && source.frame_beats.size() > 0) begin
         int id;
         id = int'(source.frame_beats[0].frame);
@@ -569,7 +662,7 @@ module fxe_tb;
       config_checks = 1;
       for (int a = 0; a < 7; a++)
         mirror[a] = REGISTER_RESET[a];
-      mirror[ADDRESS_ID] = lanes;
+      mirror[ADDRESS_ID] = lanes | (REVISION << 4);
     endfunction
 
     function automatic void monitor_config();
@@ -626,10 +719,12 @@ module fxe_tb;
     function automatic bit status_plausible(int unsigned value, bit frames_register, longint ack_cycle);
       longint low;
       bit busy;
+      bit framing;
       int strip;
       int line;
       int frames;
       busy = value[0];
+      framing = value[2];
       strip = int'(value[12:8]);
       line = int'(value[27:16]);
       frames = int'(value[15:0]);
@@ -649,7 +744,8 @@ module fxe_tb;
             if (status_log[k].frames == 16'(frames))
               return 1;
           end else begin
-            if (status_log[k].busy == busy && (!busy || (int'(status_log[k].strip) == strip && int'(status_log[k].line) == line)))
+            if (status_log[k].busy == busy && status_log[k].framing[framing]
+                && (!busy || (int'(status_log[k].strip) == strip && int'(status_log[k].line) == line)))
               return 1;
           end
         end
@@ -665,9 +761,9 @@ module fxe_tb;
         if (value[1] != config_error(mirror[ADDRESS_WIDTH], mirror[ADDRESS_HEIGHT], mirror[ADDRESS_FRACTION]))
           fail($sformatf("STATUS.CONFIG_ERROR %0d for WIDTH %0d HEIGHT %0d FRACTION %0d", value[1], mirror[ADDRESS_WIDTH],
                          mirror[ADDRESS_HEIGHT], mirror[ADDRESS_FRACTION]));
-        if (!status_plausible(value & 32'h0fff_1f01, 0, ack_core_cycle))
-          fail($sformatf("STATUS %08h (BUSY %0d STRIP %0d LINE %0d) matches no core state of the last 100 ns", value, value[0],
-                         value[12:8], value[27:16]));
+        if (!status_plausible(value & 32'h0fff_1f05, 0, ack_core_cycle))
+          fail($sformatf("STATUS %08h (BUSY %0d FRAMING_ERROR %0d STRIP %0d LINE %0d) matches no core state of the last 100 ns",
+                         value, value[0], value[2], value[12:8], value[27:16]));
         return;
       end
       if (address == ADDRESS_FRAMES) begin
@@ -816,12 +912,14 @@ module fxe_tb;
       skip_read_check = 1;
       read_register(ADDRESS_ID, value);
       skip_read_check = 0;
-      if (value < 6 || value > 8) begin
+      if (value[31:8] != 0 || int'(value[7:4]) != REVISION)
+        fail($sformatf("ID reads %08h, expected REVISION %0d and other bits 0 above LANES", value, REVISION));
+      lanes = int'(value[3:0]);
+      if (lanes < 6 || lanes > 8) begin
         fail($sformatf("ID reads %08h, LANES outside 6 to 8", value));
-        value = 8;
+        lanes = 8;
       end
-      lanes = int'(value);
-      mirror[ADDRESS_ID] = value;
+      mirror[ADDRESS_ID] = lanes | (REVISION << 4);
     endtask
 
     task automatic default_traffic();
@@ -1437,6 +1535,237 @@ module fxe_tb;
       end_group("both resets while idle, longer than minimum");
     endtask
 
+    // FRAMING TESTS
+    // Waits until every snapshot must show the core's settled FRAMING_ERROR
+    task automatic framing_settled();
+      while (core_cycle < framing_settle_cycle + longint'(status_window) + 4)
+        @(core_tick);
+    endtask
+
+    task automatic read_framing(bit expected, bit busy, string when);
+      int unsigned value;
+      read_register(ADDRESS_STATUS, value);
+      if (value[2] != expected || value[0] != busy)
+        fail($sformatf("STATUS %08h %s, expected BUSY %0d FRAMING_ERROR %0d", value, when, busy, expected));
+    endtask
+
+    // Places one fault on a stream of the last queued 2 x 32 frame and returns its number of wrong beats
+    function automatic int place_fault(bit stream, framing_fault_t fault);
+      int line_beats;
+      int strip_beats;
+      line_beats = (stream == 0) ? 20 : 12;
+      strip_beats = (stream == 0) ? 20 * 32 : 12 * 2;
+      case (fault)
+        FAULT_EARLY_LAST: begin
+          source.set_last(stream, (stream == 0) ? 199 : 11, 0);
+          source.set_last(stream, (stream == 0) ? 196 : 8, 1);
+          return 2;
+        end
+        FAULT_LATE_LAST: begin
+          source.set_last(stream, (stream == 0) ? 419 : 35, 0);
+          source.set_last(stream, (stream == 0) ? 420 : 36, 1);
+          return 2;
+        end
+        FAULT_MISSING_LAST: begin
+          source.set_last(stream, (stream == 0) ? strip_beats + 30 * line_beats + 19 : 23, 0);
+          return 1;
+        end
+        FAULT_MISSING_STRIP: begin
+          source.set_user(stream, strip_beats, 0, 0);
+          return 1;
+        end
+        FAULT_EXTRA_STRIP: begin
+          source.set_user(stream, strip_beats + ((stream == 0) ? 16 : 1) * line_beats, 0, 1);
+          return 1;
+        end
+        FAULT_FIRST_MISSING_STRIP: begin
+          source.set_user(stream, 0, 0, 0);
+          return 1;
+        end
+        FAULT_FINAL_MISSING_LAST: begin
+          source.set_last(stream, 2 * strip_beats - 1, 0);
+          return 1;
+        end
+        FAULT_FIRST_EXTRA_LAST: begin
+          source.set_last(stream, 0, 1);
+          return 1;
+        end
+        FAULT_INNER_FRAME_START: begin
+          source.set_user(stream, (stream == 0) ? 319 : 30, 1, 1);
+          return 0;
+        end
+        default: return 0;
+      endcase
+    endfunction
+
+    // Runs a queued frame with STATUS read all through it and once the block is idle again
+    task automatic framing_frame(int id, int wrong_beats, string name);
+      int unsigned value;
+      bit expected;
+      bit settled;
+      expected = wrong_beats > 0;
+      wait_frame_started(id, 20000);
+      while (!frame_finished(id)) begin
+        settled = framing_wrong[id] == wrong_beats && core_cycle >= framing_settle_cycle + longint'(status_window) + 4;
+        read_register(ADDRESS_STATUS, value);
+        if (settled && value[2] != expected)
+          fail($sformatf("STATUS %08h while %s runs, expected FRAMING_ERROR %0d", value, name, expected));
+      end
+      core_cycles(status_window + 4);
+      framing_settled();
+      read_framing(expected, 0, $sformatf("after %s", name));
+      if (framing_wrong[id] != wrong_beats)
+        fail($sformatf("%0d wrong beats seen in %s, %0d placed", framing_wrong[id], name, wrong_beats));
+    endtask
+
+    task automatic test_framing();
+      string stream_names[2] = '{"frame", "vector"};
+      framing_fault_t faults[9] = '{FAULT_EARLY_LAST, FAULT_LATE_LAST, FAULT_MISSING_LAST, FAULT_MISSING_STRIP,
+                                    FAULT_EXTRA_STRIP, FAULT_FIRST_MISSING_STRIP, FAULT_FINAL_MISSING_LAST,
+                                    FAULT_FIRST_EXTRA_LAST, FAULT_INNER_FRAME_START};
+      int id;
+      int wrong;
+      int unsigned value;
+      int unsigned status_value;
+      default_traffic();
+      program_frame(2, 32, 16);
+
+      start_group("framing, a frame without faults and beats discarded while idle");
+      id = queue_frame(patterns.make_frame(2, 32, 16, VECTORS_RANDOM), ORDER_FREE);
+      source.add_idle_beats(6);
+      framing_frame(id, 0, "a frame without faults");
+      while (source.frame_beats.size() > 0 || source.vector_beats.size() > 0)
+        @(core_tick);
+      core_cycles(status_window + 4);
+      read_framing(0, 0, "after beats discarded while idle");
+      end_group("framing, a frame without faults and beats discarded while idle");
+
+      // Each fault after a frame without faults, but the frame-first ones also after a faulty frame
+      for (int stream = 0; stream < 2; stream++) begin
+        start_group($sformatf("framing faults on the %s stream", stream_names[stream]));
+        foreach (faults[k]) begin
+          id = queue_frame(patterns.make_frame(2, 32, 16, VECTORS_RANDOM), ORDER_FREE);
+          wrong = place_fault(stream, faults[k]);
+          framing_frame(id, wrong, $sformatf("%s on the %s stream", faults[k].name(), stream_names[stream]));
+          if (faults[k] < FAULT_FIRST_MISSING_STRIP) begin
+            id = queue_frame(patterns.make_frame(2, 32, 16, VECTORS_SMOOTH), ORDER_FREE);
+            framing_frame(id, 0, "the frame after it");
+          end
+        end
+        end_group($sformatf("framing faults on the %s stream", stream_names[stream]));
+      end
+
+      // The rest of the cut frame carries faults too, and the block discards it while idle
+      for (int stream = 0; stream < 2; stream++) begin
+        start_group($sformatf("framing, core reset in mid-frame with the bit set from the %s stream", stream_names[stream]));
+        id = queue_frame(patterns.make_frame(2, 32, 16, VECTORS_RANDOM), ORDER_FREE);
+        source.set_user(stream, (stream == 0) ? 20 : 12, 0, 1);
+        source.set_last(0, 2 * 640 - 1, 0);
+        source.set_last(1, 47, 0);
+        wait_frame_started(id, 20000);
+        while (framing_wrong[id] == 0)
+          @(core_tick);
+        framing_settled();
+        read_framing(1, 1, "before a core reset");
+        fork
+          core_reset(64);
+          begin
+            core_cycles(12);
+            read_framing(1, 1, "in a core reset, which leaves STATUS until the next status transfer");
+          end
+        join
+        // ID first after one reset, STATUS first after the other
+        if (stream == 0) begin
+          read_register(ADDRESS_ID, value);
+          read_register(ADDRESS_STATUS, status_value);
+        end else begin
+          read_register(ADDRESS_STATUS, status_value);
+          read_register(ADDRESS_ID, value);
+        end
+        if (status_value[2] != status_value[0])
+          fail($sformatf("STATUS %08h just after a core reset is neither the old snapshot nor the reset state", status_value));
+        core_cycles(status_window + 8);
+        read_framing(0, 0, "after a core reset");
+        while (source.frame_beats.size() > 0 || source.vector_beats.size() > 0)
+          @(core_tick);
+        core_cycles(status_window + 4);
+        read_framing(0, 0, "after the cut frame's faulty beats were discarded");
+        id = queue_frame(patterns.make_frame(2, 32, 16, VECTORS_SMOOTH), ORDER_FREE);
+        framing_frame(id, 0, "the frame after a core reset");
+        end_group($sformatf("framing, core reset in mid-frame with the bit set from the %s stream", stream_names[stream]));
+      end
+
+      // A configuration reset clears STATUS, and the next status transfer brings the core's bit back
+      start_group("framing, configuration reset with the bit set in the core");
+      id = queue_frame(patterns.make_frame(2, 32, 16, VECTORS_RANDOM), ORDER_FREE);
+      source.set_user(1, 12, 0, 1);
+      wait_frame_started(id, 20000);
+      while (framing_wrong[id] == 0)
+        @(core_tick);
+      framing_settled();
+      read_framing(1, 1, "before a configuration reset");
+      fork
+        config_reset(8);
+        begin
+          config_cycles(7);
+          read_register(ADDRESS_STATUS, status_value);
+        end
+      join
+      if (status_value != 0 && status_value[2] != 1)
+        fail($sformatf("STATUS %08h just after a configuration reset is neither cleared nor the core's bit", status_value));
+      read_register(ADDRESS_ID, value);
+      config_cycles(30);
+      read_framing(1, 1, "150 ns after a configuration reset in mid-frame");
+      wait_frame_done(id, frame_cycles(2, 32));
+      core_cycles(status_window + 4);
+      read_framing(1, 0, "after the frame, idle with ENABLE cleared");
+      fork
+        config_reset(8);
+        begin
+          config_cycles(7);
+          read_register(ADDRESS_ID, value);
+        end
+      join
+      read_register(ADDRESS_STATUS, status_value);
+      if (status_value != 0 && status_value[2] != 1)
+        fail($sformatf("STATUS %08h just after a configuration reset is neither cleared nor the core's bit", status_value));
+      config_cycles(30);
+      read_framing(1, 0, "150 ns after a configuration reset while idle");
+
+      // Frame-first beats held at the ports leave the bit until the frame starts
+      expect_no_start = 1;
+      vector_pause = 1;
+      id = queue_frame(patterns.make_frame(2, 32, 16, VECTORS_SMOOTH), ORDER_FREE);
+      core_cycles(300);
+      read_framing(1, 0, "with a frame-first beat held on the frame stream alone");
+      vector_pause = 0;
+      core_cycles(300);
+      read_framing(1, 0, "with both frame-first beats held while ENABLE is 0");
+      expect_no_start = 0;
+      program_frame(2, 32, 16);
+      framing_frame(id, 0, "the frame after the configuration resets");
+      end_group("framing, configuration reset with the bit set in the core");
+
+      // Status transfers meet a frame start only at some phases, which the ports do not show, so many starts
+      // with wrong first beats follow one another after random gaps, each read from the start on
+      start_group("framing, wrong frame-first beats one frame after another");
+      program_frame(1, 32, 16);
+      for (int k = 0; k < 120; k++) begin
+        core_cycles(random_range(0, 31));
+        id = queue_frame(patterns.make_frame(1, 32, 16, VECTORS_RANDOM), ORDER_FREE);
+        wrong = place_fault(k % 2, (k % 4 < 2) ? FAULT_FIRST_EXTRA_LAST : FAULT_FIRST_MISSING_STRIP);
+        wait_frame_started(id, 20000);
+        while (!frame_finished(id)) begin
+          read_register(ADDRESS_STATUS, value);
+          if (value[0] && !value[2])
+            fail($sformatf("STATUS %08h in a frame whose first beat was wrong, after a frame with FRAMING_ERROR set", value));
+        end
+        if (framing_wrong[id] != wrong)
+          fail($sformatf("%0d wrong beats seen in frame %0d, %0d placed", framing_wrong[id], id, wrong));
+      end
+      end_group("framing, wrong frame-first beats one frame after another");
+    endtask
+
     // RUN
     task automatic run();
       errors = 0;
@@ -1473,6 +1802,11 @@ module fxe_tb;
       watchdog_hold = 0;
       last_progress_cycle = 0;
       ready_burst_left = 0;
+      counted_id[0] = -1;
+      counted_id[1] = -1;
+      framing_bit = 0;
+      framing_early = 2'b01;
+      framing_settle_cycle = 0;
       lanes = 8;
       model = new;
       patterns = new;
@@ -1493,6 +1827,7 @@ module fxe_tb;
         "reset_sweep":  cycle_limit = 600000;
         "reset_config": cycle_limit = 300000;
         "reset_both":   cycle_limit = 300000;
+        "framing":      cycle_limit = 400000;
         default: begin
           $display("unknown test %s", test_name);
           $display("BENCH FAIL");
@@ -1532,6 +1867,7 @@ module fxe_tb;
         "reset_sweep":  test_reset_sweep();
         "reset_config": test_reset_config();
         "reset_both":   test_reset_both();
+        "framing":      test_framing();
         default: ;
       endcase
 
diff --git a/tb/fxe_tb_stimulus_pkg.sv b/tb/fxe_tb_stimulus_pkg.sv
index 0e675ac..14d4443 100644
--- a/tb/fxe_tb_stimulus_pkg.sv
+++ b/tb/fxe_tb_stimulus_pkg.sv
@@ -44,11 +44,15 @@ package fxe_tb_stimulus_pkg;
     vector_beat_t vector_beats[$];
     bit           beat_order[$];      // single-queue source, 0 frame and 1 vector
     bit           random_unused_bits;
+    int           frame_first;        // queue places of the last added frame's first beats
+    int           vector_first;
 
     function void add_frame(fxe_frame frame, int id, order_t order);
       frame_beat_t  frame_beat;
       vector_beat_t vector_beat;
       bit strip_order[$];
+      frame_first = frame_beats.size();
+      vector_first = vector_beats.size();
       for (int strip = 0; strip < frame.strips; strip++) begin
         for (int y = 0; y < frame.height; y++) begin
           for (int beat = 0; beat < 20; beat++) begin
@@ -114,6 +118,40 @@ package fxe_tb_stimulus_pkg;
       end
     endfunction
 
+    // FRAMING FAULTS
+    // Beats count from the first beat of the last added frame
+    function void set_last(bit stream, int index, bit value);
+      if (stream == 0)
+        frame_beats[frame_first + index].last = value;
+      else
+        vector_beats[vector_first + index].last = value;
+    endfunction
+
+    function void set_user(bit stream, int index, int position, bit value);
+      if (stream == 0)
+        frame_beats[frame_first + index].user[position] = value;
+      else
+        vector_beats[vector_first + index].user[position] = value;
+    endfunction
+
+    // Beats for the block to discard while idle, each with tlast and tuser[0], which no position expects together
+    function void add_idle_beats(int count);
+      frame_beat_t  frame_beat;
+      vector_beat_t vector_beat;
+      for (int k = 0; k < count; k++) begin
+        frame_beat.data = {8{$urandom}};
+        frame_beat.last = 1;
+        frame_beat.user = 2'b01;
+        frame_beat.frame = 16'hffff;
+        frame_beats.push_back(frame_beat);
+        vector_beat.data = {$urandom, $urandom};
+        vector_beat.last = 1;
+        vector_beat.user = 2'b01;
+        vector_beat.frame = 16'hffff;
+        vector_beats.push_back(vector_beat);
+      end
+    endfunction
+
     function bit order_allows(bit stream);
       if (beat_order.size() == 0)
         return 0;
