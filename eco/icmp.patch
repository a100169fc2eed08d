--- a/rtl/iwf_parser.sv
+++ b/rtl/iwf_parser.sv
@@ -166,6 +166,8 @@
     always_comb begin
         if ({beat_byte[12], beat_byte[13]} != 16'h0800 || beat_byte[14][7:4] != 4'd4 || endpoint_hits == 8'd0) begin
             outer_disp = DISP_BYPASS;
+        end else if (beat_byte[23] == 8'd1) begin
+            outer_disp = DISP_PUNT;
         end else if (beat_byte[23] != 8'd17) begin
             outer_disp = DISP_BYPASS;
         end else if (beat_byte[14][3:0] != 4'd5) begin
--- a/model/iwf_model.py
+++ b/model/iwf_model.py
@@ -406,12 +406,15 @@
             data = self.build_header(parse, Profile.from_row(start.profile_row)) + inner
             if inner_sent < parse.inner_length:
                 disposition = ERROR
+            output = frame_beats(data)
         else:
-            data = frame
+            # Unmodified frames pass the unused bytes of their last beat on as they came.
+            last = len(beats) - 1
+            output = [Beat(data=beat.data, sop=i == 0, eop=i == last, empty=beat.empty if i == last else 0)
+                      for i, beat in enumerate(beats)]
         if closed:
             disposition = ERROR
 
-        output = frame_beats(data)
         output[-1].disp = disposition
         self.counters[disposition] = (self.counters[disposition] + 1) & MASK32
         self.frames.append(FrameRecord(disposition, parse, closed, length, len(beats), len(output), inner_sent))
@@ -432,45 +435,47 @@
         endpoint = start.endpoint
         if number(12, 2) != 0x0800 or byte(14) >> 4 != 4 or endpoint is None:
             return Parse(BYPASS, 1)
+        if byte(23) == 1:
+            return Parse(PUNT, 2, endpoint)
         if byte(23) != 17:
-            return Parse(BYPASS, 2, endpoint)
+            return Parse(BYPASS, 3, endpoint)
         if byte(14) & 0xF != 5:
-            return Parse(PUNT, 3, endpoint)
-        if byte(20) & 0x20 or number(20, 2) & 0x1FFF:
             return Parse(PUNT, 4, endpoint)
+        if byte(20) & 0x20 or number(20, 2) & 0x1FFF:
+            return Parse(PUNT, 5, endpoint)
         if number(36, 2) != GTPU_PORT:
-            return Parse(BYPASS, 5, endpoint)
+            return Parse(BYPASS, 6, endpoint)
         flags = byte(42)
         if flags >> 5 != 1 or not flags & 0x10:
-            return Parse(PUNT, 6, endpoint)
-        if byte(43) != 255:
             return Parse(PUNT, 7, endpoint)
+        if byte(43) != 255:
+            return Parse(PUNT, 8, endpoint)
 
         teid = number(46, 4)
         header_length = self.walk_chain(byte)
         if header_length is None:
-            return Parse(PUNT, 8, endpoint, teid)
+            return Parse(PUNT, 9, endpoint, teid)
 
         inner = 42 + header_length
         version = byte(inner) >> 4
         inner_length = number(44, 2) - (header_length - 8)
-        parse = Parse(PUNT, 9, endpoint, teid, header_length, inner_length, version)
+        parse = Parse(PUNT, 10, endpoint, teid, header_length, inner_length, version)
         if version not in (4, 6):
             return parse
         base = 20 if version == 4 else 40
         if inner_length < base or inner_length > MAX_INNER_LENGTH:
             return parse
         if len(frame) < inner + base:
-            parse.step = 10
+            parse.step = 11
             return parse
 
         parse.fields = self.inner_fields(byte, inner, version)
         parse.flow_hash = crc16_flow(parse.fields.hash_input())
         parse.hit = start.hit
         if start.hit is None:
-            parse.step = 11
+            parse.step = 12
             return parse
-        parse.disposition, parse.step = FORWARD, 12
+        parse.disposition, parse.step = FORWARD, 13
         return parse
 
     def walk_chain(self, byte):
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -83,6 +83,12 @@
     return random_bytes(rng, room)
 
 
+def icmp_message(icmp_type, code, rest, body):
+    message = bytearray(bytes([icmp_type, code, 0, 0]) + rest + body)
+    message[2:4] = u16(l4_checksum(b"", bytes(message)))
+    return bytes(message)
+
+
 def inner_ipv4(rng, length, protocol=17, options_words=0, source=None, destination=None,
                sport=None, dport=None, ttl=None, tos=None, total_length=None):
     source = u32(source if source is not None else ipv4(192, 168, rng.randrange(256), rng.randrange(1, 255)))
@@ -203,6 +209,8 @@
             if udp_checksum:
                 pseudo = u32(source) + u32(destination) + bytes([0, 17]) + u16(length)
                 segment[6:8] = u16(l4_checksum(pseudo, bytes(segment)) or 0xFFFF)
+        elif protocol == 1:
+            segment = bytearray(payload)
         else:
             segment = bytearray(u16(sport) + u16(dport) + random_bytes(rng, 16) + payload)
         total = 4 * ihl + len(segment)
@@ -419,6 +427,23 @@
             frame = frame[:truncate]
         return frame + padding
 
+    def icmp(self, endpoint=None, lep_address=None, length=56, message=None, ip=None):
+        rng = self.rng
+        if lep_address is None:
+            lep_address = self.lep[endpoint]
+        if message is None:
+            message = icmp_message(8, 0, u16(rng.getrandbits(16)) + u16(rng.randrange(1, 1000)),
+                                   random_bytes(rng, length - 8))
+        return self.outer.ethernet(0x0800, self.outer.ipv4_udp(lep_address, message, protocol=1, **(ip or {})))
+
+    def too_big(self, endpoint, mtu, ip=None):
+        # fragmentation needed, quoting a GTP-U packet that the endpoint sent with DF set
+        rng = self.rng
+        peer = ipv4(10, 20, rng.randrange(256), rng.randrange(1, 255))
+        sent = self.outer.ipv4_udp(peer, b"", sport=2152, source=self.lep[endpoint], flags=0x4000,
+                                   total_length=mtu + 60, udp_length=mtu + 40)
+        return self.icmp(endpoint, message=icmp_message(3, 4, u16(0) + u16(mtu), sent[:28]), ip=ip)
+
 
 # case files
 
@@ -464,7 +489,7 @@
 
     # traffic
 
-    def send(self, frame, gap=0, expect=None, later_gaps=()):
+    def send(self, frame, gap=0, expect=None, later_gaps=(), stale=b""):
         if max((gap,) + tuple(later_gaps)) > MAX_GAP:
             raise ModelError("gap over %d" % MAX_GAP)
         beats = frame_beats(frame, gap)
@@ -472,6 +497,9 @@
             raise ModelError("more gaps than beats after the first")
         for beat, pause in zip(beats[1:], later_gaps):
             beat.gap = pause
+        # stale holds what the bus still carries in the last beat after the frame's end
+        end = BEAT_BYTES - beats[-1].empty
+        beats[-1].data = beats[-1].data[:end] + bytes(stale).ljust(BEAT_BYTES, b"\x00")[end:BEAT_BYTES]
         self.beats.extend(beats)
         self.expect.append(expect)
 
@@ -588,7 +616,7 @@
             handle.write("Frames: %s\n\n" % ", ".join("%s %d" % (DISPOSITION_NAMES[d], totals[d]) for d in range(4)))
             hits = {}
             for record in self.model.frames:
-                if record.parse.hit is not None and record.parse.step == 12:
+                if record.parse.hit is not None and record.parse.step == 13:
                     key = (record.parse.hit.way, record.parse.hit.entry)
                     hits[key] = hits.get(key, 0) + 1
             handle.write("Lookup hits by way and entry: %s\n"
@@ -624,13 +652,18 @@
 def build_directed(window, seed):
     case = Case("directed", window, seed, """
 Every disposition and every recognition step, one or a few frames each, in step order: outer
-EtherType, IP version and endpoint (valid bit, duplicate addresses), protocol, IHL, fragments, UDP
-port, GTP-U version and PT, message types, header chain (zero length, unknown comprehension-required
-type, ends beyond the window), inner version and length limits, short frames, lookup misses, and
-FORWARD for inner IPv4 and IPv6 through every way and entry. Also covers the step order where two
-checks fail, a key placed twice (lowest way and entry 0 win), the flow-hash example flow, both TTL
-selects, the spare-copy flag for both inner versions, truncated frames (ERROR) and a frame closed by a
-start inside it.
+EtherType, IP version and endpoint (valid bit, duplicate addresses), ICMP to a local endpoint (echo
+requests, a fragmentation-needed message, with options, fragmented, in one beat) and ICMP to addresses
+of no valid endpoint, protocol (TCP and every value one bit away from ICMP but UDP), IHL, fragments,
+UDP port, GTP-U version and PT, message types, header chain (zero length, unknown
+comprehension-required type, ends beyond the window), inner version and length limits, short frames,
+lookup misses, and FORWARD for inner IPv4 and IPv6 through every way and entry. Also covers the step
+order where two checks fail, a key placed twice (lowest way and entry 0 win), the flow-hash example
+flow, both TTL selects, the spare-copy flag for both inner versions, truncated frames (ERROR) and a
+frame closed by a start inside it. Last, endpoint 0 moves to 0.0.0.0 during traffic, which frames
+that end before their destination address match: ICMP whose protocol byte is the frame's last byte
+(PUNT), and frames of 23 and 20 bytes whose beat still holds protocol 1 at byte 23, past their end,
+where it reads as zero (BYPASS).
 """)
     rng = case.rng
     lep = [ipv4(10, 200, 0, 1 + i) for i in range(8)]
@@ -674,38 +707,38 @@
 
     # FORWARD, every way and entry, both inner versions
     flow = inner_ipv4(rng, 84, 17, source=ipv4(10, 0, 0, 1), destination=ipv4(10, 0, 0, 2), sport=1234, dport=80)
-    case.send(setup.gpdu(example, inner=flow), expect=(fw, 12))
+    case.send(setup.gpdu(example, inner=flow), expect=(fw, 13))
     # spare-copy profile: the outer DSCP from either inner version, whose ECN bits are set
-    case.send(setup.gpdu(example, inner=inner_ipv4(rng, 60, 6, tos=0xB9)), expect=(fw, 12))
-    case.send(setup.gpdu(example, inner=inner_ipv6(rng, 80, 17, traffic_class=0x6E)), expect=(fw, 12))
+    case.send(setup.gpdu(example, inner=inner_ipv4(rng, 60, 6, tos=0xB9)), expect=(fw, 13))
+    case.send(setup.gpdu(example, inner=inner_ipv6(rng, 80, 17, traffic_class=0x6E)), expect=(fw, 13))
     # 79-byte G-PDU: inner IPv4 UDP with one payload byte, ends inside the window
     keepalive = inner_ipv4(rng, 29, 17, sport=4500, dport=4500)
-    case.send(setup.gpdu(plain[1], inner=keepalive), expect=(fw, 12))
+    case.send(setup.gpdu(plain[1], inner=keepalive), expect=(fw, 13))
     for i, tunnel in enumerate(cluster):
         case.send(setup.gpdu(tunnel, version=4, length=40 + 24 * i, header_length=[8, 12, 16, 20][i % 4],
-                             protocol=[6, 17, 1, 6][i % 4]), expect=(fw, 12))
+                             protocol=[6, 17, 1, 6][i % 4]), expect=(fw, 13))
     for i, tunnel in enumerate(cluster_v6):
         case.send(setup.gpdu(tunnel, version=6, length=[40, 60, 100, 200][i % 4] + i,
                              header_length=min(window, 8 + 8 * i), protocol=[6, 17, 58, 59][i % 4]),
-                  expect=(fw, 12))
-    case.send(setup.gpdu(plain[0], version=4, length=120, options_words=2, protocol=6), expect=(fw, 12))
-    case.send(setup.gpdu(plain[1], version=4, length=96, options_words=1, protocol=17), expect=(fw, 12))
-    case.send(setup.gpdu(to_lep5, version=4, length=64, protocol=6), expect=(fw, 12))
-    case.send(setup.gpdu(to_lep1, version=6, length=80, protocol=17), expect=(fw, 12))
-    case.send(setup.gpdu(to_lep1, lep_address=lep[6], length=80), expect=(fw, 12))
-    case.send(setup.gpdu(to_lep5, version=6, length=72, protocol=6), expect=(fw, 12))
-    case.send(setup.gpdu(first_copy, length=60), expect=(fw, 12))
-    case.send(setup.gpdu(bucket_first, version=6, length=90), expect=(fw, 12))
+                  expect=(fw, 13))
+    case.send(setup.gpdu(plain[0], version=4, length=120, options_words=2, protocol=6), expect=(fw, 13))
+    case.send(setup.gpdu(plain[1], version=4, length=96, options_words=1, protocol=17), expect=(fw, 13))
+    case.send(setup.gpdu(to_lep5, version=4, length=64, protocol=6), expect=(fw, 13))
+    case.send(setup.gpdu(to_lep1, version=6, length=80, protocol=17), expect=(fw, 13))
+    case.send(setup.gpdu(to_lep1, lep_address=lep[6], length=80), expect=(fw, 13))
+    case.send(setup.gpdu(to_lep5, version=6, length=72, protocol=6), expect=(fw, 13))
+    case.send(setup.gpdu(first_copy, length=60), expect=(fw, 13))
+    case.send(setup.gpdu(bucket_first, version=6, length=90), expect=(fw, 13))
     for bits in (0x1, 0x2, 0x3):
-        case.send(setup.gpdu(plain[2], length=70, chain=(bits, [])), expect=(fw, 12))
+        case.send(setup.gpdu(plain[2], length=70, chain=(bits, [])), expect=(fw, 13))
     # S alone with a nonzero byte 53, which must be ignored
-    case.send(setup.gpdu(plain[3], length=70, chain=(0x2, []), gtpu={"byte53": 0x85}), expect=(fw, 12))
-    case.send(setup.gpdu(plain[3], length=70, chain=(0x4, [])), expect=(fw, 12))
+    case.send(setup.gpdu(plain[3], length=70, chain=(0x2, []), gtpu={"byte53": 0x85}), expect=(fw, 13))
+    case.send(setup.gpdu(plain[3], length=70, chain=(0x4, [])), expect=(fw, 13))
     case.send(setup.gpdu(plain[4], version=6, length=100,
-                         chain=(0x4, [extension(0x85, 2, rng), extension(0x40, 1, rng)])), expect=(fw, 12))
+                         chain=(0x4, [extension(0x85, 2, rng), extension(0x40, 1, rng)])), expect=(fw, 13))
     case.send(setup.gpdu(plain[5], version=6, length=100,
-                         chain=(0x4, [extension(0x21, 2, rng), extension(0xC0, 1, rng)])), expect=(fw, 12))
-    case.send(setup.gpdu(plain[5], length=100, padding=bytes(8)), expect=(fw, 12))
+                         chain=(0x4, [extension(0x21, 2, rng), extension(0xC0, 1, rng)])), expect=(fw, 13))
+    case.send(setup.gpdu(plain[5], length=100, padding=bytes(8)), expect=(fw, 13))
 
     # step 1
     ipv4_frame = setup.gpdu(plain[0], length=60)
