--- a/rtl/iwf_builder.sv
+++ b/rtl/iwf_builder.sv
@@ -170,6 +170,9 @@
     /* verilator lint_off UNUSEDSIGNAL */
     logic        b2_spare_copy;
     /* verilator lint_on UNUSEDSIGNAL */
+    logic        b2_take_v6;
+    logic        b2_take_v4;
+    logic        b2_take_profile;
     logic [15:0] b2_udp_source_port;
     logic [15:0] b2_checksum_sum;
     logic        b2_clk;
@@ -198,6 +201,9 @@
         b2_inner_mac_select <= b1_inner_mac_select;
         b2_inner_v6         <= b1_inner_v6;
         b2_spare_copy       <= b1_spare_copy;
+        b2_take_v6          <= b1_spare_copy & b1_inner_v6;
+        b2_take_v4          <= b1_spare_copy & ~b1_inner_v6;
+        b2_take_profile     <= ~b1_spare_copy;
         b2_udp_source_port  <= {2'b11, b1_flow_hash};
         b2_checksum_sum     <= ones_add(with_source[31:16], with_source[15:0]);
     end
@@ -214,13 +220,20 @@
 
     // M: header beat
     // The version, IHL and TOS word joins the checksum here, after the first inner beat is registered.
+    // A spare-copy profile takes the DSCP from that beat: byte 1 of inner IPv4, or the top of the
+    // traffic class across bytes 0 and 1 of inner IPv6. B2 decodes the one-hot select, so that no
+    // gate stands between its registers and the DSCP select ahead of the checksum.
+    logic [5:0]   dscp;
     logic [15:0]  first_word;
     logic [15:0]  checksum;
     logic [47:0]  inner_dmac;
     logic [15:0]  inner_type;
     logic [511:0] header;
 
-    assign first_word = {8'h45, b2_dscp, 2'b00};
+    assign dscp       = ({6{b2_take_v6}} & inner_data[507:502])
+                      | ({6{b2_take_v4}} & inner_data[503:498])
+                      | ({6{b2_take_profile}} & b2_dscp);
+    assign first_word = {8'h45, dscp, 2'b00};
     assign checksum   = ~ones_add(b2_checksum_sum, first_word);
     assign inner_dmac = cfg_inner_dmac[48 * b2_inner_mac_select +: 48];
     assign inner_type = b2_inner_v6 ? 16'h86DD : 16'h0800;
