--- a/rtl/arboga_iwf.sv
+++ b/rtl/arboga_iwf.sv
@@ -226,6 +226,7 @@
 
     // realigned beats to the merge stage
     logic         inner_first;
+    logic [9:0]   inner_first_head;
     logic         inner_waiting;
     logic         inner_take;
     logic         inner_valid;
@@ -309,6 +310,7 @@
         .align_desc_inner_length (align_desc_inner_length),
         .inner_take              (inner_take),
         .inner_first             (inner_first),
+        .inner_first_head        (inner_first_head),
         .inner_waiting           (inner_waiting),
         .inner_valid             (inner_valid),
         .inner_data              (inner_data),
@@ -340,6 +342,7 @@
         .header_desc_spare_copy       (header_desc_spare_copy),
         .inner_take                   (inner_take),
         .inner_first                  (inner_first),
+        .inner_first_head             (inner_first_head),
         .inner_waiting                (inner_waiting),
         .inner_valid                  (inner_valid),
         .inner_data                   (inner_data),
--- a/rtl/iwf_builder.sv
+++ b/rtl/iwf_builder.sv
@@ -26,6 +26,7 @@
 
     output logic         inner_take,
     input  logic         inner_first,
+    input  logic [9:0]   inner_first_head,
     input  logic         inner_waiting,
     input  logic         inner_valid,
     input  logic [511:0] inner_data,
@@ -177,6 +178,9 @@
     /* verilator lint_off UNUSEDSIGNAL */
     logic        b2_spare_copy;
     /* verilator lint_on UNUSEDSIGNAL */
+    logic        b2_take_v6;
+    logic        b2_take_v4;
+    logic        b2_take_profile;
     logic [15:0] b2_udp_source_port;
     logic [15:0] b2_checksum_sum;
     logic        b2_clk;
@@ -205,6 +209,9 @@
         b2_inner_mac_select <= b1_inner_mac_select;
         b2_inner_v6         <= b1_inner_v6;
         b2_spare_copy       <= b1_spare_copy;
+        b2_take_v6          <= b1_spare_copy & b1_inner_v6;
+        b2_take_v4          <= b1_spare_copy & ~b1_inner_v6;
+        b2_take_profile     <= ~b1_spare_copy;
         b2_udp_source_port  <= {2'b11, b1_flow_hash};
         b2_checksum_sum     <= ones_add(with_source[31:16], with_source[15:0]);
     end
@@ -221,13 +228,24 @@
 
     // M: header beat
     // The version, IHL and TOS word joins the checksum here, with the frame's first inner beat in hand.
+    // A spare-copy profile takes the DSCP from that beat: byte 1 of inner IPv4, or the top of the
+    // traffic class across bytes 0 and 1 of inner IPv6. B2 decodes the one-hot select, so that no
+    // gate stands between its registers and the DSCP select ahead of the checksum. A header sent while
+    // the beat loads reads those bits from the realigner's mux instead of its register.
+    logic [5:0]   dscp;
     logic [15:0]  first_word;
     logic [15:0]  checksum;
     logic [47:0]  inner_dmac;
     logic [15:0]  inner_type;
     logic [511:0] header;
 
-    assign first_word = {8'h45, b2_dscp, 2'b00};
+    logic [9:0]   inner_head;
+
+    assign inner_head = inner_first ? inner_first_head : inner_data[507:498];
+    assign dscp       = ({6{b2_take_v6}} & inner_head[9:4])
+                      | ({6{b2_take_v4}} & inner_head[5:0])
+                      | ({6{b2_take_profile}} & b2_dscp);
+    assign first_word = {8'h45, dscp, 2'b00};
     assign checksum   = ~ones_add(b2_checksum_sum, first_word);
     assign inner_dmac = cfg_inner_dmac[48 * b2_inner_mac_select +: 48];
     assign inner_type = b2_inner_v6 ? 16'h86DD : 16'h0800;
--- a/rtl/iwf_realign.sv
+++ b/rtl/iwf_realign.sv
@@ -29,6 +29,7 @@
 
     input  logic         inner_take,
     output logic         inner_first,
+    output logic [9:0]   inner_first_head,
     output logic         inner_waiting,
     output logic         inner_valid,
     output logic [511:0] inner_data,
@@ -384,6 +385,7 @@
     assign inner_first   = !stall && active && frame_forward && !skip_pending && !draining && held_valid
                            && !inner_valid && (held_eop || later_valid) && first_pending;
     assign inner_waiting = draining;
+    assign inner_first_head = shifted[507:498];
 
     // output register
     logic inner_load;