@@ -717,62 +750,94 @@
               expect=(byp, 1))
     case.send(setup.gpdu(teid=plain[0].teid, endpoint=4, length=60), expect=(byp, 1))
     case.send(ipv4_frame[:12], expect=(byp, 1))
-    # step 2, also ahead of step 3
-    case.send(setup.gpdu(plain[0], length=60, ip={"protocol": 6}), expect=(byp, 2))
-    case.send(setup.gpdu(plain[0], length=60, ip={"protocol": 6, "ihl": 6}), expect=(byp, 2))
-    # step 3, also ahead of step 5
-    case.send(setup.gpdu(plain[0], length=60, ip={"ihl": 6}), expect=(pu, 3))
-    case.send(setup.gpdu(plain[0], length=60, ip={"ihl": 7, "dport": 2153}), expect=(pu, 3))
-    # step 4
-    case.send(setup.gpdu(plain[0], length=200, ip={"flags": 0x2000}), expect=(pu, 4))
-    case.send(setup.gpdu(plain[0], length=200, ip={"flags": 0x0001}), expect=(pu, 4))
-    case.send(setup.gpdu(plain[0], length=200, ip={"flags": 0x4000}), expect=(fw, 12))
+    # step 2, also ahead of steps 4 and 5
+    case.send(setup.icmp(2, length=64), expect=(pu, 2))
+    case.send(setup.icmp(5, length=64), expect=(pu, 2))
+    case.send(setup.icmp(6, length=1400), expect=(pu, 2))
+    case.send(setup.too_big(7, 1400), expect=(pu, 2))
+    case.send(setup.icmp(0, length=18), expect=(pu, 2))
+    case.send(setup.icmp(1, length=22), expect=(pu, 2))
+    case.send(setup.icmp(2, length=64, ip={"ihl": 6}), expect=(pu, 2))
+    case.send(setup.too_big(2, 1280, ip={"ihl": 15}), expect=(pu, 2))
+    case.send(setup.icmp(2, length=1480, ip={"flags": 0x2000}), expect=(pu, 2))
+    case.send(setup.icmp(2, message=random_bytes(rng, 528), ip={"flags": 0x00B9}), expect=(pu, 2))
+    case.send(setup.icmp(7, length=64, ip={"ihl": 7, "flags": 0x2001}), expect=(pu, 2))
+    case.send(setup.icmp(lep_address=lep[4], length=64), expect=(byp, 1))
+    case.send(setup.icmp(lep_address=ipv4(10, 200, 9, 9), length=64), expect=(byp, 1))
+    case.send(setup.icmp(2, length=64, ip={"version": 6}), expect=(byp, 1))
+    case.send(setup.gpdu(plain[0], length=60), expect=(fw, 13))
+    # step 3, also ahead of step 4
+    case.send(setup.gpdu(plain[0], length=60, ip={"protocol": 6}), expect=(byp, 3))
+    case.send(setup.gpdu(plain[0], length=60, ip={"protocol": 6, "ihl": 6}), expect=(byp, 3))
+    for protocol in (0x00, 0x03, 0x05, 0x09, 0x21, 0x41, 0x81):
+        case.send(setup.gpdu(plain[0], length=60, ip={"protocol": protocol}), expect=(byp, 3))
+    # step 4, also ahead of step 6
+    case.send(setup.gpdu(plain[0], length=60, ip={"ihl": 6}), expect=(pu, 4))
+    case.send(setup.gpdu(plain[0], length=60, ip={"ihl": 7, "dport": 2153}), expect=(pu, 4))
     # step 5
