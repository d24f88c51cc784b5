--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -704,8 +704,9 @@
     for value in (b"12a", b"", b"1 2", b"0000000000000001", b"281474976710656", b"281474976710655 "):
         add(b"POST /e HTTP/1.1\r\nContent-Length: " + value + b"\r\n\r\n" + following)
     add(b"POST /d HTTP/1.1\r\nContent-Length: 3\r\nContent-Length: 3\r\n\r\nabc" + following)
-    add(b"POST /d HTTP/1.1\r\nContent-Length: 3\r\nTransfer-Encoding: chunked\r\n\r\n3\r\nabc\r\n0\r\n\r\n"
-        + following)
+    # A message with both framing fields makes its flow OPAQUE, so it comes last on its flow
+    add(following + b"POST /d HTTP/1.1\r\nContent-Length: 3\r\nTransfer-Encoding: chunked\r\n\r\n3\r\nabc\r\n"
+        b"0\r\n\r\n")
     add(b"POST /t HTTP/1.1\r\nTransfer-Encoding: chunked, gzip\r\n\r\n" + following)
     add(b"POST /t HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\nzz\r\n" + following)
     add(b"POST /t HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n0000000000001\r\nx\r\n0\r\n\r\n" + following)
@@ -731,12 +732,12 @@
     add(b"POST /c HTTP/1.1\r\nHost: x\r\nTransfer-Encoding: chunked\r\n\r\n5\r\nhello\r\n0\r\n\r\n"
         b"GET /b HTTP/1.1\r\nHost: x\r\n\r\n")
     # Content-Length digits in every position
-    # The last line makes the message chunked, so the counts are ignored and the flow stays parsed.
+    # Each message ends its flow, since its Transfer-Encoding line beside the counts makes the flow OPAQUE.
     values = content_length_values()
     for first in range(0, len(values), 12):
         lines = b"".join(b"Content-Length: " + value + (b" " if index % 4 == 3 else b"") + b"\r\n"
                          for index, value in enumerate(values[first:first + 12]))
-        add(b"POST /v HTTP/1.1\r\n" + lines + b"Transfer-Encoding: chunked\r\n\r\n0\r\n\r\n" + following)
+        add(following + b"POST /v HTTP/1.1\r\n" + lines + b"Transfer-Encoding: chunked\r\n\r\n0\r\n\r\n")
     # bodies counted from two-digit and three-digit values
     for body_length in (89, 98, 189, 908):
         body = bytes(0x30 + index % 10 for index in range(body_length))
@@ -837,12 +838,13 @@
         length = 20 + (flow * 53) % 240
         inside = 1 + (flow * 11) % (length - 1)
         body = bytes(0x61 + (flow + index) % 26 for index in range(length))
+        # The message with both framing fields makes the flow OPAQUE, so it comes last
         pieces[flow] = [
-            b"POST /a HTTP/1.1\r\nTransfer-Encoding: chunked\r\nContent-Length: " + digits[:cut],
-            digits[cut:] + b"\r\nAccept-Enc",
-            b"oding: gzip\r\n\r\n0\r\n\r\nPOST /b HTTP/1.1\r\nContent-Length: %d\r\n\r\n" % length + body[:inside],
+            b"POST /b HTTP/1.1\r\nContent-Length: %d\r\n\r\n" % length + body[:inside],
             body[inside:] + b"GET /c HTTP/1.1\r\nHost: exa",
-            b"mple.com\r\n\r\n",
+            b"mple.com\r\n\r\nPOST /a HTTP/1.1\r\nTransfer-Encoding: chunked\r\nContent-Length: " + digits[:cut],
+            digits[cut:] + b"\r\nAccept-Enc",
+            b"oding: gzip\r\n\r\n0\r\n\r\n",
         ]
     for step in range(5):
         for flow in range(128):
@@ -852,7 +854,6 @@
 def run_splits(slots):
     case = Case("splits", slots, seed=41)
     case.load_common()
-    every_flow_splits(case)
     start = b"GET /s HTTP/1.1\r\n"
     # a name, a Content-Length value and a Host value cut by segment ends
     case.segment(30, start + b"Host: exa")
@@ -889,6 +890,8 @@
     # names longer than 16 bytes cut at a segment end
     case.segment(41, start + b"X-Forwarded-Proto: https\r\nX-Forwarded-Pr")
     case.segment(41, b"oto: http\r\nHost: long\r\n\r\n")
+    # last, since each of its flows ends OPAQUE
+    every_flow_splits(case)
     return case
 
 
