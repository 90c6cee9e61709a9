--- a/model/test_model.py
+++ b/model/test_model.py
@@ -405,6 +405,53 @@
     assert receiver.demodulator.frames == []
 
 
+# OVERRUN COUNTS
+
+def impulse_block():
+    # Equal impulses half a block apart give power in every even bin and none in the odd ones, so every even
+    # bin is flagged at K = 1 and floor 0.
+    words = [0] * model.BLOCK
+    words[0] = words[model.BLOCK // 2] = model.pack_word(64, 0, 64, 0)
+    return words
+
+
+def test_lost_detections_hold_at_65535():
+    receiver = model.Receiver(model.Settings(factor=1, floor=0, engine_enable=False))
+    block = impulse_block()
+    lost = []
+    for _ in range(344):
+        receiver.append(block)
+        lost.append(receiver.counters.lost)
+    assert receiver.flag_log[0] == list(range(0, 512, 2))
+    assert [bin_number for bin_number, _ in receiver.queue] == list(range(0, 128, 2))
+    # 64 bins are queued from block 0 and suppressed by the pending mask after it; the other 192 are lost.
+    assert lost[:341] == [192 * (number + 1) for number in range(341)]
+    assert lost[341:] == [65535] * 3
+    counters = receiver.counters
+    assert (counters.blocks, counters.queued, counters.suppressed) == (344, 64, 64 * 343)
+    assert counters.skipped == 0 and counters.overrun == 0x0000_FFFF
+
+
+def test_skipped_blocks_hold_at_65535():
+    receiver = model.Receiver(model.Settings(factor=1, floor=0, engine_enable=False))
+    block = impulse_block()
+    receiver.append(block)
+    receiver.counters.skipped = 65530
+    receiver.detector_busy = True
+    skipped = []
+    for _ in range(8):
+        receiver.append(block)
+        skipped.append(receiver.counters.skipped)
+    assert skipped == [65531, 65532, 65533, 65534, 65535, 65535, 65535, 65535]
+    counters = receiver.counters
+    assert (counters.blocks, counters.queued, counters.suppressed, counters.lost) == (1, 64, 0, 192)
+    receiver.detector_busy = False
+    receiver.append(block)
+    assert (counters.blocks, counters.queued, counters.suppressed, counters.lost) == (2, 64, 64, 384)
+    assert counters.overrun == 0xFFFF_0180
+    assert len(receiver.queue) == 64
+
+
 # CASES
 
 def test_committed_cases_are_current(tmp_path):
@@ -549,5 +596,5 @@
 # REVISION
 
 def test_capability_carries_the_metal_revision():
-    assert model.METAL_REVISION == 0
-    assert [model.capability(hypotheses) for hypotheses in (1, 2, 4)] == [0x5542_0001, 0x5542_0002, 0x5542_0004]
+    assert model.METAL_REVISION == 1
+    assert [model.capability(hypotheses) for hypotheses in (1, 2, 4)] == [0x5542_0011, 0x5542_0012, 0x5542_0014]
--- a/model/unbrx_model.py
+++ b/model/unbrx_model.py
@@ -12,7 +12,8 @@
 SLOTS = 64
 WORDS_PER_CYCLE = 813.8
 IDENTITY = 0x5542
-METAL_REVISION = 0
+METAL_REVISION = 1
+OVERRUN_TOP = 0xFFFF
 
 
 # ARITHMETIC
@@ -651,6 +652,7 @@
     queued: int = 0
     suppressed: int = 0
     lost: int = 0
+    skipped: int = 0
     admission_drops: int = 0
     context_refusals: int = 0
     searches: int = 0
@@ -658,6 +660,16 @@
     searches_succeeded: int = 0
     symbols: int = 0
 
+    @property
+    def overrun(self):
+        """DETECT_OVERRUN: detections lost to a full queue in bits 15:0, blocks skipped in bits 31:16."""
+        return self.skipped << 16 | self.lost
+
+
+def count_overrun(value):
+    """One more event on an overrun count, which holds at 65,535 instead of wrapping."""
+    return min(value + 1, OVERRUN_TOP)
+
 
 def capability(hypotheses):
     return IDENTITY << 16 | METAL_REVISION << 4 | hypotheses
@@ -684,6 +696,7 @@
         self.search_slack = admission_slack(2048 * 8 // settings.hypotheses)
         self.track_slack = admission_slack(SYMBOL)
         self.detector_ahead = False
+        self.detector_busy = False
         self.held = set()
 
     @property
@@ -733,6 +746,10 @@
     def detect(self, block):
         if not self.settings.detector_enable:
             return
+        # The caller sets detector_busy for block ends that find the detector still on an earlier block.
+        if self.detector_busy:
+            self.counters.skipped = count_overrun(self.counters.skipped)
+            return
         analysis = analyse_block(self.words[block * BLOCK:(block + 1) * BLOCK],
                                  self.settings.factor, self.settings.floor)
         self.counters.blocks += 1
@@ -742,7 +759,7 @@
                 self.counters.suppressed += 1
                 self.log.append(("suppressed", block, bin_number))
             elif len(self.queue) >= QUEUE_ENTRIES:
-                self.counters.lost += 1
+                self.counters.lost = count_overrun(self.counters.lost)
             else:
                 self.queue.append((bin_number, block))
                 self.counters.queued += 1
