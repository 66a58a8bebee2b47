diff --git a/model/rtu_model.py b/model/rtu_model.py
index 07a26fe..5ebcf6c 100644
--- a/model/rtu_model.py
+++ b/model/rtu_model.py
@@ -17,9 +17,25 @@ ADDR_FLAGS = 0x02C
 
 ID_VALUE = 0x4E525455
 QUEUE_DEPTH = 4
+REVISION = 1
 
 FLAG_NAN_SEEN = 0x1
 FLAG_ACC_SATURATED = 0x2
+FLAG_PUSH_REFUSED = 0x4
+CORE_FLAGS = FLAG_NAN_SEEN | FLAG_ACC_SATURATED
+
+RESP_OKAY = 0b00
+RESP_SLVERR = 0b10
+
+# staged descriptor words and their field bits
+DESCRIPTOR_MASKS = {
+    ADDR_DESC_CTRL: 0x713,
+    ADDR_DESC_ROWS: 0xFFFF,
+    ADDR_DESC_SEGMENT: 0xFFFF,
+    ADDR_DESC_POINT: 0x7F,
+}
+
+MAPPED = (ADDR_ID, ADDR_CONFIG, *DESCRIPTOR_MASKS, ADDR_PUSH, ADDR_STATUS, ADDR_DONE, ADDR_FLAGS)
 
 LANES = 16
 LANE_MASK = 0xFFFFFFFF
@@ -350,3 +366,99 @@ def run(jobs, rows):
         per_job_rows.append(len(outputs))
         out_rows.extend(outputs)
     return Result(out_rows, flags, per_job_rows)
