--- a/model/hdp_model.py
+++ b/model/hdp_model.py
@@ -67,6 +67,7 @@
 REG_FLOW_CLEAR = 0x0050
 
 ID_VALUE = 0x48445001
+REVISION = 1
 
 COUNTERS = [
     (0x0100, "BEATS"),
@@ -401,7 +402,7 @@
         if address == REG_ID:
             return ID_VALUE, 0
         if address == REG_CONFIG:
-            return self.slots, 0
+            return self.slots | REVISION << 4, 0
         if address == REG_STATUS:
             return 1, 0
         if REG_NAME0 <= address < REG_NAME0 + 32 and address % 4 == 0:
@@ -779,7 +780,8 @@
             state.start_bytes = b""
         elif state.switching:
             self.go_opaque(state)
-        elif state.te_seen and state.te_chunked:
+        # Content-Length beside Transfer-Encoding makes the flow OPAQUE, as RFC 9112 section 6.1 advises
+        elif state.te_seen and state.te_chunked and not state.cl_seen:
             state.phase = CHUNK_SIZE
             state.chunk_digits = 0
             state.chunk_value = 0
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -7,7 +7,7 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from hdp_model import (  # noqa: E402
-    Beat, Block, CHUNK_DATA, EMPTY, HIT, LONG, MISS, OPAQUE, REG_FLOW_CLEAR, REG_LOAD_CMD, REG_LOAD_HASH, REG_LOAD_INFO,
+    Beat, Block, CHUNK_DATA, EMPTY, HIT, LONG, MISS, OPAQUE, REG_CONFIG, REG_FLOW_CLEAR, REG_LOAD_CMD, REG_LOAD_HASH, REG_LOAD_INFO,
     Request, START, STALL_COUNTERS, TAG_HIT, arbitration_rounds, beats_from_bytes, crc32c, pack_record, unpack_record,
 )
 from gen_cases import forged_name  # noqa: E402
@@ -317,6 +317,34 @@
     assert [unpack_record(record)["line"] for record in block.records] == [0, 0]
 
 
+def test_both_framing_fields_go_opaque():
+    after = b"GET /b HTTP/1.1\r\nHost: x\r\n\r\n"
+    for length in (b"3", b"0", b"12a"):
+        for encoding in (b"chunked", b"gzip, chunked", b"gzip"):
+            lines = [b"Content-Length: " + length + b"\r\n", b"Transfer-Encoding: " + encoding + b"\r\n"]
+            for order in (lines, lines[::-1]):
+                block = run([(4, b"POST / HTTP/1.1\r\n" + b"".join(order) + b"\r\n3\r\nabc\r\n0\r\n\r\n" + after)])
+                assert block.counters["OPAQUE_EVENTS"] == 1, order
+                assert block.counters["RECORDS"] == 2, order
+                assert block.live[4].phase == OPAQUE
+
+
+def test_whitespace_before_colon_is_no_framing_name():
+    after = b"GET /b HTTP/1.1\r\nHost: x\r\n\r\n"
+    for space in (b" ", b"\t"):
+        counted = [b"Transfer-Encoding" + space + b": chunked\r\n", b"Content-Length: 3\r\n"]
+        chunked = [b"Content-Length" + space + b": 3\r\n", b"Transfer-Encoding: chunked\r\n"]
+        for lines, body in ((counted, b"abc"), (chunked, b"3\r\nabc\r\n0\r\n\r\n")):
+            for order in (lines, lines[::-1]):
+                block = run([(4, b"POST / HTTP/1.1\r\n" + b"".join(order) + b"\r\n" + body + after)])
+                assert block.counters["OPAQUE_EVENTS"] == 0, order
+                assert block.counters["RECORDS"] == 3, order
+
+
+def test_config_reads_revision():
+    assert Block().reg_read(REG_CONFIG) == (0x11, 0)
+
+
 # LOADER
 
 def test_loader_results():
