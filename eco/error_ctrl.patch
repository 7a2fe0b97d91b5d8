diff -ruN a/model/nce_model.py b/model/nce_model.py
--- a/model/nce_model.py
+++ b/model/nce_model.py
@@ -1,6 +1,7 @@
 """Bit-exact reference model of the Amazonite-NCE encoder."""
 
 import struct
+from collections import deque
 
 import numpy as np
 
@@ -17,6 +18,9 @@
 F_MIN = -(1 << 24)
 F_MAX = (1 << 24) - 1
 
+# ERROR_CTRL bit
+STOP_ON_TAG_ERROR = 1
+
 
 def clamp(value, low, high):
     return max(low, min(high, value))
@@ -351,6 +355,8 @@
         self.frame_count = 0
         self.desc_error = False
         self.tag_error = False
+        self.run = True
+        self.stop_on_tag_error = False
         self.codes = []
         self.conv_passes = []
         self.frame_passes = []
@@ -364,6 +370,19 @@
         self.fill_buffer = 0
         self.pending = [[0] * ACT_WORD_BYTES for _ in range(4)]
         self.waiting_buffers = []
+        self.held_words = deque()
+
+    # Registers
+
+    def write_error_ctrl(self, value):
+        self.stop_on_tag_error = bool(value & STOP_ON_TAG_ERROR)
+
+    def read_error_ctrl(self):
+        return STOP_ON_TAG_ERROR if self.stop_on_tag_error else 0
+
+    def write_run(self, value):
+        self.run = bool(value & 1)
+        self.take_pcm()
 
     # Weight stream
 
@@ -394,6 +413,8 @@
             self.sample_time = 0
         elif tag != self.expected_tag:
             self.tag_error = True
+            if self.stop_on_tag_error:
+                self.run = False
             if tag != 0:
                 self.expected_tag = None
                 return
@@ -429,14 +450,26 @@
         return np.array(requantize_vector(accs, shift, relu), dtype=np.int8)
 
     # Frames
+    # A frame starts as soon as its buffer is complete while RUN is set. With
+    # RUN clear the buffers wait, and once both are full the framer takes no
+    # more samples, so the rest of the words are held as pcm_ready would hold
+    # them.
 
     def push_frames(self, pcm_words):
-        for data in pcm_words:
-            self.push_pcm(data)
-            while self.waiting_buffers:
-                self.run_frame(self.waiting_buffers.pop(0))
+        self.held_words.extend(pcm_words)
+        self.take_pcm()
         return self.codes
 
+    def take_pcm(self):
+        self.start_frames()
+        while self.held_words and len(self.waiting_buffers) < 2:
+            self.push_pcm(self.held_words.popleft())
+            self.start_frames()
+
+    def start_frames(self):
+        while self.run and self.waiting_buffers:
+            self.run_frame(self.waiting_buffers.pop(0))
+
     def run_frame(self, buffer):
         slot = self.frame_count % 32
         frame_codes = []
@@ -610,7 +643,7 @@
         return [int(line, 16) for line in handle if line.strip()]
 
 
-def run_case(directory):
+def run_case(directory, error_ctrl=0):
     descriptors = read_hex("%s/desc.hex" % directory)
     config = read_hex("%s/config.hex" % directory)
     codebook_beats = read_hex("%s/cb.hex" % directory)
@@ -626,6 +659,7 @@
             yield from weight_beats
 
     encoder = Encoder(descriptors, pcm_shift, stream())
+    encoder.write_error_ctrl(error_ctrl)
     encoder.push_frames(pcm)
     return encoder
 
diff -ruN a/rtl/nce_regs.sv b/rtl/nce_regs.sv
--- a/rtl/nce_regs.sv
+++ b/rtl/nce_regs.sv
@@ -52,11 +52,15 @@
     logic             low_hit;
     logic             perf_hit;
     logic             desc_hit;
+    logic             error_control_hit;
     logic             write_access;
     logic             control_write;
     logic             status_write;
     logic             enable_write;
     logic             shift_write;
+    logic             error_control_write;
+    logic             stop_on_tag_error;
+    logic             tag_error_stop;
     logic [2:0]       irq_status;
     logic [2:0]       irq_status_next;
     logic [2:0]       irq_enable;
@@ -80,28 +84,40 @@
     logic [31:0]      frame_cycles;
 
     // Address decode
-    // Low registers sit at 0x000 to 0x018, counters at 0x040 to 0x068 and
-    // descriptors at 0x100 to 0x17C.
+    // Low registers sit at 0x000 to 0x018, ERROR_CTRL at 0x024, counters at
+    // 0x040 to 0x068 and descriptors at 0x100 to 0x17C.
     assign word = request_address[11:2];
     assign low_hit = (word[9:3] == 7'd0) & (word[2:0] != 3'd7);
     assign perf_hit = (word[9:4] == 6'd1) & (word[3:0] <= 4'd10);
     assign desc_hit = word[9:5] == 5'd2;