@@ -1387,8 +1390,74 @@
     return case
 
 
+# B1 FRAMING
+
+def run_b1_framing(slots):
+    case = Case("b1_framing", slots, seed=131)
+    case.load_common()
+    following = request("/next", [("Host", "next.example"), ("Accept", "*/*")])
+    chunks = b"3\r\nabc\r\n0\r\n\r\n"
+    flow = 20
+
+    def add(data):
+        nonlocal flow
+        case.segment(flow, data)
+        flow += 1
+        return flow - 1
+
+    # a flow made OPAQUE by both fields, cleared and parsed again
+    cleared = add(b"POST /x HTTP/1.1\r\nContent-Length: 3\r\nTransfer-Encoding: chunked\r\n\r\n" + chunks)
+    case.events[len(case.beats)] = [(REG_FLOW_CLEAR, cleared)]
+    case.during += [("R", COUNTER_ADDRESS["BEATS"], None, 0), ("R", COUNTER_ADDRESS["RECORDS"], None, 0),
+                    ("W", REG_FLOW_CLEAR, cleared), ("R", COUNTER_ADDRESS["OPAQUE_EVENTS"], None, 0)]
+    case.gap(flow, 12)
+    flow += 1
+
+    # both fields in either order, with every kind of count and final token, and a request behind them
+    flows_after = []
+    for count in (b"3", b"0", b"12a", b"", b"281474976710656", b"3\r\nContent-Length: 3"):
+        for coding in (b"chunked", b"gzip, chunked", b"chunked, gzip", b"gzip"):
+            lines = [b"Content-Length: " + count + b"\r\n", b"Transfer-Encoding: " + coding + b"\r\n"]
+            for order in (lines, lines[::-1]):
+                flows_after.append(add(b"POST /b HTTP/1.1\r\nHost: b\r\n" + b"".join(order) + b"\r\n" + chunks
+                                       + following))
+    # responses with both fields
+    add(b"HTTP/1.1 200 OK\r\nContent-Length: 4\r\nTransfer-Encoding: chunked\r\n\r\n4\r\nbody\r\n0\r\n\r\n"
+        + following)
+    add(b"HTTP/1.1 200 OK\r\nTransfer-Encoding: chunked\r\nContent-Length: 0\r\n\r\n0\r\n\r\n" + following)
+    # a response without a body ends at its header end, both fields or not
+    for start in (b"204 No Content", b"304 Not Modified", b"103 Early Hints"):
+        add(b"HTTP/1.1 " + start + b"\r\nContent-Length: 4\r\nTransfer-Encoding: chunked\r\n\r\n"
+            + b"HTTP/1.1 200 OK\r\nContent-Length: 0\r\nServer: s\r\n\r\n")
+
+    # both fields split by segment ends, with another flow between
+    message = b"POST /s HTTP/1.1\r\nContent-Length: 3\r\nTransfer-Encoding: chunked\r\n\r\n" + chunks + following
+    places = [message.find(mark) + offset for mark, offset in
+              ((b"Content-Le", 10), (b": 3", 3), (b"Transfer-Enc", 12), (b"chunked", 4), (b"\r\n\r\n", 3),
+               (b"\r\n\r\n", 4))]
+    for place in places:
+        split = add(message[:place])
+        add(b"GET /between HTTP/1.1\r\nHost: b\r\n\r\n")
+        case.segment(split, message[place:])
+
+    # later segments of flows made OPAQUE stay unparsed
+    for index in range(0, len(flows_after), 7):
+        case.segment(flows_after[index], following)
+
+    # SP or HTAB before the colon makes an unknown name, so the other field frames the message
+    for space in (b" ", b"\t"):
+        counted = [b"Transfer-Encoding" + space + b": chunked\r\n", b"Content-Length: 3\r\n"]
+        chunked = [b"Content-Length" + space + b": 3\r\n", b"Transfer-Encoding: chunked\r\n"]
+        for lines, body in ((counted, b"abc"), (chunked, chunks)):
+            for order in (lines, lines[::-1]):
+                add(b"POST /w HTTP/1.1\r\n" + b"".join(order) + b"\r\n" + body + following)
+
+    case.segment(cleared, following)
+    return case
+
+
 RUNS = [run_workload, run_conflicts, run_framing, run_splits, run_slots, run_loader, run_backpressure,
-        run_registers, run_malformed, run_random, run_review, run_after_reset, run_interleave]
+        run_registers, run_malformed, run_random, run_review, run_after_reset, run_interleave, run_b1_framing]
 
 
 def main():
