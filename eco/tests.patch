--- a/model/iwf_model.py
+++ b/model/iwf_model.py
@@ -524,7 +524,8 @@
 
         ip = bytearray(20)
         ip[0] = 0x45
-        ip[1] = profile.dscp << 2
+        # A spare-copy profile copies the inner DSCP and leaves ECN clear.
+        ip[1] = parse.fields.tos & 0xFC if profile.spare_copy else profile.dscp << 2
         ip[2:4] = (50 + inner_length).to_bytes(2, "big")
         ip[6:8] = (0x4000).to_bytes(2, "big")
         ip[8] = ttl
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -629,7 +629,8 @@
 type, ends beyond the window), inner version and length limits, short frames, lookup misses, and
 FORWARD for inner IPv4 and IPv6 through every way and entry. Also covers the step order where two
 checks fail, a key placed twice (lowest way and entry 0 win), the flow-hash example flow, both TTL
-selects, truncated frames (ERROR) and a frame closed by a start inside it.
+selects, the spare-copy flag for both inner versions, truncated frames (ERROR) and a frame closed by a
+start inside it.
 """)
     rng = case.rng
     lep = [ipv4(10, 200, 0, 1 + i) for i in range(8)]
@@ -674,6 +675,9 @@
     # FORWARD, every way and entry, both inner versions
     flow = inner_ipv4(rng, 84, 17, source=ipv4(10, 0, 0, 1), destination=ipv4(10, 0, 0, 2), sport=1234, dport=80)
     case.send(setup.gpdu(example, inner=flow), expect=(fw, 12))
+    # spare-copy profile: the outer DSCP from either inner version, whose ECN bits are set
+    case.send(setup.gpdu(example, inner=inner_ipv4(rng, 60, 6, tos=0xB9)), expect=(fw, 12))
+    case.send(setup.gpdu(example, inner=inner_ipv6(rng, 80, 17, traffic_class=0x6E)), expect=(fw, 12))
     # 79-byte G-PDU: inner IPv4 UDP with one payload byte, ends inside the window
     keepalive = inner_ipv4(rng, 29, 17, sport=4500, dport=4500)
     case.send(setup.gpdu(plain[1], inner=keepalive), expect=(fw, 12))
--- a/tb/tb_arboga_iwf.sv
+++ b/tb/tb_arboga_iwf.sv
@@ -220,7 +220,11 @@
     // simulation too.
     task automatic load_case(string name);
         string folder;
-        folder = {"tests/cases/", name, "/"};
+        string cases;
+        if (!$value$plusargs("cases=%s", cases)) begin
+            cases = "tests/cases/";
+        end
+        folder = {cases, name, "/"};
         case_name = name;
         for (int i = 0; i < 5; i++) begin
             count_words[i] = '1;
