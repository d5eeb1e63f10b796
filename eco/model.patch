diff --git a/model/gen_cases.py b/model/gen_cases.py
index 7120234..575f64d 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -25,6 +25,9 @@ class Stream:
         self.pages = []
         self.injections = []
         self.phase_number = 0
+        self.clear_losses = set()
+        self.open_flags = set()
+        self.open_lanes = set()
 
     def add(self, vector, kind, value):
         self.packets.append(vector)
@@ -32,6 +35,9 @@ class Stream:
 
     def send(self, vector):
         kind, value = self.unit.receive(vector)
+        if kind == m.KIND_COUNT_CLEAR and value & 1:
+            self.open_flags = set(self.clear_losses)
+            self.clear_losses = set()
         if kind == m.KIND_SWAP:
             value = len(self.maps)
             self.maps.append([row[:] for row in self.unit.active])
@@ -64,15 +70,32 @@ class Stream:
         self.injections.append((self.phase_number + 1, lane, count, code))
         self.unit.header_errors[lane] = m.saturate(self.unit.header_errors[lane] + count)
 
+    def dropout(self, lane):
+        """Three frames without a header: three errors and a loss of alignment."""
+        self.inject(lane, 3, LOSS_DROPOUT)
+        self.unit.lose(lane)
+
+    def loss_at_clear(self, lane, offset):
+        """A loss that the bench places offset cycles after the next lane clear
+        packet's slot 127, so the clear may or may not remove its flag."""
+        self.injections.append((self.phase_number + 1, lane, offset + SWEEP_BIAS, LOSS_AT_CLEAR))
+        self.clear_losses.add(lane)
+        self.open_lanes.add(lane)
+
     def expected_page(self, page):
         unit = self.unit
         if page == 0:
             value = m.status_page_zero([1] * m.LANES, unit.valid, 0, unit.ref_lane, True,
-                                       unit.accepted, unit.crc_errors, unit.rejected)
+                                       unit.accepted, unit.crc_errors, unit.rejected, unit.lost)
             mask = ((1 << m.SLOTS) - 1) & ~m.STATUS_BANK_MASK
+            mask &= ~m.lane_flag_mask(m.ALIGNED_SLOT, self.open_lanes)
+            mask &= ~m.lane_flag_mask(m.LOST_SLOT, self.open_flags)
         else:
             value = m.status_page_lanes(page, unit.slips, unit.header_errors)
             mask = (1 << m.SLOTS) - 1
+            for lane in self.open_lanes:
+                if lane // 8 == page - 1:
+                    mask &= ~m.put_field(0, 16 * (lane % 8) + 8, 8, 0xFF)
         self.pages.append((value, mask))
         return len(self.pages) - 1
 
@@ -102,12 +125,22 @@ ERROR_CONFIG_TYPE = 4
 ERROR_SEQUENCE = 5
 ERROR_IDLE_NONE = 6
 ERROR_IDLE_LONG = 7
+LOSS_DROPOUT = 10
+LOSS_AT_CLEAR = 11
+SWEEP_BIAS = 16
 
 # Pairs of each kind in turn, then sequence flips counting three errors
 ERROR_KINDS = (ERROR_SYNC, ERROR_RESERVED, ERROR_STATUS_TYPE, ERROR_CONFIG_TYPE,
                ERROR_IDLE_NONE, ERROR_IDLE_LONG)
 ERROR_PAIRS = 8
 
+# Lanes that drop out for three frames, and lanes that lose alignment at
+# whole-cycle offsets around a lane clear, from CLEAR_FIRST_OFFSET up
+DROPOUT_LANES = (0, 9, 17, 23)
+CLEAR_LANES = (10, 11, 12, 13, 14, 15, 16, 18, 19, 20, 21, 22)
+CLEAR_FIRST_OFFSET = -5
+RESET_DROPOUT_LANES = (0, 12, 23)
+
 
 # ------------------------------------------------------------------
 # Runs
@@ -230,6 +263,8 @@ def status():
                 code = ERROR_STATUS_TYPE
             stream.inject(lane, 2, code)
         stream.inject(lane, 3, ERROR_SEQUENCE)