+
+
+def push_refused_next(flag, refused, cleared):
+    # one write per edge never brings both, but a refusal wins
+    if refused:
+        return True
+    if cleared:
+        return False
+    return flag
+
+
+def strobe_mask(strobe):
+    return sum(0xFF << (8 * byte) for byte in range(4) if strobe >> byte & 1)
+
+
+# each call is one accepted access at its own edge, so a read sees every earlier write
+class Registers:
+
+    def __init__(self, acc_lanes=8):
+        self.acc_lanes = acc_lanes
+        self.axi_reset()
+        self.core_reset()
+
+    def axi_reset(self):
+        self.descriptor = dict.fromkeys(DESCRIPTOR_MASKS, 0)
+        self.push_refused = False
+
+    def core_reset(self):
+        self.core_flags = 0
+        self.waiting = 0
+        self.pending = 0
+        self.done = 0
+
+    # core side
+    def take(self):
+        if self.waiting == 0:
+            raise ValueError("no job is waiting")
+        self.waiting -= 1
+
+    def complete(self):
+        if self.pending == self.waiting:
+            raise ValueError("no job is running")
+        self.pending -= 1
+        self.done = (self.done + 1) & 0xFFFFFFFF
+
+    def flag_events(self, events):
+        self.core_flags |= events & CORE_FLAGS
+
+    # axi side
+    def write(self, address, data, strobe=0xF):
+        word = address & 0xFFC
+        if word not in MAPPED:
+            return RESP_SLVERR
+
+        response = RESP_OKAY
+        refused = False
+        cleared = False
+        if word in DESCRIPTOR_MASKS:
+            mask = strobe_mask(strobe) & DESCRIPTOR_MASKS[word]
+            self.descriptor[word] = (self.descriptor[word] & ~mask) | (data & mask)
+        elif word == ADDR_PUSH:
+            ctrl = self.descriptor[ADDR_DESC_CTRL]
+            rows = self.descriptor[ADDR_DESC_ROWS]
+            segment = self.descriptor[ADDR_DESC_SEGMENT]
+            if descriptor_valid(ctrl, rows, segment, self.waiting):
+                self.waiting += 1
+                self.pending += 1
+            else:
+                refused = True
+                response = RESP_SLVERR
+        elif word == ADDR_FLAGS and strobe & 1:
+            self.core_flags &= ~data
+            cleared = bool(data & FLAG_PUSH_REFUSED)
+
+        self.push_refused = push_refused_next(self.push_refused, refused, cleared)
+        return response
+
+    def read(self, address):
+        word = address & 0xFFC
+        if word not in MAPPED:
+            return 0, RESP_SLVERR
+        if word == ADDR_ID:
+            return ID_VALUE, RESP_OKAY
+        if word == ADDR_CONFIG:
+            return self.acc_lanes | QUEUE_DEPTH << 8 | REVISION << 16, RESP_OKAY
+        if word in DESCRIPTOR_MASKS:
+            return self.descriptor[word], RESP_OKAY
+        if word == ADDR_STATUS:
+            busy = 1 if self.pending else 0
+            return busy | self.waiting << 4, RESP_OKAY
+        if word == ADDR_DONE:
+            return self.done, RESP_OKAY
+        if word == ADDR_FLAGS:
+            refused = FLAG_PUSH_REFUSED if self.push_refused else 0
+            return self.core_flags | refused, RESP_OKAY
+        return 0, RESP_OKAY
diff --git a/model/test_rtu_model.py b/model/test_rtu_model.py
index f8ee83c..8bb9a70 100644
--- a/model/test_rtu_model.py
+++ b/model/test_rtu_model.py
@@ -3,15 +3,29 @@ import struct
 import pytest
 
 from rtu_model import (
+    ADDR_CONFIG,
+    ADDR_DESC_CTRL,
+    ADDR_DESC_POINT,
+    ADDR_DESC_ROWS,
+    ADDR_DESC_SEGMENT,
+    ADDR_FLAGS,
+    ADDR_ID,
+    ADDR_PUSH,
+    ADDR_STATUS,
     FLAG_ACC_SATURATED,
     FLAG_NAN_SEEN,
+    FLAG_PUSH_REFUSED,
     OP_ACCUMULATE,
     OP_REDUCE,
     OP_TRANSPOSE,
+    RESP_OKAY,
+    RESP_SLVERR,
     Job,
+    Registers,
     acc_add,
     descriptor_valid,
     drain,
+    push_refused_next,
     run,
     to_fixed,
     tree_sum,
@@ -479,3 +493,165 @@ def test_rejected_job_consumes_nothing():
 def test_missing_input_rows_raise():
     with pytest.raises(ValueError):
         run([Job(OP_REDUCE, 0, 2)], [0])
+
+
+# registers
+
+def staged(job):
+    registers = Registers()
+    for address, word in zip((ADDR_DESC_CTRL, ADDR_DESC_ROWS, ADDR_DESC_SEGMENT, ADDR_DESC_POINT), job.words()):
+        assert registers.write(address, word) == RESP_OKAY
+    return registers
+
+
+def flags(registers):
+    value, response = registers.read(ADDR_FLAGS)
+    assert response == RESP_OKAY
+    return value
+
+
+def refused_once():
+    registers = staged(Job(3, 0, 16))
+    assert registers.write(ADDR_PUSH, 0) == RESP_SLVERR
+    assert flags(registers) == FLAG_PUSH_REFUSED
+    return registers
+
+
+def test_config_reads_revision():
+    registers = Registers()
+    assert registers.read(ADDR_ID) == (0x4E525455, RESP_OKAY)
+    assert registers.read(ADDR_CONFIG) == (0x00010408, RESP_OKAY)
+    assert (registers.read(ADDR_CONFIG)[0] >> 16) & 0xFF == 1
+
+    # read-only, so the write is ignored
+    assert registers.write(ADDR_CONFIG, 0xFFFFFFFF) == RESP_OKAY
+    assert registers.read(ADDR_CONFIG) == (0x00010408, RESP_OKAY)
+
+
+REFUSED_DESCRIPTORS = [
+    Job(3, 0, 16),
+    Job(OP_TRANSPOSE, 0, 16, stride=0),
+    Job(OP_TRANSPOSE, 0, 16, stride=5),
+    Job(OP_REDUCE, 1, 16, stride=7),
+    Job(OP_REDUCE, 0, 0),
+    Job(OP_ACCUMULATE, 0, 16, segment=0),
+]
+
+
+@pytest.mark.parametrize("job", REFUSED_DESCRIPTORS, ids=repr)
+def test_refused_descriptor_sets_push_refused(job):
+    registers = staged(job)
+    assert flags(registers) == 0
+    assert registers.write(ADDR_PUSH, 0) == RESP_SLVERR
+    assert flags(registers) == FLAG_PUSH_REFUSED
+
+    # nothing queued, descriptor kept
+    assert registers.read(ADDR_STATUS) == (0, RESP_OKAY)
+    assert registers.read(ADDR_DESC_CTRL)[0] == job.words()[0]
+
+
+def test_full_queue_sets_push_refused():
+    registers = staged(Job(OP_REDUCE, 0, 16))
+    assert registers.write(ADDR_PUSH, 0) == RESP_OKAY
+    registers.take()
+    for _ in range(4):
+        assert registers.write(ADDR_PUSH, 0) == RESP_OKAY
+    assert flags(registers) == 0
+    assert registers.read(ADDR_STATUS) == (0x41, RESP_OKAY)
+
+    assert registers.write(ADDR_PUSH, 0) == RESP_SLVERR
+    assert flags(registers) == FLAG_PUSH_REFUSED
+    assert registers.read(ADDR_STATUS) == (0x41, RESP_OKAY)
+
+    # room again, and the flag stays
+    registers.take()
+    assert registers.write(ADDR_PUSH, 0) == RESP_OKAY
+    assert flags(registers) == FLAG_PUSH_REFUSED
+
+
+def test_push_ignores_strobes():
+    registers = staged(Job(OP_ACCUMULATE, 0, 16, segment=0))
+    assert registers.write(ADDR_PUSH, 0, strobe=0) == RESP_SLVERR
+    assert flags(registers) == FLAG_PUSH_REFUSED
+
+
+def test_other_errors_leave_push_refused():
+    registers = staged(Job(OP_REDUCE, 0, 16))
+    assert registers.write(ADDR_PUSH, 0) == RESP_OKAY
+    assert registers.write(0x008, 0) == RESP_SLVERR
+    assert registers.write(0x030, 0) == RESP_SLVERR
+    assert registers.read(0x00C) == (0, RESP_SLVERR)
+    assert flags(registers) == 0
+
+
+def test_clear_with_strobe_0():
+    registers = refused_once()
+    registers.flag_events(FLAG_NAN_SEEN | FLAG_ACC_SATURATED)
+    assert flags(registers) == 0x7
+
+    assert registers.write(ADDR_FLAGS, FLAG_PUSH_REFUSED, strobe=0x1) == RESP_OKAY
+    assert flags(registers) == FLAG_NAN_SEEN | FLAG_ACC_SATURATED
+
+    # each flag clears alone
+    registers = refused_once()
+    registers.flag_events(FLAG_NAN_SEEN | FLAG_ACC_SATURATED)
+    assert registers.write(ADDR_FLAGS, FLAG_NAN_SEEN) == RESP_OKAY
+    assert flags(registers) == FLAG_ACC_SATURATED | FLAG_PUSH_REFUSED
+    assert registers.write(ADDR_FLAGS, 0x7) == RESP_OKAY
+    assert flags(registers) == 0
+
+
+def test_clear_ignored_without_strobe_0_or_bit_2():
+    registers = refused_once()
+    for strobe in (0x0, 0x2, 0x4, 0x8, 0xE):
+        assert registers.write(ADDR_FLAGS, 0xFFFFFFFF, strobe) == RESP_OKAY
+        assert flags(registers) == FLAG_PUSH_REFUSED
+
+    registers.flag_events(FLAG_NAN_SEEN | FLAG_ACC_SATURATED)
+    assert registers.write(ADDR_FLAGS, FLAG_NAN_SEEN | FLAG_ACC_SATURATED) == RESP_OKAY
+    assert flags(registers) == FLAG_PUSH_REFUSED
+    assert registers.write(ADDR_FLAGS, 0xFFFFFFFB) == RESP_OKAY
+    assert registers.write(ADDR_FLAGS, 0) == RESP_OKAY
+    assert flags(registers) == FLAG_PUSH_REFUSED
+
+
+def test_refusal_wins_over_clear():
+    assert push_refused_next(False, True, True)
+    assert push_refused_next(True, True, True)
+    assert push_refused_next(True, True, False)
+    assert not push_refused_next(True, False, True)
+    assert push_refused_next(True, False, False)
+    assert not push_refused_next(False, False, False)
+
+    # back to back, the later write decides
+    registers = refused_once()
+    assert registers.write(ADDR_FLAGS, FLAG_PUSH_REFUSED) == RESP_OKAY
+    assert flags(registers) == 0
+    assert registers.write(ADDR_PUSH, 0) == RESP_SLVERR
+    assert flags(registers) == FLAG_PUSH_REFUSED
+
+
+def test_axi_reset_clears_push_refused():
+    registers = refused_once()
+    registers.flag_events(FLAG_NAN_SEEN)
+    registers.axi_reset()
+    assert flags(registers) == FLAG_NAN_SEEN
+    for address in (ADDR_DESC_CTRL, ADDR_DESC_ROWS, ADDR_DESC_SEGMENT, ADDR_DESC_POINT):
+        assert registers.read(address) == (0, RESP_OKAY)
+
+
+def test_core_reset_keeps_push_refused():
+    registers = refused_once()
+    registers.flag_events(FLAG_NAN_SEEN | FLAG_ACC_SATURATED)
+    registers.core_reset()
+    assert flags(registers) == FLAG_PUSH_REFUSED
+    assert registers.read(ADDR_DESC_CTRL)[0] == 0x103
+    assert registers.read(ADDR_CONFIG) == (0x00010408, RESP_OKAY)
+
+
+def test_descriptor_writes_honour_strobes():
+    registers = Registers()
+    assert registers.write(ADDR_DESC_CTRL, 0xFFFFFFFF, strobe=0x1) == RESP_OKAY
+    assert registers.read(ADDR_DESC_CTRL) == (0x013, RESP_OKAY)
+    assert registers.write(ADDR_DESC_ROWS, 0x1234, strobe=0x2) == RESP_OKAY
+    assert registers.read(ADDR_DESC_ROWS) == (0x1200, RESP_OKAY)
