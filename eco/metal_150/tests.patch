--- a/tests/cases/generate_scenarios.py
+++ b/tests/cases/generate_scenarios.py
@@ -25,7 +25,7 @@
 SPI_TAIL = 40.0
 
 # Registers
-ID_VALUE = 0x504D5814
+ID_VALUE = 0x504D5824
 ALIGNED = STATUS_ALIGNED
 SLIP = STATUS_SLIP
 FRAME_ERROR = STATUS_FRAME_ERROR
@@ -55,6 +55,7 @@
 OP_TAIL = 0x13
 OP_RAW = 0x14
 OP_BIST_PULSE = 0x15
+OP_WRITE_AT = 0x16
 
 # Expected-tape tags, shared with the bench
 TAG_END = 0x00
@@ -103,6 +104,13 @@
 OFFSET_LATTICE = [0, 512, 1024, 1536]
 LINK_LATENCY = 3 * BEAT
 
+# Time from the play of a pattern beat to the output load that carries it, and
+# the lead of a timed write's first SCK edge over its request edge
+# The run mask measures 5 beats. Taking a beat less plans each timed write with
+# room to spare, and a write that the bench cannot start in time fails the run.
+LOAD_DELAY = 4 * BEAT
+WRITE_LEAD = SPI_LEAD + SCK * 47
+
 
 class Run:
     def __init__(self, name, seed, phase_ns, watchdog_us):
@@ -126,6 +134,8 @@
         self.previous_index = None
         self.held_fillers = set()
         self.coverage = set()
+        self.marker_index = None
+        self.marker_entry = None
         self.command(OP_WATCHDOG, int(watchdog_us * 1000))
         self.command(OP_PAT_STEP, int(phase_ns * 1000))
 
@@ -172,6 +182,26 @@
             self.model.write_register(address, value)
         return request
 
+    # Register write whose request edge the bench times from a planned output load
+    # The load is that of tape entry index, which must not be pushed yet. With
+    # capture set, the reference is the capture of that entry instead.
+    def write_at(self, address, value, index, half_periods=9, capture=False):
+        assert len(self.tape) <= index, "%s: timed write for tape %d already sent" % (self.name, index)
+        if capture:
+            reference = index * BEAT + BEAT / 2
+            field = index
+        else:
+            assert self.comparing and self.marker_index is not None, "%s: timed write outside a segment" % self.name
+            reference = index * BEAT + LOAD_DELAY
+            field = index - self.marker_index
+        request = reference - half_periods * CLK / 2
+        assert self.now() + 2 * BEAT < request - WRITE_LEAD, "%s: timed write at tape %d comes too late" % (self.name, index)
+        entry = 0 if capture else self.marker_entry
+        self.commands.append((OP_WRITE_AT, int(capture) << 48 | half_periods << 40 | address << 32 | field, entry << 32 | value))
+        if address == CONTROL:
+            self.control = value
+        self.cursor = (0, request + SPI_TAIL)
+
     def read_register(self, address, value, mask=0xFFFFFFFF):
         self.command(OP_READ_REG, address, (mask << 32) | (value & mask), self.spi_time(56))
 
@@ -291,6 +321,7 @@
             self.expected.append((TAG_ALLOW, value))
         self.held_fillers = set()
         self.comparing = True
+        self.marker_index = len(self.tape)
         self.tape.append((self.frames and len(self.tape) % 16 == self.frame_phase, MARKER, False))
         self.expect_marker()
 
@@ -299,6 +330,7 @@
         out = self.model.beat(MARKER)
         nibbles = {out >> (4 * channel) & 0xF for channel in range(8) if not self.model.channel_mask >> channel & 1}
         assert nibbles == {1, 2}, "%s: marker gives %08x" % (self.name, out)
+        self.marker_entry = len(self.expected)
         self.expected.append((TAG_MARKER, out))
 
     def end(self):
@@ -1064,6 +1096,11 @@
         run.window(run.window_vectors(), lambda model: model.write_register(CONTROL, control | 0x200))
         run.command(OP_DELAY, 100000, 0, 100.0)
         run.command(OP_CHECK_PINS, 0)
