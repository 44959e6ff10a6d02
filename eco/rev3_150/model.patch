diff --git a/model/lough_pmx_model.py b/model/lough_pmx_model.py
index 4f7c860..365894e 100644
--- a/model/lough_pmx_model.py
+++ b/model/lough_pmx_model.py
@@ -75,7 +75,7 @@ CHANNEL_MASK = 0x05
 OFFSET = 0x08
 
 PART = 0x504D58
-REVISION = 2
+REVISION = 3
 
 STATUS_ALIGNED = 1 << 0
 STATUS_SLIP = 1 << 1
@@ -86,6 +86,17 @@ STATUS_BIST_FAIL = 1 << 4
 BENES_STRIDES = (1, 2, 4, 2, 1)
 WORD_MASK = (1 << 48) - 1
 
+# Core cycles from the elastic-buffer read to the edge-link output register
+PIPELINE_EDGES = 10
+
+
+# First output register load, and first vector read, after an edge
+# Edges are counted as in the pipeline, so the even ones are clk_half edges.
+# A datapath reset or a BIST entry or exit that takes effect at an edge acts
+# from the next load and the next read, never on a load or read at that edge.
+def next_load_edge(edge):
+    return edge + 1 if edge % 2 else edge + 2
+
 
 def time_bits(edges):
     return 44 // edges
@@ -243,6 +254,17 @@ class LoughPmx:
         self.sticky |= STATUS_FRAME_ERROR
         self.aligned = False
 
+    # Frame position check of one entry read while aligned
+    # The count is the number of beats since the last frame beat read, the
+    # frame beat of the alignment included, so a length written in traffic
+    # counts from the frames already seen. A frame beat is due when the count
+    # equals FRAME_LENGTH, and 0 turns the check off.
+    def frame_check(self, frame, count):
+        if self.frame_length and bool(frame) != (count == self.frame_length):
+            self.flag_frame_error()
+            return False
+        return True
+
     # Registers
     def write_register(self, address, value):
         address &= 0xFF
diff --git a/model/test_lough_pmx_model.py b/model/test_lough_pmx_model.py
index 1040595..cf39c4a 100644
--- a/model/test_lough_pmx_model.py
+++ b/model/test_lough_pmx_model.py
@@ -22,6 +22,8 @@ from lough_pmx_model import (
     RZ,
     SBC,
     STATUS,
+    STATUS_ALIGNED,
+    STATUS_FRAME_ERROR,
     STROBE_HIGH,
     STROBE_LOW,
     X1,
@@ -32,6 +34,7 @@ from lough_pmx_model import (
     benes_route,
     decode_timing_set,
     format_actions,
+    next_load_edge,
     pack_vector,
     slot_names,
     timing_set,
@@ -250,6 +253,11 @@ def test_datapath_reset():
     assert run(model, "KK") == ["Z-", "1-"] + ["Z-"] * 6
 
 
+def test_reset_edges_act_from_the_next_load():
+    print("a change at a clk_half edge misses the load at that edge")
+    assert [next_load_edge(edge) for edge in range(-3, 5)] == [-2, 0, 0, 2, 2, 4, 4, 6]
+
+
 def test_run_bist_clears_memories():
     model = make_model({0: timing_set(NRZ, TIMES)})
     assert run(model, "1") == ["1-"] + ["Z-"] * 7
@@ -262,10 +270,10 @@ def test_run_bist_clears_memories():
 # Registers and memories
 def test_registers():
     model = LoughPmx()
-    assert model.read_register(ID) == 0x504D5824
-    assert LoughPmx(3).read_register(ID) == 0x504D5823
+    assert model.read_register(ID) == 0x504D5834
+    assert LoughPmx(3).read_register(ID) == 0x504D5833
     model.write_register(ID, 0)
-    assert model.read_register(ID) == 0x504D5824
+    assert model.read_register(ID) == 0x504D5834
 
     print("write all ones to every address")
     for address in range(256):
@@ -296,6 +304,71 @@ def test_status_bits():
     assert model.read_register(STATUS) == 0x19
 
 
+# Frame position check
+def frames_until_error(model, frames, counts):
+    for beat, (frame, count) in enumerate(zip(frames, counts)):
+        if not model.frame_check(frame, count):
+            return beat
+    return None
+
+
+def test_frame_check_constant_length():
+    model = LoughPmx()
+    model.aligned = True
+    model.write_register(FRAME_LENGTH, 16)
+    frames = [beat % 16 == 0 for beat in range(1, 100)]
+    counts = [(beat - 1) % 16 + 1 for beat in range(1, 100)]
+    assert frames_until_error(model, frames, counts) is None
+    print("a frame beat one beat early fails at that beat")
+    assert not model.frame_check(True, 15)
+    assert model.read_register(STATUS) == STATUS_FRAME_ERROR
+    print("a missing frame beat fails where it is due")
+    model = LoughPmx()
+    model.write_register(FRAME_LENGTH, 16)
+    assert not model.frame_check(False, 16)
+
+
+def test_frame_check_off():
+    model = LoughPmx()
+    for count in range(1, 40):
+        assert model.frame_check(count % 7 == 0, count)
+    assert model.read_register(STATUS) == 0
+
+
+@pytest.mark.parametrize("spacing", [8, 16, 24, 48])
+def test_frame_length_written_in_traffic(spacing):
+    model = LoughPmx()
+    model.aligned = True
+    print("frames every %d beats, the check off, then the matching length written after several frames" % spacing)
+    for beat in range(1, 20 * spacing):
+        count = (beat - 1) % spacing + 1
+        if beat == 12 * spacing + spacing // 2:
+            model.write_register(FRAME_LENGTH, spacing)
+        assert model.frame_check(count == spacing, count)
+    assert model.read_register(STATUS) == STATUS_ALIGNED
+
+
+def test_frame_length_mismatch_in_traffic():
+    print("a longer length fails at the next frame beat")
+    model = LoughPmx()
+    model.write_register(FRAME_LENGTH, 16)
+    assert model.frame_check(True, 16)
+    model.write_register(FRAME_LENGTH, 24)
+    assert all(model.frame_check(False, count) for count in range(1, 16))
+    assert not model.frame_check(True, 16)
+    print("a shorter length fails where it is due, before the next frame beat")
+    model = LoughPmx()
+    model.write_register(FRAME_LENGTH, 16)
+    model.write_register(FRAME_LENGTH, 12)
+    assert all(model.frame_check(False, count) for count in range(1, 12))
+    assert not model.frame_check(False, 12)
+    print("a length already passed fails at the next frame beat")
+    model = LoughPmx()
+    model.write_register(FRAME_LENGTH, 12)
+    assert model.frame_check(False, 14)
+    assert not model.frame_check(True, 16)
+
+
 def test_sram():
     model = LoughPmx()
     model.write_sram(3, 200, (1 << 50) - 1)
@@ -311,7 +384,7 @@ def test_sram():
 def test_id_fields():
     value = LoughPmx().read_register(ID)
     assert value >> 8 == 0x504D58
-    assert value >> 4 & 0xF == 2
+    assert value >> 4 & 0xF == 3
     assert value & 0xF == 4
 
 