-    case.send(setup.gpdu(plain[0], length=60, ip={"dport": 2153}), expect=(byp, 5))
-    case.send(setup.gpdu(plain[0], length=60, ip={"dport": 2123}), expect=(byp, 5))
+    case.send(setup.gpdu(plain[0], length=200, ip={"flags": 0x2000}), expect=(pu, 5))
+    case.send(setup.gpdu(plain[0], length=200, ip={"flags": 0x0001}), expect=(pu, 5))
+    case.send(setup.gpdu(plain[0], length=200, ip={"flags": 0x4000}), expect=(fw, 13))
     # step 6
-    case.send(setup.gpdu(plain[0], length=60, gtpu={"flags": 0x50}), expect=(pu, 6))
-    case.send(setup.gpdu(plain[0], length=60, gtpu={"flags": 0x20}), expect=(pu, 6))
-    case.send(setup.gpdu(plain[0], length=60, gtpu={"flags": 0x40, "message_type": 1}), expect=(pu, 6))
+    case.send(setup.gpdu(plain[0], length=60, ip={"dport": 2153}), expect=(byp, 6))
+    case.send(setup.gpdu(plain[0], length=60, ip={"dport": 2123}), expect=(byp, 6))
     # step 7
+    case.send(setup.gpdu(plain[0], length=60, gtpu={"flags": 0x50}), expect=(pu, 7))
+    case.send(setup.gpdu(plain[0], length=60, gtpu={"flags": 0x20}), expect=(pu, 7))
+    case.send(setup.gpdu(plain[0], length=60, gtpu={"flags": 0x40, "message_type": 1}), expect=(pu, 7))
+    # step 8
     for message_type in (1, 2, 26, 254):
         case.send(setup.gpdu(plain[0], inner=b"" if message_type != 26 else random_bytes(rng, 12),
-                             chain=(0x2, []), gtpu={"message_type": message_type}), expect=(pu, 7))
-    # step 8
-    case.send(setup.gpdu(plain[1], length=60, chain=(0x4, [(0x85, 0, b"\x00\x09")])), expect=(pu, 8))
-    case.send(setup.gpdu(plain[1], length=60, chain=(0x4, [extension(0x86, 1, rng)])), expect=(pu, 8))
+                             chain=(0x2, []), gtpu={"message_type": message_type}), expect=(pu, 8))
+    # step 9
+    case.send(setup.gpdu(plain[1], length=60, chain=(0x4, [(0x85, 0, b"\x00\x09")])), expect=(pu, 9))
+    case.send(setup.gpdu(plain[1], length=60, chain=(0x4, [extension(0x86, 1, rng)])), expect=(pu, 9))
     case.send(setup.gpdu(plain[1], length=60, chain=(0x4, [extension(0x85, 1, rng), extension(0xFE, 1, rng)])),
-              expect=(pu, 8))
-    case.send(setup.gpdu(plain[1], length=60, chain=(0x4, [extension(0x7F, 1, rng)])), expect=(fw, 12))
+              expect=(pu, 9))
+    case.send(setup.gpdu(plain[1], length=60, chain=(0x4, [extension(0x7F, 1, rng)])), expect=(fw, 13))
     over = (window - 12) // 4 + 1