+
+        # Write the mask during the March, which the edge link shows only after the exit
+        mask = (0x21, 0x84)[attempt]
+        run.write_register(CHANNEL_MASK, mask)
+        run.read_register(CHANNEL_MASK, mask)
         run.command(OP_WAIT_BIST, 2700, 2560)
         run.read_register(STATUS, BIST_DONE, BIST_DONE | BIST_FAIL)
 
@@ -1095,6 +1132,7 @@
         run.command(OP_CHECK_PINS, 1)
         run.read_sram(3, 2, word)
         run.read_sram(4, 1, 0)
+        run.read_register(CHANNEL_MASK, mask)
         run.traffic(120)
     run.end()
     run.sync()
@@ -1212,7 +1250,7 @@
     run.sync()
     run.check_status(ALIGNED)
 
-    # Collide strobes in a masked channel in x1
+    # Collide strobes in channel 6 in x1, masked and then not
     channel = 6
     run.at_next()
     run.write_register(BENES, 0)
@@ -1222,19 +1260,24 @@
         run.write_sram(other, 20, timing_word(NRZ, first))
         run.write_sram(other, 21, timing_word(NRZ, second))
     run.write_register(OFFSET + channel, 300)
-    run.write_register(CHANNEL_MASK, 1 << channel)
     run.clear_status()
-    run.hold_until_commands_done()
-    run.begin()
-    for _ in range(20):
-        for index, strobe in ((20, 3), (21, 2)):
-            symbols = [run.rng.randrange(2) for _ in range(8)]
-            symbols[channel] = strobe
-            run.push(pack(symbols, index))
-    run.end()
-    run.sync()
-    assert run.model.read_register(STATUS) >> 8 == 1 << channel, "mask: collision bits %04x" % run.model.read_register(STATUS)
-    run.check_status(ALIGNED)
+    for value in (1 << channel, 0):
+        run.write_register(CHANNEL_MASK, value)
+        run.hold_until_commands_done()
+        run.begin()
+        for _ in range(20):
+            for index, strobe in ((20, 3), (21, 2)):
+                symbols = [run.rng.randrange(2) for _ in range(8)]
+                symbols[channel] = strobe
+                run.push(pack(symbols, index))
+        run.end()
+        run.sync()
+        bits = 0 if value else 1 << channel
+        assert run.model.read_register(STATUS) >> 8 == bits, "mask: collision bits %04x" % run.model.read_register(STATUS)
+        run.check_status(ALIGNED)
+        run.read_register(CHANNEL_MASK, value)
+        run.at_next()
+    run.write_register(CHANNEL_MASK, 1 << channel)
 
     # Datapath reset in traffic, with the mask kept and written while it is held
     run.at_next()
@@ -1342,10 +1385,302 @@
     run.sync()
     run.check_status(ALIGNED)
     run.read_register(ID, ID_VALUE)
+    for mode, channels in ((0, (2, 3)), (1, (1, 5)), (2, (3, 7))):
+        mask_boundary(run, mode, channels)
+    status_clear_collisions(run)
+    collision_resets(run)
     run.finish()
     return run
 
 