+    assign error_control_hit = word == 10'd9;
     assign write_access = request & request_write;
     assign control_write = write_access & (word == 10'd1) & request_strobe[0];
     assign status_write = write_access & (word == 10'd3) & request_strobe[0];
     assign enable_write = write_access & (word == 10'd4) & request_strobe[0];
     assign shift_write = write_access & (word == 10'd5) & request_strobe[0];
+    assign error_control_write = write_access & error_control_hit & request_strobe[0];
 
     // Control
+    assign tag_error_stop = ev_tag_error & stop_on_tag_error;
+
     always_ff @(posedge clk) begin
         if (reset) begin
             run <= 1'b0;
             pcm_shift <= 4'd0;
             irq_enable <= 3'd0;
+            stop_on_tag_error <= 1'b0;
         end else begin
             if (control_write) begin
                 run <= request_wdata[0];
             end
+            // A tag error in the cycle of a RUN write wins.
+            if (tag_error_stop) begin
+                run <= 1'b0;
+            end
+            if (error_control_write) begin
+                stop_on_tag_error <= request_wdata[0];
+            end
             if (shift_write) begin
                 pcm_shift <= request_wdata[3:0];
             end
@@ -227,11 +243,13 @@
     assign desc_data = word[0] ? desc_word[63:32] : desc_word[31:0];
 
     always_comb begin
+        // ERROR_CTRL reads through the default arm, so that only bit 0 of the
+        // read data gets new logic.
         case ({desc_hit, perf_hit, low_hit})
             3'b001: read_data = low_data;
             3'b010: read_data = perf_data;
             3'b100: read_data = desc_data;
-            default: read_data = 32'd0;
+            default: read_data = {31'd0, error_control_hit & stop_on_tag_error};
         endcase
     end
 
@@ -245,7 +263,7 @@
 
     always_ff @(posedge answer_clk) begin
         answer_rdata <= read_data;
-        answer_error <= !(low_hit | perf_hit | desc_hit);
+        answer_error <= !(low_hit | perf_hit | desc_hit | error_control_hit);
         answer_irq <= level_next;
     end
 
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -436,6 +436,100 @@
     assert encoder.desc_error
 
 
+# ERROR_CTRL
+
+def test_error_ctrl_register():
+    encoder = conv_only_encoder(unit_taps(8), 0)
+    assert encoder.read_error_ctrl() == 0
+    encoder.write_error_ctrl(0xFFFFFFFE)
+    assert encoder.read_error_ctrl() == 0
+    encoder.write_error_ctrl(0xFFFFFFFF)
+    assert encoder.read_error_ctrl() == 1
+    encoder.write_error_ctrl(0)
+    assert encoder.read_error_ctrl() == 0
+
+
+def stop_test_words():
+    def frame_words(value):
+        return [(tag << 16) | ((value + tag) & 0xFFFF) for _ in range(320) for tag in range(4)]
+
+    # Tag 2 where tag 1 was due at sample time 100 of the second frame
+    broken = frame_words(-40)
+    broken[4 * 100 + 1] = (2 << 16) | 5
+    return frame_words(10) + broken + frame_words(20) + frame_words(30) + frame_words(-30)
+
+
+def stop_test_encoder(error_ctrl):
+    descriptor = model.make_descriptor(
+        op=model.OP_CONV, wwords=8, samples=1, nout=80, hist_base=248, tail=19)
+    table = [descriptor, model.make_descriptor(op=model.OP_END)] + [0] * 14
+    encoder = model.Encoder(table, 0, gen_cases.words_to_beats(unit_taps(8)) * 32)
+    encoder.write_error_ctrl(error_ctrl)
+    return encoder
+
+
+def test_tag_error_with_stop_clear_keeps_run():
+    encoder = stop_test_encoder(0)
+    encoder.push_frames(stop_test_words())
+    assert encoder.tag_error
+    assert encoder.run
+    assert encoder.frame_count == 4
+    assert not encoder.held_words
+
+
+def test_tag_error_with_stop_set_clears_run():
+    words = stop_test_words()
+    encoder = stop_test_encoder(1)
+    encoder.push_frames(words)
+
+    # Frame 0 ended before the error. Two buffers fill from sample time 101 of
+    # the broken frame and wait, and the framer then holds the rest.
+    assert encoder.tag_error
+    assert not encoder.run
+    assert encoder.frame_count == 1
+    assert len(encoder.waiting_buffers) == 2
+    assert len(encoder.held_words) == len(words) - 4 * (3 * 320 + 101)
+
+    # Clearing the bit does not set RUN again
+    encoder.write_error_ctrl(0)
+    encoder.push_frames([])
+    assert not encoder.run
+    assert encoder.frame_count == 1
+
+    # RUN = 1 starts the waiting frames, and the results match a run without the stop
+    encoder.write_run(1)
+    assert encoder.frame_count == 4
+    assert not encoder.held_words
+    free_running = stop_test_encoder(0)
+    free_running.push_frames(words)
+    for name in free_running.memories:
+        assert np.array_equal(encoder.memories[name], free_running.memories[name]), name
+    assert encoder.conv_passes == free_running.conv_passes
+
+
+def test_every_tag_error_clears_run():
+    words = stop_test_words()
+    encoder = stop_test_encoder(1)
+    encoder.push_frames(words[:4 * 320 + 4 * 100 + 2])
+    assert not encoder.run
+
+    # A second error after RUN is set again clears it again
+    encoder.write_run(1)
+    assert encoder.run
+    encoder.push_frames([0 << 16, 2 << 16])
+    assert not encoder.run
+    assert encoder.frame_count == 1
+
+
+def test_cases_with_stop_set():
+    for case in ("workload", "edge"):
+        directory = os.path.join(CASES, case)
+        expected = [int(line, 16) for line in open(os.path.join(directory, "codes.hex")).read().split()]
+        encoder = model.run_case(directory, error_ctrl=1)
+        assert encoder.run
+        assert encoder.codes == expected
+
+
 # Vector sets
 
 def test_cases_reproduce(tmp_path):