-    case.send(setup.gpdu(plain[1], length=60, chain=(0x4, [extension(0x81, over, rng)])), expect=(pu, 8))
-    # step 9
-    case.send(setup.gpdu(plain[2], inner=bytes([0x55]) + random_bytes(rng, 59)), expect=(pu, 9))
-    case.send(setup.gpdu(plain[2], length=60, gtpu={"length": 19}), expect=(pu, 9))
-    case.send(setup.gpdu(plain[2], version=6, length=60, gtpu={"length": 39}), expect=(pu, 9))
-    case.send(setup.gpdu(plain[2], length=60, chain=chain_to(rng, 16), gtpu={"length": 4}), expect=(pu, 9))
-    case.send(setup.gpdu(plain[2], length=60, gtpu={"length": 65486}), expect=(pu, 9))
+    case.send(setup.gpdu(plain[1], length=60, chain=(0x4, [extension(0x81, over, rng)])), expect=(pu, 9))
     # step 10
-    case.send(setup.gpdu(plain[2], length=40, truncate=42 + 8 + 19), expect=(pu, 10))
-    case.send(setup.gpdu(plain[2], version=6, length=60, header_length=12, truncate=42 + 12 + 39),
-              expect=(pu, 10))
+    case.send(setup.gpdu(plain[2], inner=bytes([0x55]) + random_bytes(rng, 59)), expect=(pu, 10))
+    case.send(setup.gpdu(plain[2], length=60, gtpu={"length": 19}), expect=(pu, 10))
+    case.send(setup.gpdu(plain[2], version=6, length=60, gtpu={"length": 39}), expect=(pu, 10))
+    case.send(setup.gpdu(plain[2], length=60, chain=chain_to(rng, 16), gtpu={"length": 4}), expect=(pu, 10))
+    case.send(setup.gpdu(plain[2], length=60, gtpu={"length": 65486}), expect=(pu, 10))
     # step 11