+# Timing sets of the collision sections
+# With every offset at 300, the strobe of OVERRUN_SET at 1900 lands at 152 in
+# the next slot of the lane, and that of OWN_SET at 400 in its own slot.
+# PAIR_SET gives the even channels the first word and the odd channels the second.
+COLLISION_OFFSET = 300
+OVERRUN_SET = 20
+OWN_SET = 21
+PAIR_SET = 22
+OVERRUN_WORD = timing_word(NRZ, [0, 1900])
+OWN_WORD = timing_word(NRZ, [0, 100])
+
+
+def load_collision_sets(run, mode):
+    run.write_register(BENES, 0)
+    run.write_register(CONTROL, mode)
+    for channel in range(8):
+        run.write_register(OFFSET + channel, COLLISION_OFFSET)
+        if run.model.read_sram(channel, PAIR_SET) == 0:
+            run.write_sram(channel, OVERRUN_SET, OVERRUN_WORD)
+            run.write_sram(channel, OWN_SET, OWN_WORD)
+            run.write_sram(channel, PAIR_SET, OWN_WORD if channel % 2 else OVERRUN_WORD)
+
+
+# Vectors whose last beat collides in the given channels
+# In x1 a strobe overruns into its own channel's next slot, so a collision takes
+# two beats. In x2 and x4 the strobe of an even channel overruns into the slot
+# of the odd channel above it in the same beat.
+def collision_vectors(run, mode, channels):
+    if mode == 0:
+        first = [run.rng.randrange(2) for _ in range(8)]
+        second = [run.rng.randrange(2) for _ in range(8)]
+        for channel in channels:
+            first[channel] = 3
+            second[channel] = 2
+        return [pack(first, OVERRUN_SET), pack(second, OWN_SET)]
+    symbols = [run.rng.randrange(2) for _ in range(8)]
+    for channel in channels:
+        assert channel % 2, "collision in an even channel of a lane"
+        symbols[channel - 1] = 3
+        symbols[channel] = 2
+    return [pack(symbols, PAIR_SET)]
+
+
+# Push vectors up to an index, with planned vectors at some indexes and a
+# change of the model before others
+def push_planned(run, end, vectors=None, changes=None, filler=None):
+    vectors = vectors or {}
+    changes = changes or {}
+    while len(run.tape) < end:
+        index = len(run.tape)
+        if index in changes:
+            changes[index]()
+        if index in vectors:
+            run.push(vectors[index])
+        elif filler is not None:
+            run.push(filler(index))
+        else:
+            run.push(run.neutral_vector())
+
+
+# First tape entry whose load a timed write can aim at
+# The bench times the write from the marker's load, which it sees up to 14 beats
+# after the marker is played, as the elastic buffer holds up to 8 entries.
+def first_timed_index(run, half_periods):
+    lead = (WRITE_LEAD + half_periods * CLK / 2) / BEAT
+    by_commands = (run.now() + 6 * BEAT - LOAD_DELAY) / BEAT + lead
+    by_marker = run.marker_index + 14 + lead
+    return int(max(by_commands, by_marker)) + 1
+
+
+def read_collisions(run):
+    run.read_register(STATUS, run.model.read_register(STATUS) & 0xFF00, 0xFF00)
+
+
+# Mask writes at the collision boundary
+# Each write sets the bit of one colliding channel and clears that of the other,
+# with its first load a beat before the colliding beat, at it or a beat after it.
+# In x2 and x4 the write also masks the overrunning channel of the other lane,
+# which must not hide that lane's collision.
+def mask_boundary(run, mode, channels):
+    first, second = channels
+    masks = [1 << first, 1 << second]
+    if mode:
+        masks = [1 << first | 1 << (second - 1), 1 << second | 1 << (first - 1)]
+    run.end()
+    run.at_next()
+    if mode:
+        run.write_register(CONTROL, mode)
+    else:
+        load_collision_sets(run, mode)
+    run.write_register(CHANNEL_MASK, masks[1])
+    run.clear_status()
+    for trial, shift in enumerate((-1, 0, 1)):
+        value = masks[trial % 2]
+        half_periods = 9 if (trial + mode) % 2 == 0 else 11
+        run.hold_until_commands_done()
+        run.begin()
+        load = first_timed_index(run, half_periods)
+        run.write_at(CHANNEL_MASK, value, load, half_periods)
+        vectors = collision_vectors(run, mode, channels)
+        collide = load - shift
+        planned = {collide - len(vectors) + 1 + k: vector for k, vector in enumerate(vectors)}
+        change = {load: lambda value=value: run.model.write_register(CHANNEL_MASK, value)}
+        push_planned(run, collide + 4, planned, change)
+        run.end()
+
+        # Expect the bit of the channel masked for the colliding beat to stay clear
+        newly_masked, formerly_masked = (first, second) if trial % 2 == 0 else (second, first)
+        masked = newly_masked if shift < 1 else formerly_masked
+        bits = run.model.read_register(STATUS) >> 8
+        assert bits == (1 << first | 1 << second) & ~(1 << masked), "mask: boundary collision bits %02x" % bits
+        print("mask: x%d write of %02x loads %+d beats from the collision, collision bits %02x" % (
+            1 << mode, value, shift, bits))
+        run.hold_until_commands_done()
+        read_collisions(run)
+        run.read_register(CHANNEL_MASK, value)
+        run.clear_status()
+        read_collisions(run)
+
+
+# Clear the collision bits in the cycle of a masked and an unmasked collision
+def status_clear_collisions(run):
+    run.end()
+    run.at_next()
+    run.write_register(CONTROL, 1)
+    run.write_register(CHANNEL_MASK, 0)
+    run.hold_until_commands_done()
+    run.begin()
+    for vector in collision_vectors(run, 1, (1, 5)):
+        run.push(vector)
+    run.fill(4)
+    run.end()
+    run.hold_until_commands_done()
+    read_collisions(run)
+
+    # Keep both bits set across a mask write, then clear them as channel 1 collides under the mask
+    run.write_register(CHANNEL_MASK, 0x02)
+    read_collisions(run)
+    run.hold_until_commands_done()
+    run.begin()
+    collide = first_timed_index(run, 9)
+    run.write_at(STATUS, 0xFF00, collide, 9)
+    planned = {collide: collision_vectors(run, 1, (1, 5))[0]}
+    change = {collide: lambda: run.model.write_register(STATUS, 0xFF00)}
+    push_planned(run, collide + 4, planned, change)
+    run.end()
+    assert run.model.read_register(STATUS) >> 8 == 0x20
+    run.hold_until_commands_done()
+    read_collisions(run)
+    run.clear_status()
+
+
+# Collision traffic of x2, with channels 1 and 5 colliding in every other beat
+def collision_traffic(run, index, channels=(1, 5)):
+    return collision_vectors(run, 1, channels)[0] if index % 2 else run.neutral_vector()
+
+
+# Each reset alone in x2 traffic whose channel 1 collides under the mask, with
+# channel 5 colliding unmasked
+def collision_resets(run):
+    run.end()
+    run.at_next()
+    run.write_register(CHANNEL_MASK, 0x03)
+    run.clear_status()
+    control = 1
+
+    # Datapath reset with collisions in flight, only masked ones in the beats
+    # whose loads it zeroes first
+    run.hold_until_commands_done()
+    run.begin()
+    held = first_timed_index(run, 9)
+    run.write_at(CONTROL, control | 0x200, held, 9)
+    masked_only = {index: collision_vectors(run, 1, (1,))[0] for index in range(held - 2, held + 6)}
+    change = {held: lambda: run.model.write_register(CONTROL, control | 0x200)}
+    push_planned(run, held + 1, masked_only, change, lambda index: collision_traffic(run, index))
+    run.read_register(CONTROL, control | 0x200)
+    read_collisions(run)
+    run.clear_status()
+    push_planned(run, held + 6, masked_only, filler=lambda index: collision_traffic(run, index))
+
+    # Release it, and collide only in the first vector read after the release
+    push_planned(run, run.after_commands(2), filler=lambda index: collision_traffic(run, index))
+    released = first_timed_index(run, 9)
+    run.write_at(CONTROL, control, released, 9)
+    change = {released + 5: lambda: run.model.write_register(CONTROL, control)}
+    push_planned(run, released + 5, filler=lambda index: collision_traffic(run, index))
+    push_planned(run, released + 10, {released + 5: collision_vectors(run, 1, (1, 5))[0]}, change)
+    run.end()
+    assert run.model.read_register(STATUS) >> 8 == 0x20
+    run.hold_until_commands_done()
+    read_collisions(run)
+    run.clear_status()
+
+    # Link reset with collisions in flight, then a frame at the earliest time
+    # after the release that collides in its first vector
+    # No frame is sent from a little before the reset to that one, so that no
+    # earlier frame can align the receiver.
+    run.hold_until_commands_done()
+    run.begin()
+    stop = first_timed_index(run, 9)
+    run.write_at(CONTROL, control | 0x100, stop, 9)
+
+    def frames_off():
+        run.frames = False
+
+    def link_down():
+        run.link = "down"
+
+    masked_only = {index: collision_vectors(run, 1, (1,))[0] for index in range(stop - 2, stop + 6)}
+    changes = {stop - 16: frames_off, stop + 5: link_down}
+    push_planned(run, stop + 1, masked_only, changes, lambda index: collision_traffic(run, index))
+    run.read_register(STATUS, run.model.read_register(STATUS) & 0xFF00, 0xFF01)
+    run.clear_status()
+    push_planned(run, stop + 8, masked_only, changes, lambda index: collision_traffic(run, index))
+    push_planned(run, run.after_commands(2), filler=lambda index: collision_traffic(run, index))
+    frame = int((run.now() + 6 * BEAT + WRITE_LEAD + 25 * CLK / 2) / BEAT) + 1
+    run.write_at(CONTROL, control, frame, 25, capture=True)
+    push_planned(run, frame, filler=lambda index: collision_traffic(run, index))
+    run.link = "up"
+    run.frames = True
+    run.frame_phase = frame % 16
+    run.push(collision_vectors(run, 1, (1, 5))[0], frame=True)
+    push_planned(run, frame + 8)
+    run.end()
+    assert run.model.read_register(STATUS) >> 8 == 0x20
+    run.hold_until_commands_done()
+    run.read_register(STATUS, 0x2000 | ALIGNED, 0xFF01)
+    run.clear_status()
+
+    # Chip select raised one SCK edge before the request edge of a mask write
+    # that would have shown channel 1, and a read in the next frame
+    run.hold_until_commands_done()
+    run.begin()
+    push_planned(run, len(run.tape) + 20, filler=lambda index: collision_traffic(run, index))
+    run.at_next()
+    run.cut(0, 0, CHANNEL_MASK, 0, 47, True)
+    run.read_register(CHANNEL_MASK, 0x03)
+    read_collisions(run)
+    push_planned(run, run.after_commands(10), filler=lambda index: collision_traffic(run, index))
+    run.end()
+    run.hold_until_commands_done()
+    read_collisions(run)
+    run.clear_status()
+
+    # Chip reset in masked collision traffic, and the collision bits read at the earliest time
+    # Every other channel drives high, so the edge link shows the masked filler.
+    masked_collision = pack([3, 2] + [1] * 6, PAIR_SET)
+    push_planned(run, run.after_commands(), filler=lambda index: masked_collision)
+    run.at(len(run.tape))
+    width = 7 * BEAT
+    run.command(OP_RESET, int(width * 1000), 0, width)
+    run.command(OP_DELAY, 100000, 0, 100.0)
+    push_planned(run, run.cursor[0] + 7, filler=lambda index: masked_collision)
+    held = run.masked(FILLER_OUT)
+    run.model = fresh_after_reset(run.model)
+    run.read_register(STATUS, 0, 0xFF06)
+    run.read_register(CHANNEL_MASK, 0)
+    frame = run.cursor[0] + 10
+    run.link = "down"
+    run.frames = False
+    while len(run.tape) < frame:
+        run.push(pack([3] * 8, FILLER_INDEX))
+    run.expected.append((TAG_ALLOW, FILLER_OUT))
+    run.expected.append((TAG_ALLOW, 0))
+    run.expected.append((TAG_ALLOW, held))
+    run.comparing = True
+    run.link = "up"
+    run.frames = True
+    run.frame_phase = frame % 16
+    run.marker_index = len(run.tape)
+    run.tape.append((True, MARKER, False))
+    run.expect_marker()
+    run.traffic(40)
+    run.end()
+
+    # Find the mask cleared, so that channel 1 counts again
+    run.at_next()
+    load_collision_sets(run, 1)
+    run.hold_until_commands_done()
+    run.begin()
+    push_planned(run, len(run.tape) + 8, filler=lambda index: collision_traffic(run, index))
+    run.end()
+    assert run.model.read_register(STATUS) >> 8 == 0x22
+    run.hold_until_commands_done()
+    read_collisions(run)
+    run.read_register(ID, ID_VALUE)
+
+
 RUNS = {
     "workload": workload,
     "x1": lambda: traffic_run("x1", 0, 13, 2.9),