+    for lane in DROPOUT_LANES:
+        stream.dropout(lane)
     stream.phase()
     stream.send(m.corrupt_crc(m.reg_write_packet(m.REG_STATUS_PAGE, 2)))
     stream.send(m.raw_packet(0x0))
@@ -238,6 +273,8 @@ def status():
     for page in range(4):
         stream.send(m.reg_write_packet(m.REG_STATUS_PAGE, page))
         stream.send(m.status_packet())
+    for offset, lane in enumerate(CLEAR_LANES):
+        stream.loss_at_clear(lane, offset + CLEAR_FIRST_OFFSET)
     stream.phase()
     stream.send(m.reg_write_packet(m.REG_COUNT_CLEAR, 1))
     stream.send(m.reg_write_packet(m.REG_STATUS_PAGE, 1))
@@ -245,7 +282,7 @@ def status():
     stream.send(m.reg_write_packet(m.REG_STATUS_PAGE, 0))
     stream.send(m.status_packet())
     stream.phase()
-    stream.send(m.reg_write_packet(m.REG_COUNT_CLEAR, 2))
+    stream.send(m.reg_write_packet(m.REG_COUNT_CLEAR, 3))
     stream.send(m.status_packet())
     return stream
 
@@ -254,18 +291,26 @@ def reset():
     stream = Stream("reset")
     stream.send(m.map_fill_packet(0, 23, 0, 0))
     stream.send(m.swap_packet())
+    for lane in RESET_DROPOUT_LANES:
+        stream.dropout(lane)
+    stream.phase()
+    stream.send(m.status_packet())
     stream.phase()
     stream.send(m.map_fill_packet(0, 23, 5, 0))
     stream.discard(m.swap_packet())
     stream.reset()
-    stream.discard(m.map_fill_packet(0, 23, 9, 9))
+    stream.discard(m.status_packet())
     stream.phase()
+    stream.send(m.status_packet())
     stream.send(m.map_fill_packet(0, 11, 1, 0))
     stream.send(m.swap_packet())
     stream.send(m.status_packet())
+    for lane in RESET_DROPOUT_LANES:
+        stream.dropout(lane)
     stream.phase()
     stream.discard(m.map_fill_packet(12, 23, 2, 0))
     stream.reset()
+    stream.send(m.status_packet())
     stream.send(m.map_fill_packet(12, 15, 3, 11))
     stream.send(m.map_entry_packet([(12, 5, index(3, 7)), (20, 100, index(9, 64)),
                                     (1, 0, index(0, 127)), (23, 127, index(17, 0))]))
@@ -282,6 +327,9 @@ def lanes():
     stream.send(m.reg_write_packet(m.REG_REF_LANE, 7))
     stream.send(m.status_packet())
     stream.phase()
+    # Lanes 5 and 7 are cut off by the bench here
+    stream.unit.lose(5)
+    stream.unit.lose(7)
     stream.send(m.status_packet())
     stream.phase()
     stream.send(m.status_packet())
diff --git a/model/phenakite_model.py b/model/phenakite_model.py
index 3601552..98038c6 100644
--- a/model/phenakite_model.py
+++ b/model/phenakite_model.py
@@ -41,6 +41,9 @@ REG_REF_LANE = 0x00
 REG_STATUS_PAGE = 0x01
 REG_COUNT_CLEAR = 0x02
 
+ALIGNED_SLOT = 0
+LOST_SLOT = 56
+
 CRC_POLY = 0x1021
 CRC_INIT = 0xFFFF
 CRC_SLOTS = 112
@@ -243,6 +246,11 @@ class ConfigUnit:
         self.rejected = 0
         self.slips = [0] * LANES
         self.header_errors = [0] * LANES
+        self.lost = [0] * LANES
+
+    def lose(self, lane):
+        """A lane leaves the aligned state; its flag holds until a clear."""
+        self.lost[lane] = 1
 
     def receive(self, vector):
         """Return (kind, value) of the packet as the bench classes it."""
