--- a/model/lough_pmx_model.py
+++ b/model/lough_pmx_model.py
@@ -75,7 +75,7 @@
 OFFSET = 0x08
 
 PART = 0x504D58
-REVISION = 1
+REVISION = 2
 
 STATUS_ALIGNED = 1 << 0
 STATUS_SLIP = 1 << 1
@@ -355,7 +355,9 @@
             if drives:
                 drive = DRIVE_CODES[drives[-1]]
             strobe = STROBE_CODES[strobes[-1]] if strobes else 0
-            if len(strobes) > 1:
+
+            # Count a collision only where this beat's load leaves the nibble unmasked
+            if len(strobes) > 1 and not self.channel_mask >> channel & 1:
                 self.sticky |= 1 << (8 + channel)
             end_drive[channel] = drive
             value |= (strobe << 2 | drive) << (4 * channel)
@@ -365,8 +367,8 @@
         return value & ~self.mask_nibbles()
 
     # Mask at the output register
-    # Only the load sees the mask, so the merge state above is kept and a
-    # cleared bit shows the held drive state again from the next beat.
+    # The merge state above is kept under the mask, so a cleared bit shows the
+    # held drive state again from the next beat.
     def mask_nibbles(self):
         nibbles = 0
         for channel in range(8):
--- a/model/test_lough_pmx_model.py
+++ b/model/test_lough_pmx_model.py
@@ -262,10 +262,10 @@
 # Registers and memories
 def test_registers():
     model = LoughPmx()
-    assert model.read_register(ID) == 0x504D5814
-    assert LoughPmx(3).read_register(ID) == 0x504D5813
+    assert model.read_register(ID) == 0x504D5824
+    assert LoughPmx(3).read_register(ID) == 0x504D5823
     model.write_register(ID, 0)
-    assert model.read_register(ID) == 0x504D5814
+    assert model.read_register(ID) == 0x504D5824
 
     print("write all ones to every address")
     for address in range(256):
@@ -311,7 +311,7 @@
 def test_id_fields():
     value = LoughPmx().read_register(ID)
     assert value >> 8 == 0x504D58
-    assert value >> 4 & 0xF == 1
+    assert value >> 4 & 0xF == 2
     assert value & 0xF == 4
 
 
@@ -350,11 +350,17 @@
     assert run(model, "KKKKKKKK") == ["1-", "1-"] + ["Z-"] * 6
 
 
-def test_masked_channel_sets_collision():
+def test_masked_channel_drops_collision():
     model = make_model({0: timing_set(NRZ, [0, 1900]), 1: timing_set(NRZ, [0, 0])}, {0: 300})
     model.write_register(CHANNEL_MASK, 0x01)
     assert run(model, "H", 0) == ["Z-"] * 8
     assert run(model, "L", 1) == ["Z-"] * 8
+    assert model.read_register(STATUS) == 0
+    print("clearing the mask brings back no collision, and the next one counts")
+    model.write_register(CHANNEL_MASK, 0)
+    assert model.read_register(STATUS) == 0
+    assert run(model, "H", 0) == ["Z-"] * 8
+    assert run(model, "L", 1) == ["ZL"] + ["Z-"] * 7
     assert model.read_register(STATUS) == 1 << 8
 
 
@@ -384,3 +390,74 @@
     assert run(model, None) == ["1-", "1-", "Z-", "1-"] + ["Z-"] * 4
     model.write_register(CHANNEL_MASK, 0)
     assert run(model, None) == ["1-"] * 4 + ["Z-"] * 4
