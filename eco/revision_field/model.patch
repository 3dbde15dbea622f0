--- a/model/lpm_registers.py
+++ b/model/lpm_registers.py
@@ -18,6 +18,11 @@
 STATUS_IN_RESET = 1 << 3
 STATUS_ERROR_SEEN = 1 << 4
 
+# STATUS bits 31:16, read only: base release 2.0 in BCD, metal revision 1
+BASE_RELEASE = 0x20
+METAL_REVISION = 0x01
+STATUS_REVISION = BASE_RELEASE << 24 | METAL_REVISION << 16
+
 
 # One data-phase cycle, hrdata judged only in the bits of known
 class Response(namedtuple('Response', 'hreadyout hresp hrdata known')):
@@ -129,8 +134,9 @@
         elif self.address != STATUS:
             value = self.data[self.address // 4]
         else:
-            value = (busy * STATUS_BUSY | self.reset_seen * STATUS_RESET_SEEN | self.timed_out * STATUS_TIMEOUT
-                     | in_reset * STATUS_IN_RESET | self.error_seen * STATUS_ERROR_SEEN)
+            value = (STATUS_REVISION | busy * STATUS_BUSY | self.reset_seen * STATUS_RESET_SEEN
+                     | self.timed_out * STATUS_TIMEOUT | in_reset * STATUS_IN_RESET
+                     | self.error_seen * STATUS_ERROR_SEEN)
             known = MASK32
 
             # A sticky bit whose cause is first seen in the read cycle may read either way.
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -17,6 +17,9 @@
 
 MASK64 = (1 << 64) - 1
 
+# STATUS bits 31:16 from release 2.1 on: base release 2.0 in BCD, metal revision 1
+REVISION_FIELD = 0x2001 << 16
+
 
 def clear_tail(value, length):
     return value & (MASK64 ^ ((1 << (64 - length)) - 1))
@@ -619,7 +622,7 @@
     run(slave, [status, data], engine)
     print(f'STATUS before hresetn {before.hrdata:#x}, after {read_value(status).hrdata:#x}')
     assert status['sampled'] == 0
-    assert read_value(status).reads(STATUS_RESET_SEEN)
+    assert read_value(status).reads(REVISION_FIELD | STATUS_RESET_SEEN)
     assert read_value(data).reads(0xCAFE)
 
 
@@ -637,12 +640,12 @@
     idle(slave, engine, 2)
     after = status_after(slave, engine)
     print(f'STATUS in the lookup reset {during.hrdata:#x}, after it {after.hrdata:#x}')
-    assert during.reads(STATUS_ERROR_SEEN | STATUS_RESET_SEEN | STATUS_IN_RESET)
-    assert after.reads(STATUS_ERROR_SEEN | STATUS_RESET_SEEN)
+    assert during.reads(REVISION_FIELD | STATUS_ERROR_SEEN | STATUS_RESET_SEEN | STATUS_IN_RESET)
+    assert after.reads(REVISION_FIELD | STATUS_ERROR_SEEN | STATUS_RESET_SEEN)
 
 
-# Read 0 in STATUS bits 31:5 with every low bit set
-def test_status_upper_bits_read_zero():
+# Read the revision field in STATUS bits 31:16 and 0 in bits 15:5 with every low bit set
+def test_status_field_and_reserved_bits():
     engine = Engine()
     slave = fresh_slave(engine)
     make_error(slave, engine)
@@ -651,4 +654,49 @@
     engine.timeout = 1
     status = status_after(slave, engine, [bus_write(STATUS, 0xFFFFFFEF)])
     print(f'STATUS with every cause present: {status.hrdata:#x}, judged bits {status.known:#x}')
-    assert status.known == 0xFFFFFFFF and status.hrdata == 0x1F
+    assert status.known == 0xFFFFFFFF and status.hrdata == REVISION_FIELD | 0x1F
+
+
+# Read the revision field right after hresetn and before, during and after a lookup-domain reset
+def test_status_field_through_resets():
+    engine = Engine()
+    slave = fresh_slave(engine)
+    first = bus_read(STATUS)
+    run(slave, [first], engine)
+    assert first['sampled'] == 0
+    before = status_after(slave, engine)
+    engine.in_reset = 1
+    idle(slave, engine, 16)
+    during = status_after(slave, engine)
+    engine.in_reset = 0
+    after = status_after(slave, engine)
+    reads = {'first cycle after hresetn': read_value(first), 'before rst_n': before, 'in rst_n': during,
+             'after rst_n': after}
+    for name, response in reads.items():
+        print(f'STATUS {name}: {response.hrdata:#010x}')
+        assert response.known >> 16 == 0xFFFF and response.hrdata >> 16 == REVISION_FIELD >> 16, name
+
+
+# Keep the revision field through STATUS writes with bits 31:16 set, whatever their low bits clear
+@pytest.mark.parametrize('word', [0xFFFF0000, 0xDFFE0000, 0xDFFE0016, 0xFFFFFFFF], ids=lambda word: f'{word:#010x}')
+def test_status_write_leaves_field(word):
+    engine = Engine()
+    slave = fresh_slave(engine)
+    make_error(slave, engine)
+    status = status_after(slave, engine, [bus_write(STATUS, word)])
+    kept = (STATUS_RESET_SEEN | STATUS_ERROR_SEEN) & ~word
+    print(f'STATUS write of {word:#010x}, then STATUS {status.hrdata:#010x}')
+    assert status.known == 0xFFFFFFFF and status.hrdata == REVISION_FIELD | kept
+
+
+# End every transfer to 0x018 with ERROR, since the field takes no address of its own
+@pytest.mark.parametrize('write', (0, 1))
+def test_0x018_ends_with_error(write):
+    engine = Engine()
+    slave = fresh_slave(engine)
+    run(slave, [bus_write(STATUS, STATUS_RESET_SEEN)], engine)
+    transfer = bus_write(0x018, 0x2001) if write else bus_read(0x018)
+    status = status_after(slave, engine, [transfer])
+    print(f'{"write" if write else "read"} of 0x018: {handshake(transfer)}, then STATUS {status.hrdata:#010x}')
+    assert_error(transfer)
+    assert status.hrdata & STATUS_ERROR_SEEN