-    case.send(setup.gpdu(teid=0x0DEAD000, endpoint=2, length=60), expect=(pu, 11))
-    case.send(setup.gpdu(teid=plain[0].teid, endpoint=other_endpoint, length=60),
+    case.send(setup.gpdu(plain[2], length=40, truncate=42 + 8 + 19), expect=(pu, 11))
+    case.send(setup.gpdu(plain[2], version=6, length=60, header_length=12, truncate=42 + 12 + 39),
               expect=(pu, 11))
-    case.send(setup.gpdu(teid=invalid_teid, endpoint=0, length=60), expect=(pu, 11))
+    # step 12
+    case.send(setup.gpdu(teid=0x0DEAD000, endpoint=2, length=60), expect=(pu, 12))
+    case.send(setup.gpdu(teid=plain[0].teid, endpoint=other_endpoint, length=60),
+              expect=(pu, 12))
+    case.send(setup.gpdu(teid=invalid_teid, endpoint=0, length=60), expect=(pu, 12))
 
     # ERROR: truncated, the largest inner length, a frame closed by a start
-    case.send(setup.gpdu(plain[3], length=200, truncate=42 + 8 + 150), expect=(er, 12))
-    case.send(setup.gpdu(plain[4], version=6, length=300, header_length=16, truncate=200), expect=(er, 12))
-    case.send(setup.gpdu(plain[4], length=100, gtpu={"length": 65485}), expect=(er, 12))
+    case.send(setup.gpdu(plain[3], length=200, truncate=42 + 8 + 150), expect=(er, 13))
+    case.send(setup.gpdu(plain[4], version=6, length=300, header_length=16, truncate=200), expect=(er, 13))
+    case.send(setup.gpdu(plain[4], length=100, gtpu={"length": 65485}), expect=(er, 13))
     closed = frame_beats(setup.gpdu(plain[5], length=200))
     case.beats.extend(closed[:2])
-    case.send(setup.gpdu(plain[5], length=60), expect=(er, 12))
-    case.send(setup.gpdu(plain[5], length=60), expect=(fw, 12))
+    case.send(setup.gpdu(plain[5], length=60), expect=(er, 13))
+    case.send(setup.gpdu(plain[5], length=60), expect=(fw, 13))
+
+    # Endpoint 0 moves to 0.0.0.0, which frames that end before byte 30 match. We write it
+    # behind an ARP frame that no endpoint affects, after the frames ahead have left, and the
+    # next start waits long enough for the write to land.
+    carrier = len(case.beats)
+    case.send(out.ethernet(0x0806, random_bytes(rng, 28)), gap=64, expect=(byp, 1))
+    case.mid.append((carrier, OP_WRITE, REG_LEP_ADDR[0], 0, len(case.beats)))
+    ping = setup.icmp(lep_address=0, length=18)
+    case.send(ping, gap=NEW_TUNNEL_GAP, expect=(pu, 2))
+    case.send(ping[:24], stale=ping, expect=(pu, 2))
+    case.send(ping[:23], stale=ping, expect=(byp, 3))
+    case.send(ping[:20], stale=ping, expect=(byp, 3))
+    case.send(setup.gpdu(plain[2], length=60), expect=(fw, 13))
 
     read_counters(case)
     case.post_read(REG_ENCAP)
+    case.post_read(REG_LEP_ADDR[0])
     return case
 
 
@@ -783,10 +848,10 @@
 Chains ending exactly at the parse window (H = W) and one step past it, the last length byte just inside
 and just outside the window, for inner IPv4 and IPv6; truncated frames (ERROR), padded frames (padding
 dropped, some of it nonzero), GTP-U lengths shorter and longer than the data, wrong outer and inner
-length fields that the slice ignores, the shortest frames around step 10, inner IPv4 ports read from
+length fields that the slice ignores, the shortest frames around step 11, inner IPv4 ports read from
 padding and from beyond the frame end, frames whose output has more and fewer beats than their input,
 every last-beat empty count of the output from 0 to 63, frames whose beat 2 comes after a pause
-while inner IPv6 ports or the step 10 length lie past byte 127, and, for every extension start and
+while inner IPv6 ports or the step 11 length lie past byte 127, and, for every extension start and
 length inside the window and in the GTP-U header, next types on both sides of each edge of the known
 set (0x7F, 0x80, 0x81, 0x85, 0x86, 0xBF, 0xC0, 0xC1, 0xFF).
 """)
@@ -803,25 +868,25 @@
         tunnel = rng.choice(tunnels)
         length = 100 if version == 4 else 120
         # H = W exactly
-        case.send(setup.gpdu(tunnel, version=version, length=length, header_length=W), expect=(fw, 12))
+        case.send(setup.gpdu(tunnel, version=version, length=length, header_length=W), expect=(fw, 13))
         case.send(setup.gpdu(tunnel, version=version, length=length, header_length=W, kinds="pdu"),
-                  expect=(fw, 12))
+                  expect=(fw, 13))
         # H = W with another type following: its length byte is at 42 + W
         flag_bits, extensions = chain_to(rng, W)
         case.send(setup.gpdu(tunnel, version=version, length=length, chain=(flag_bits, extensions),
-                             gtpu={"last_next": 0x85}), expect=(pu, 8))
+                             gtpu={"last_next": 0x85}), expect=(pu, 9))
         # last length byte at 42 + W - 4: one word reaches W, two words reach W + 4
         flag_bits, extensions = chain_to(rng, W - 4)
         case.send(setup.gpdu(tunnel, version=version, length=length,
-                             chain=(flag_bits, extensions + [extension(0x85, 1, rng)])), expect=(fw, 12))
+                             chain=(flag_bits, extensions + [extension(0x85, 1, rng)])), expect=(fw, 13))
         case.send(setup.gpdu(tunnel, version=version, length=length,
-                             chain=(flag_bits, extensions + [extension(0x85, 2, rng)])), expect=(pu, 8))
+                             chain=(flag_bits, extensions + [extension(0x85, 2, rng)])), expect=(pu, 9))
         # one long extension from byte 54 reaching W and W + 4
         words = (W - 12) // 4
         case.send(setup.gpdu(tunnel, version=version, length=length,
-                             chain=(0x4, [extension(0x84, words, rng)])), expect=(fw, 12))
+                             chain=(0x4, [extension(0x84, words, rng)])), expect=(fw, 13))
         case.send(setup.gpdu(tunnel, version=version, length=length,
-                             chain=(0x4, [extension(0x84, words + 1, rng)])), expect=(pu, 8))
+                             chain=(0x4, [extension(0x84, words + 1, rng)])), expect=(pu, 9))
 
     # truncated, padded and length-mismatched
     for version in (4, 6):
@@ -829,63 +894,63 @@
         base = 20 if version == 4 else 40
         for header_length in (8, W):
             frame = setup.gpdu(tunnel, version=version, length=300, header_length=header_length)
-            case.send(frame[:42 + header_length + base], expect=(er, 12))
-            case.send(frame[:42 + header_length + 299], expect=(er, 12))
-            case.send(frame[:42 + header_length + 200], expect=(er, 12))
-        case.send(setup.gpdu(tunnel, version=version, length=base + 30, padding=bytes(20)), expect=(fw, 12))
+            case.send(frame[:42 + header_length + base], expect=(er, 13))
+            case.send(frame[:42 + header_length + 299], expect=(er, 13))
+            case.send(frame[:42 + header_length + 200], expect=(er, 13))
+        case.send(setup.gpdu(tunnel, version=version, length=base + 30, padding=bytes(20)), expect=(fw, 13))
         case.send(setup.gpdu(tunnel, version=version, length=base + 64, header_length=16,
-                             padding=random_bytes(rng, 37)), expect=(fw, 12))
+                             padding=random_bytes(rng, 37)), expect=(fw, 13))
         case.send(setup.gpdu(tunnel, version=version, length=200, header_length=12,
-                             gtpu={"length": 4 + 150}), expect=(fw, 12))
-        case.send(setup.gpdu(tunnel, version=version, length=200, gtpu={"length": 260}), expect=(er, 12))
+                             gtpu={"length": 4 + 150}), expect=(fw, 13))
+        case.send(setup.gpdu(tunnel, version=version, length=200, gtpu={"length": 260}), expect=(er, 13))
         case.send(setup.gpdu(tunnel, version=version, length=150, ip={"total_length": 1500, "udp_length": 9}),
-                  expect=(fw, 12))
+                  expect=(fw, 13))
     tunnel = rng.choice(tunnels)
-    case.send(setup.gpdu(tunnel, inner=inner_ipv4(rng, 120, 6, total_length=60)), expect=(fw, 12))
+    case.send(setup.gpdu(tunnel, inner=inner_ipv4(rng, 120, 6, total_length=60)), expect=(fw, 13))
 
-    # shortest frames for step 10
+    # shortest frames for step 11
     for version, base in ((4, 20), (6, 40)):
         for header_length in (8, 12, W):
             tunnel = rng.choice(tunnels)
             frame = setup.gpdu(tunnel, version=version, length=base, header_length=header_length,
                                protocol=6 if version == 4 else 17)
-            case.send(frame[:42 + header_length + base], expect=(fw, 12))
-            case.send(frame[:42 + header_length + base - 1], expect=(pu, 10))
+            case.send(frame[:42 + header_length + base], expect=(fw, 13))
+            case.send(frame[:42 + header_length + base - 1], expect=(pu, 11))
 
     # ports from padding: the inner header ends the packet and the bytes after it are read
     tunnel = rng.choice(tunnels)
     case.send(setup.gpdu(tunnel, inner=inner_ipv4(rng, 20, 17), padding=bytes([0x12, 0x34, 0x56, 0x78, 0x9A])),
-              expect=(fw, 12))
-    case.send(setup.gpdu(tunnel, inner=inner_ipv4(rng, 20, 6), padding=bytes([0xAB, 0xCD])), expect=(fw, 12))
+              expect=(fw, 13))
+    case.send(setup.gpdu(tunnel, inner=inner_ipv4(rng, 20, 6), padding=bytes([0xAB, 0xCD])), expect=(fw, 13))
     case.send(setup.gpdu(tunnel, version=6, inner=inner_ipv6(rng, 40, 6), header_length=W,
-                         padding=bytes([0x0F, 0xF0, 0x11])), expect=(fw, 12))
+                         padding=bytes([0x0F, 0xF0, 0x11])), expect=(fw, 13))
 
     # growth and shrink
     for header_length, length in ((8, 78), (8, 14 + 64 * 3), (12, 60), (W, 40), (W, 38 + 64), (W, 1000)):
         if length < 20:
             continue
         case.send(setup.gpdu(rng.choice(tunnels), version=4, length=length, header_length=header_length),
-                  expect=(fw, 12))
+                  expect=(fw, 13))
     for header_length, length in ((8, 78), (W, 40), (W, 41 + 64 * 2)):
         case.send(setup.gpdu(rng.choice(tunnels), version=6, length=max(length, 40), header_length=header_length),
-                  expect=(fw, 12))
+                  expect=(fw, 13))
 
     # every output empty count
     for remainder in range(64):
         length = 128 + remainder
         header_length = 4 * rng.randrange(2, W // 4 + 1)
         case.send(setup.gpdu(rng.choice(tunnels), version=rng.choice((4, 6)), length=length,
-                             header_length=header_length), gap=rng.choice((0, 0, 1, 3)), expect=(fw, 12))
+                             header_length=header_length), gap=rng.choice((0, 0, 1, 3)), expect=(fw, 13))
 
-    # beat 2 late: inner IPv6 ports and the step 10 length sit past byte 127
+    # beat 2 late: inner IPv6 ports and the step 11 length sit past byte 127
     for pause in (1, 2, 3, 4, 7, 12):
         tunnel = rng.choice(tunnels)
         case.send(setup.gpdu(tunnel, version=6, inner=inner_ipv6(rng, 150, 17), header_length=W),
-                  later_gaps=(0, pause), expect=(fw, 12))
+                  later_gaps=(0, pause), expect=(fw, 13))
         frame = setup.gpdu(tunnel, version=6, length=40, header_length=W, protocol=6)
         if 42 + W + 39 > 2 * BEAT_BYTES:
-            case.send(frame[:42 + W + 40], later_gaps=(pause % 3, pause), expect=(fw, 12))
-            case.send(frame[:42 + W + 39], later_gaps=(0, pause), expect=(pu, 10))
+            case.send(frame[:42 + W + 40], later_gaps=(pause % 3, pause), expect=(fw, 13))
+            case.send(frame[:42 + W + 39], later_gaps=(0, pause), expect=(pu, 11))
 
     # boundary next types at every chain position
     carriers = (0x81, 0x82, 0x83, 0x84, 0x85, 0x40, 0xC0, 0x05)
@@ -900,13 +965,13 @@
                 known = not next_type & 0x80 or next_type in KNOWN_EXTENSIONS
                 case.send(setup.gpdu(rng.choice(tunnels), version=4 + 2 * (next_type & 1), length=60,
                                      chain=(0x4, extensions)),
-                          expect=(fw, 12) if known and end_word < W // 4 else (pu, 8))
+                          expect=(fw, 13) if known and end_word < W // 4 else (pu, 9))
 
     # boundary next types in the GTP-U header
     for next_type in BOUNDARY_TYPES:
         known = not next_type & 0x80 or next_type in KNOWN_EXTENSIONS
         case.send(setup.gpdu(rng.choice(tunnels), length=60, chain=(0x4, [extension(next_type, 1, rng)])),
-                  expect=(fw, 12) if known else (pu, 8))
+                  expect=(fw, 13) if known else (pu, 9))
 
     read_counters(case)
     return case
@@ -969,16 +1034,16 @@
     # closed FORWARD frames: cut inside the inner packet and after it
     tunnel = rng.choice(tunnels)
     close(setup.gpdu(tunnel, length=300, header_length=8), 2, setup.gpdu(tunnel, length=100),
-          expect=(ERROR, 12))
+          expect=(ERROR, 13))
     close(setup.gpdu(tunnel, version=6, length=70, header_length=window), 2, setup.gpdu(tunnel, length=100),
-          expect=(ERROR, 12))
+          expect=(ERROR, 13))
     # the chain continues into the closing beat, so the parse depends on the closing beat's bytes
     close(setup.gpdu(tunnel, version=6, length=70, header_length=window), 1, setup.gpdu(tunnel, length=100),
           expect=(ERROR, None))
     close(setup.gpdu(tunnel, length=40, padding=bytes(90)), 2, out.ethernet(0x0806, random_bytes(rng, 28)),
-          expect=(ERROR, 12))
+          expect=(ERROR, 13))
     close(setup.gpdu(tunnel, length=100), 1, out.ethernet(0x0806, random_bytes(rng, 28)), closer_eop=True,
-          expect=(ERROR, 12))
+          expect=(ERROR, 13))
 
     # one-beat frames back to back
     for i in range(16):
@@ -987,18 +1052,18 @@
             expect = (BYPASS, 1)
         elif i % 3 == 1:
             frame = setup.gpdu(rng.choice(tunnels), inner=b"", chain=(0x2, []), gtpu={"message_type": 1})
-            expect = (PUNT, 7)
+            expect = (PUNT, 8)
         else:
             frame = setup.gpdu(rng.choice(tunnels), length=40, truncate=64 - rng.randrange(0, 4))
-            expect = (PUNT, 10)
+            expect = (PUNT, 11)
         case.send(frame, expect=expect)
     stray(2)
     for i in range(8):
         case.send(setup.gpdu(rng.choice(tunnels), length=20, header_length=8, truncate=64 + i % 2 * 6),
-                  expect=(PUNT, 10) if i % 2 == 0 else (FORWARD, 12))
+                  expect=(PUNT, 11) if i % 2 == 0 else (FORWARD, 13))
         case.send(out.ethernet(0x0806, random_bytes(rng, 28)), expect=(BYPASS, 1))
     stray(2)
-    case.send(setup.gpdu(rng.choice(tunnels), length=100), expect=(FORWARD, 12))
+    case.send(setup.gpdu(rng.choice(tunnels), length=100), expect=(FORWARD, 13))
 
     read_counters(case)
     return case
@@ -1012,7 +1077,7 @@
     missing = [(rng.getrandbits(32), rng.choice(setup.endpoints)) for _ in range(8)]
     invalid_lep = [i for i in range(8) if not (setup.lep_valid >> i) & 1]
     weights = (("forward4", 30), ("forward6", 20), ("truncated", 4), ("padded", 3), ("bypass", 14),
-               ("miss", 5), ("message", 3), ("ihl", 2), ("fragment", 2), ("flags", 1), ("chain", 4),
+               ("miss", 5), ("message", 3), ("ihl", 2), ("fragment", 2), ("icmp", 2), ("flags", 1), ("chain", 4),
                ("inner", 3), ("short", 2), ("stray", 2 if strays else 0), ("close", 2 if strays else 0))
     names = [name for name, _ in weights]
     cumulative = [weight for _, weight in weights]
@@ -1066,7 +1131,7 @@
             if choice == 2 and invalid_lep:
                 return setup.gpdu(teid=tunnel.teid, endpoint=rng.choice(invalid_lep), length=80)
             if choice == 3:
-                return setup.gpdu(tunnel, length=inner_length() + 20, ip={"protocol": rng.choice((6, 1, 47))})
+                return setup.gpdu(tunnel, length=inner_length() + 20, ip={"protocol": rng.choice((6, 47, 50))})
             return setup.gpdu(tunnel, length=inner_length() + 20, ip={"dport": rng.choice((53, 2123, 4789, 2153))})
         if kind == "miss":
             teid, endpoint = rng.choice(missing)
@@ -1079,6 +1144,20 @@
         if kind == "fragment":
             return setup.gpdu(tunnel, length=inner_length() + 20,
                               ip={"flags": rng.choice((0x2000, 0x0010, 0x2100, 0x00B9))})
+        if kind == "icmp":
+            choice = rng.randrange(5)
+            endpoint = rng.choice(setup.endpoints)
+            if choice == 0:
+                return setup.icmp(lep_address=ipv4(10, 99, rng.randrange(256), rng.randrange(256)),
+                                  length=inner_length())
+            if choice == 1:
+                return setup.too_big(endpoint, rng.choice((1280, 1400, 1500)))
+            if choice == 2:
+                return setup.icmp(endpoint, length=inner_length(), ip={"ihl": rng.randrange(6, 16)})
+            if choice == 3:
+                return setup.icmp(endpoint, length=inner_length(),
+                                  ip={"flags": rng.choice((0x2000, 0x0010, 0x2100, 0x00B9))})
+            return setup.icmp(endpoint, length=inner_length())
         if kind == "flags":
             return setup.gpdu(tunnel, length=80, gtpu={"flags": rng.choice((0x20, 0x50, 0x70, 0x0A))})
         if kind == "chain":
@@ -1243,7 +1322,7 @@
 
     def send_forward(frame, gap=0):
         case.send(frame, gap=gap,
-                  expect=(FORWARD, 12))
+                  expect=(FORWARD, 13))
 
     def send_unmodified(frame_and_disposition, gap=0):
         frame, disposition = frame_and_disposition
@@ -1476,16 +1555,16 @@
     case.mid.append((mid_start, OP_READ, profile_address(new_profile, 3), None, latest))
 
     new_tunnel = Tunnel(new_teid, busy.endpoint, new_profile, 0, busy.bucket, 1)
-    case.send(setup.gpdu(new_tunnel, length=100), gap=NEW_TUNNEL_GAP, expect=(FORWARD, 12))
-    case.send(setup.gpdu(new_tunnel, version=6, length=100), expect=(FORWARD, 12))
-    case.send(setup.gpdu(neighbour, length=60), expect=(PUNT, 11))
-    case.send(setup.gpdu(busy, length=60), expect=(FORWARD, 12))
+    case.send(setup.gpdu(new_tunnel, length=100), gap=NEW_TUNNEL_GAP, expect=(FORWARD, 13))
+    case.send(setup.gpdu(new_tunnel, version=6, length=100), expect=(FORWARD, 13))
+    case.send(setup.gpdu(neighbour, length=60), expect=(PUNT, 12))
+    case.send(setup.gpdu(busy, length=60), expect=(FORWARD, 13))
     for _ in range(20):
         case.send(setup.gpdu(rng.choice(tunnels[2:]), version=rng.choice((4, 6)), length=rng.randrange(40, 300)),
                   gap=rng.choice((0, 3)))
     case.send(out_of_slice(setup), expect=(BYPASS, 1))
-    case.send(setup.gpdu(rng.choice(tunnels[2:]), length=60, gtpu={"message_type": 1}), expect=(PUNT, 7))
-    case.send(setup.gpdu(rng.choice(tunnels[2:]), length=200, truncate=150), expect=(ERROR, 12))
+    case.send(setup.gpdu(rng.choice(tunnels[2:]), length=60, gtpu={"message_type": 1}), expect=(PUNT, 8))
+    case.send(setup.gpdu(rng.choice(tunnels[2:]), length=200, truncate=150), expect=(ERROR, 13))
 
     # Profile accesses back to back against a profile read every second cycle. Rows that the
     # traffic uses are read and rewritten unchanged, and spare rows in every bank get new values.
@@ -1511,7 +1590,7 @@
         accesses.append((OP_READ, profile_address(used, (round_number + 1) % 4), None))
     for _ in range(2000):
         case.send(setup.gpdu(rng.choice(hitting), version=4, length=64, header_length=8,
-                             protocol=rng.choice((6, 17))), expect=(FORWARD, 12))
+                             protocol=rng.choice((6, 17))), expect=(FORWARD, 13))
     for op, address, data in accesses:
         case.mid.append((first_beat, op, address, data, len(case.beats)))
 
--- a/tb/tb_arboga_iwf.sv
+++ b/tb/tb_arboga_iwf.sv
@@ -23,6 +23,8 @@
     localparam int REASON_FRAGMENT = 1;
     localparam int REASON_SHORT    = 2;
     localparam int REASON_CLOSED   = 3;
+    localparam int REASON_ICMP     = 4;
+    localparam int REASON_STALE    = 5;
 
     localparam int WATCHDOG_CYCLES = 20000;
     localparam int RUN_LIMIT_CYCLES = 2000000;
@@ -395,7 +397,16 @@
                 endpoint = i;
             end
         end
-        if (endpoint < 0 || bytes[23] != 8'd17) begin
+        if (endpoint < 0) begin
+            return pack_result(REASON_NONE, -1, BYPASS);
+        end
+        if (bytes[23] == 8'd1) begin
+            return pack_result(REASON_ICMP, -1, PUNT);
+        end
+        if (length <= 23 && head[1023 - 8 * 23 -: 8] == 8'd1) begin
+            return pack_result(REASON_STALE, -1, BYPASS);
+        end
+        if (bytes[23] != 8'd17) begin
             return pack_result(REASON_NONE, -1, BYPASS);
         end
         if (bytes[14][3:0] != 4'd5) begin
@@ -474,6 +485,8 @@
     int  fragments_checked = 0;
     int  short_frames_checked = 0;
     int  closed_frames_checked = 0;
+    int  icmp_frames_checked = 0;
+    int  stale_frames_checked = 0;
     int  frames_classified = 0;
     int  latency_max = 0;
     int  blocked_run = 0;
@@ -740,6 +753,8 @@
                 REASON_FRAGMENT: fail($sformatf("frame %0d is an outer fragment and left with disposition %0d, not PUNT", egress_frames, disposition));
                 REASON_SHORT: fail($sformatf("frame %0d is a 79-byte G-PDU and left with disposition %0d, not FORWARD", egress_frames, disposition));
                 REASON_CLOSED: fail($sformatf("frame %0d was closed by a start and left with disposition %0d, not ERROR", egress_frames, disposition));
+                REASON_ICMP: fail($sformatf("frame %0d is ICMP to a local endpoint and left with disposition %0d, not PUNT", egress_frames, disposition));
+                REASON_STALE: fail($sformatf("frame %0d ends before byte 23, which holds protocol 1 on the bus, and left with disposition %0d, not BYPASS", egress_frames, disposition));
                 default: fail($sformatf("frame %0d left with disposition %0d, its headers give %0d", egress_frames, disposition, expected));
             endcase
         end
@@ -747,6 +762,8 @@
             REASON_FRAGMENT: fragments_checked++;
             REASON_SHORT: short_frames_checked++;
             REASON_CLOSED: closed_frames_checked++;
+            REASON_ICMP: icmp_frames_checked++;
+            REASON_STALE: stale_frames_checked++;
             default: ;
         endcase
     endtask
@@ -1720,6 +1737,8 @@
                 play_short_gpdu();
                 require(fragments_checked > 0, "review case 2: no outer fragment in the directed case");
                 require(short_frames_checked > 0, "review case 3: no 79-byte G-PDU in the directed case");
+                require(icmp_frames_checked > 0, "no ICMP frame to a local endpoint in the directed case");
+                require(stale_frames_checked > 0, "no frame in the directed case ends before a protocol byte of 1 on the bus");
             end
             "random": begin
                 ready_mode = READY_RANDOM;