+
+
+# Collisions under the mask
+COLLISION_WORDS = {20: timing_set(NRZ, [0, 1900]), 21: timing_set(NRZ, [0, 100]),
+                   22: [timing_set(NRZ, [0, 1900]), timing_set(NRZ, [0, 100])] * 4}
+COLLISION_OFFSETS = {channel: 300 for channel in range(8)}
+
+
+@pytest.mark.parametrize("mode", [X2, X4])
+def test_collision_follows_owner_mask(mode):
+    model = make_model(COLLISION_WORDS, COLLISION_OFFSETS, mode)
+    print(f"mode {mode}: strobes of channels 0 and 4 overrun into the slots of channels 1 and 5")
+    assert run(model, "HLKKHLKK", 22) == ["Z-", "ZL", "Z-", "Z-", "Z-", "ZL", "Z-", "Z-"]
+    assert model.read_register(STATUS) == 0x22 << 8
+    model.write_register(STATUS, 0xFF00)
+
+    print("masking the overrunning channel keeps the collision, masking the owner drops it")
+    model.write_register(CHANNEL_MASK, 0x21)
+    assert run(model, "HLKKHLKK", 22) == ["Z-", "ZL", "Z-", "Z-", "Z-", "Z-", "Z-", "Z-"]
+    assert model.read_register(STATUS) == 0x02 << 8
+
+
+def test_mask_boundary_in_beats():
+    model = make_model(COLLISION_WORDS, COLLISION_OFFSETS)
+    model.write_register(CHANNEL_MASK, 0x04)
+    assert run(model, "KKHHKKKK", 20) == ["Z-"] * 8
+    print("x1 mask of channel 3 set and channel 2 cleared for the beat that collides")
+    model.write_register(CHANNEL_MASK, 0x08)
+    assert run(model, "KKLLKKKK", 21) == ["Z-", "Z-", "ZL", "Z-"] + ["Z-"] * 4
+    assert model.read_register(STATUS) == 0x04 << 8
+    model.write_register(STATUS, 0xFF00)
+
+    print("the same write one beat later leaves the colliding beat under the old mask")
+    model.write_register(CHANNEL_MASK, 0x04)
+    assert run(model, "KKHHKKKK", 20) == ["Z-"] * 8
+    assert run(model, "KKLLKKKK", 21) == ["Z-", "Z-", "Z-", "ZL"] + ["Z-"] * 4
+    model.write_register(CHANNEL_MASK, 0x08)
+    assert run(model, "KKKKKKKK", 0) == ["Z-", "Z-", "Z-", "Z-"] + ["Z-"] * 4
+    assert model.read_register(STATUS) == 0x08 << 8
+
+
+def test_mask_write_keeps_set_collisions():
+    model = make_model(COLLISION_WORDS, COLLISION_OFFSETS, X2)
+    run(model, "HLKKHLKK", 22)
+    assert model.read_register(STATUS) == 0x22 << 8
+    model.write_register(CHANNEL_MASK, 0xFF)
+    assert model.read_register(STATUS) == 0x22 << 8
+    model.write_register(CHANNEL_MASK, 0)
+    assert model.read_register(STATUS) == 0x22 << 8
+    model.write_register(STATUS, 0x0200)
+    assert model.read_register(STATUS) == 0x20 << 8
+
+
+def test_status_clear_meets_collisions():
+    model = make_model(COLLISION_WORDS, COLLISION_OFFSETS, X2)
+    run(model, "HLKKHLKK", 22)
+    model.write_register(CHANNEL_MASK, 0x02)
+    print("a clearing write in the beat of a collision leaves only the unmasked bit set")
+    model.write_register(STATUS, 0xFF00)
+    run(model, "HLKKHLKK", 22)
+    assert model.read_register(STATUS) == 0x20 << 8
+
+
+def test_datapath_hold_drops_collisions():
+    model = make_model(COLLISION_WORDS, COLLISION_OFFSETS, X4)
+    model.write_register(CONTROL, X4 | 1 << 9)
+    assert model.beat(pack_vector("HLHLHLHL", 22)) == 0
+    model.write_register(CONTROL, X4)
+    assert model.read_register(STATUS) == 0
+    assert run(model, "HLHLHLHL", 22) == ["Z-", "ZL"] * 4
+    assert model.read_register(STATUS) == 0xAA << 8