@@ -298,6 +306,7 @@ class ConfigUnit:
                 if data & 1:
                     self.slips = [0] * LANES
                     self.header_errors = [0] * LANES
+                    self.lost = [0] * LANES
                 if data & 2:
                     self.accepted = 0
                     self.crc_errors = 0
@@ -313,7 +322,7 @@ class ConfigUnit:
 # ------------------------------------------------------------------
 
 def status_page_zero(aligned, valid, bank, ref_lane, ref_present,
-                     accepted, crc_errors, rejected):
+                     accepted, crc_errors, rejected, lost=None):
     vector = 0
     for lane in range(LANES):
         vector = put_field(vector, lane, 1, aligned[lane] & 1)
@@ -324,6 +333,8 @@ def status_page_zero(aligned, valid, bank, ref_lane, ref_present,
     vector = put_field(vector, 32, 8, saturate(accepted))
     vector = put_field(vector, 40, 8, saturate(crc_errors))
     vector = put_field(vector, 48, 8, saturate(rejected))
+    for lane in range(LANES):
+        vector = put_field(vector, LOST_SLOT + lane, 1, lost[lane] & 1 if lost else 0)
     return vector
 
 
@@ -340,6 +351,14 @@ def status_page_lanes(page, slips, header_errors):
 STATUS_BANK_MASK = put_field(0, 25, 1, 1)
 
 
+def lane_flag_mask(first_slot, lanes):
+    """Page 0 bits of the given lanes, from the lane 0 bit at first_slot."""
+    mask = 0
+    for lane in lanes:
+        mask = put_field(mask, first_slot + lane, 1, 1)
+    return mask
+
+
 # ------------------------------------------------------------------
 # Output frames
 # ------------------------------------------------------------------
@@ -601,6 +620,16 @@ def test_packets():
     kind, page = unit.receive(status_packet())
     expect(kind == KIND_STATUS and page == 0 and unit.accepted == 1, "status after clear")
 
+    unit.lose(0)
+    unit.lose(23)
+    unit.receive(reg_write_packet(REG_COUNT_CLEAR, 2))
+    expect(unit.lost[0] == 1 and unit.lost[23] == 1, "packet clear kept the lost flags")
+    unit.receive(reg_write_packet(REG_COUNT_CLEAR, 1))
+    expect(not any(unit.lost), "lane clear left a lost flag")
+    unit.lose(5)
+    unit.reset()
+    expect(not any(unit.lost), "reset left a lost flag")
+
 
 def test_crossbar():
     active = [[source_index((lane + 1) % LANES, slot) for slot in range(SLOTS)]
@@ -705,6 +734,14 @@ def test_status_pages():
     expect(get_field(page, 0, 24) == 0xFFFFFF, "aligned flags")
     expect(get_field(page, 26, 5) == 7 and get_field(page, 31, 1) == 1, "reference lane")
     expect(get_field(page, 32, 8) == 5 and get_field(page, 40, 8) == 1, "packet counters")
+    expect(get_field(page, 56, 72) == 0, "lost flags without a loss")
+    lost = [0] * LANES
+    lost[0] = 1
+    lost[23] = 1
+    page = status_page_zero([0] * LANES, False, 0, 0, False, 0, 0, 0, lost)
+    expect(get_field(page, 56, 24) == 0x800001, "lost flags of lanes 0 and 23")
+    expect(get_field(page, 80, 48) == 0, "slots above the lost flags")
+    expect(lane_flag_mask(LOST_SLOT, [1]) == 1 << (SLOTS - 1 - 57), "flag mask of lane 1")
     slips = [0] * LANES
     errors = [0] * LANES
     slips[23] = 300
diff --git a/tests/cases/reset_inject.hex b/tests/cases/reset_inject.hex
index 2e5aa85..7034bec 100644
--- a/tests/cases/reset_inject.hex
+++ b/tests/cases/reset_inject.hex
@@ -1 +1,7 @@
 // Generated by model/gen_cases.py from model/phenakite_model.py; do not edit
+0100030a
+010c030a
+0117030a
+0500030a
+050c030a
+0517030a
diff --git a/tests/cases/reset_meta.hex b/tests/cases/reset_meta.hex
index 8fe7cbf..d46e781 100644
--- a/tests/cases/reset_meta.hex
+++ b/tests/cases/reset_meta.hex
@@ -2,17 +2,21 @@
 0000
 1000
 9000
+5fff
+9000
 0000
 b000
 c000
 b000
 9000
+5fff
 0000
 1001
 5fff
 9000
 b000
 c000
+5fff
 0000
 0000
 1002
diff --git a/tests/cases/reset_packets.hex b/tests/cases/reset_packets.hex
index e79d049..1441d7a 100644
--- a/tests/cases/reset_packets.hex
+++ b/tests/cases/reset_packets.hex
@@ -2,17 +2,21 @@
 205c0000000000000000000000007636
 3000000000000000000000000000f252
 00000000000000000000000000000000
+50000000000000000000000000004422
+00000000000000000000000000000000
 205ca00000000000000000000000b237
 3000000000000000000000000000f252
 00000000000000000000000000000000
-205d2240000000000000000000001fca
+50000000000000000000000000004422
 00000000000000000000000000000000
+50000000000000000000000000004422
 202c200000000000000000000000799a
 3000000000000000000000000000f252
 50000000000000000000000000004422
 00000000000000000000000000000000
 265c400000000000000000000000a011
 00000000000000000000000000000000
+50000000000000000000000000004422
 263c62c000000000000000000000729c
 1c605187a644c008007fbff88000befe
 3000000000000000000000000000f252
diff --git a/tests/cases/status_inject.hex b/tests/cases/status_inject.hex
index 6df71eb..224c761 100644
--- a/tests/cases/status_inject.hex
+++ b/tests/cases/status_inject.hex
@@ -215,3 +215,19 @@
 01170207
 01170201
 01170305
+0100030a
+0109030a
+0111030a
+0117030a
+020a0b0b
+020b0c0b
+020c0d0b
+020d0e0b
+020e0f0b
+020f100b
+0210110b
+0212120b
+0213130b
+0214140b
+0215150b
+0216160b
diff --git a/tests/cases/status_meta.hex b/tests/cases/status_meta.hex
index a828f39..671891a 100644
--- a/tests/cases/status_meta.hex
+++ b/tests/cases/status_meta.hex
@@ -21,5 +21,5 @@
 3000
 5005
 9000
-4002
+4003
 5006
diff --git a/tests/cases/status_packets.hex b/tests/cases/status_packets.hex
index f5742ad..ceafa95 100644
--- a/tests/cases/status_packets.hex
+++ b/tests/cases/status_packets.hex
@@ -21,5 +21,5 @@ b000000000000000000000005a5abfe7
 40100000000000000000000000009461
 50000000000000000000000000004422
 00000000000000000000000000000000
-402000200000000000000000000005c7
+402000300000000000000000000050fa
 50000000000000000000000000004422
diff --git a/tests/cases/status_status.hex b/tests/cases/status_status.hex
index 8ab3a0d..c1415ba 100644
--- a/tests/cases/status_status.hex
+++ b/tests/cases/status_status.hex
@@ -1,15 +1,15 @@
 // Generated by model/gen_cases.py from model/phenakite_model.py; do not edit
-ffffff81050102000000000000000000
+ffffff81050102804041000000000000
 ffffffbfffffffffffffffffffffffff
-00130013001300130013001300130013
+00160013001300130013001300130013
 ffffffffffffffffffffffffffffffff
-00130013001300130013001300130013
+00130016001300130013001300130013
 ffffffffffffffffffffffffffffffff
-00130013001300130013001300130013
+00130016001300130013001300130016
 ffffffffffffffffffffffffffffffff
 00000000000000000000000000000000
 ffffffffffffffffffffffffffffffff
 ffffff81100102000000000000000000
-ffffffbfffffffffffffffffffffffff
+ffc041bfffffffffc041ffffffffffff
 ffffff81010000000000000000000000
-ffffffbfffffffffffffffffffffffff
+ffc041bfffffffffffffffffffffffff
