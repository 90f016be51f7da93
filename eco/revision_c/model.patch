--- a/model/ginan.py
+++ b/model/ginan.py
@@ -70,6 +70,8 @@
         self.outputs = [[[ZERO_VECTOR] * 16 for _ in range(slots)] for _ in range(2)]
         self.temporaries = [[ZERO_VECTOR] * 64 for _ in range(slots)]
         self.half = 0
+        self.run = True
+        self.halt = False
 
     # STATE REGISTERS
 
@@ -89,6 +91,16 @@
         value = self.integer[index]
         return value & 0xFF, signed(value >> 8, 8), signed(value >> 16, 8)
 
+    # CONTROL
+
+    @property
+    def control(self):
+        return int(self.halt) << 1 | int(self.run)
+
+    def write_control(self, value):
+        self.run = bool(value & 1)
+        self.halt = bool(value >> 1 & 1)
+
     # STATE LOAD
 
     def load(self, beats):
@@ -113,6 +125,8 @@
         raise ModelError(f"bundle {pc:#05x}: {message}")
 
     def run_batch(self, attributes):
+        if not self.run:
+            raise ModelError("RUN is 0, so no batch starts")
         slots = 4 * self.lanes
         count = len(attributes)
         if not 1 <= count <= slots:
@@ -275,6 +289,10 @@
             for register in range(export_count):
                 beats.append((register == export_count - 1, pack(outputs[vertex][register])))
         self.half ^= 1
+
+        # A stack fault with HALT set stops the block after this batch.
+        if self.halt and (overflow or underflow):
+            self.run = False
         return BatchResult(beats, overflow, underflow)
 
     def read_constant(self, pc, field, vertex_address, loop_address, checked):
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -140,6 +140,7 @@
         [(1, 1), (2, 1), 3, (3, 2), (4, 1), (5, 1), 8, (6, 2), (7, 1), (8, 1), 8, (8, 2), 2, (5, 1), 8, (1, 2)],
         8,
     ),
+    ("revision_c/halt", ["general"], [8] * 6 + [5], 9),
 ]
 
 
@@ -208,6 +209,7 @@
             raise SystemExit(f"{name}: more beats than the index can hold")
 
     base = os.path.join(CASES, name)
+    os.makedirs(os.path.dirname(base), exist_ok=True)
     write_lines(base + ".ld.hex", load_lines)
     write_lines(base + ".attr.hex", attribute_lines)
     write_lines(base + ".exp.hex", export_lines)
--- a/tests/unit/test_model.py
+++ b/tests/unit/test_model.py
@@ -170,6 +170,62 @@
     assert [last for last, _ in result.beats] == [False, True] * 3
 
 
+
+# CONTROL
+
+OVERFLOW_SOURCE = """
+.load
+call one
+mov o0, one ; end
+one: call two
+return
+two: call three
+return
+three: call four
+return
+four: call five
+return
+five: mov o0, zero ; return
+"""
+UNDERFLOW_SOURCE = ".load\nmov o0, v0\nmov o0, -v0 ; return"
+
+
+def test_control_read_back():
+    machine = Machine()
+    assert machine.control == 0x01
+    for value, expected in ((0xFE, 0x02), (0x03, 0x03), (0xFC, 0x00), (0x01, 0x01)):
+        machine.write_control(value)
+        assert machine.control == expected
+    machine.write_control(0x03)
+    machine.reset()
+    assert machine.control == 0x01
+
+
+def test_halt_stops_after_a_fault():
+    for source, flags in ((UNDERFLOW_SOURCE, (False, True)), (OVERFLOW_SOURCE, (True, False))):
+        machine = Machine()
+        _, plain = run(source, [[vector(1.0, 2.0, 3.0, 4.0)]], machine)
+        machine.write_control(0x03)
+        result = machine.run_batch([[vector(1.0, 2.0, 3.0, 4.0)]])
+        assert (result.overflow, result.underflow) == flags
+        assert result.beats == plain.beats
+        assert machine.control == 0x02
+        expect_error(ModelError, lambda: machine.run_batch([[0]]))
+        machine.write_control(0x03)
+        machine.run_batch([[0]])
+        assert machine.control == 0x02
+
+
+def test_halt_clear_leaves_run():
+    machine, _ = run(UNDERFLOW_SOURCE, [[0]])
+    machine.run_batch([[0]])
+    assert machine.control == 0x01
+    machine, _ = run(".load\nmov o0, v0 ; end", [[0]])
+    machine.write_control(0x03)
+    machine.run_batch([[0]])
+    assert machine.control == 0x03
+
+
 # STRICT CHECKS
 
 def test_unspecified_reads_fail():
