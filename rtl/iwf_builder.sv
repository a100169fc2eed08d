// Header builder, merge stage and egress register of the back end.
// B1 and B2 turn each descriptor into header fields and the outer checksum, and stage M sends the header
// beat of a FORWARD frame ahead of its realigned inner beats, or passes an unmodified frame's beats.
// out_ready loads the egress register directly, a skid entry catches the beat launched in the same cycle,
// and every stage behind stalls on the registered copy of out_valid & !out_ready.
module iwf_builder (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         scan_en,
    output logic         stall,

    output logic         header_desc_take,
    input  logic         header_desc_valid,
    input  logic [15:0]  header_desc_inner_length,
    input  logic         header_desc_inner_v6,
    input  logic [13:0]  header_desc_flow_hash,
    input  logic [7:0]   header_desc_inner_ttl,
    input  logic [31:0]  header_desc_vtep_addr,
    input  logic [47:0]  header_desc_vtep_mac,
    input  logic [23:0]  header_desc_vni,
    input  logic [5:0]   header_desc_dscp,
    input  logic [2:0]   header_desc_source_select,
    input  logic [2:0]   header_desc_inner_mac_select,
    input  logic         header_desc_ttl_select,
    input  logic         header_desc_spare_copy,

    output logic         inner_take,
    input  logic         inner_first,
    input  logic         inner_waiting,
    input  logic         inner_valid,
    input  logic [511:0] inner_data,
    input  logic         inner_sop,
    input  logic         inner_eop,
    input  logic [5:0]   inner_empty,
    input  logic [1:0]   inner_disp,
    input  logic         inner_forward,

    input  logic [255:0] cfg_lep_addr,
    input  logic [47:0]  cfg_outer_smac,
    input  logic [47:0]  cfg_inner_smac,
    input  logic [7:0]   cfg_ttl,
    input  logic [15:0]  cfg_vxlan_port,
    input  logic [383:0] cfg_inner_dmac,

    output logic [511:0] out_data,
    output logic         out_valid,
    output logic         out_sop,
    output logic         out_eop,
    output logic [5:0]   out_empty,
    output logic [1:0]   out_disp,
    input  logic         out_ready,

    output logic         egress_frame_done,
    output logic [1:0]   egress_frame_disp
);

    // One's-complement helpers. The compressor's carry out of bit 15 wraps round to bit 0, which keeps
    // the carry-save pair exact modulo 0xFFFF.
    function automatic logic [31:0] compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
        logic [15:0] sum;
        logic [15:0] carry;
        sum   = a ^ b ^ c;
        carry = (a & b) | (a & c) | (b & c);
        return {sum, carry[14:0], carry[15]};
    endfunction

    function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
        logic [16:0] plain;
        logic [15:0] plus_one;
        plain    = {1'b0, a} + {1'b0, b};
        plus_one = a + b + 16'd1;
        return plain[16] ? plus_one[15:0] : plain[15:0];
    endfunction

    // stage M controls, needed by the stages behind it
    logic b2_valid;
    logic b2_taken;
    logic header_sent;
    logic header_due;
    logic send_header;
    logic send_inner;

    // A header beat goes once its frame's first inner beat is in the realigner's register, even while
    // that beat waits for the frame's end beat, or in the cycle that the beat loads into an empty register.
    logic header_ready;

    assign header_ready = (inner_valid || inner_waiting) && inner_sop && inner_forward;
    assign header_due   = !header_sent && (header_ready || inner_first);
    assign send_header  = !stall && header_due && b2_valid;
    assign send_inner   = !stall && inner_valid && !header_due && (!inner_sop || inner_forward || b2_valid);
    assign b2_taken     = send_header || (send_inner && inner_sop && !inner_forward);
    assign inner_take   = send_inner;

    // B1: fields and checksum partial sums
    logic        b1_valid;
    logic        b1_advance;
    logic        b1_load;

    assign b1_advance       = !stall && b1_valid && (!b2_valid || b2_taken);
    assign b1_load          = !stall && header_desc_valid && (!b1_valid || b1_advance);
    assign header_desc_take = b1_load;

    logic [31:0] source_addr;
    logic [7:0]  ttl;
    logic [31:0] level1;
    logic [31:0] level2;
    logic [31:0] level3;

    assign source_addr = cfg_lep_addr[32 * header_desc_source_select +: 32];
    assign ttl         = header_desc_ttl_select ? header_desc_inner_ttl : cfg_ttl;

    // The constant holds 50 of the total length, the DF flag and protocol 17. The source address is
    // added in B2, because its select already follows the descriptor read in this cycle.
    assign level1 = compress(header_desc_inner_length, {ttl, 8'h00}, 16'h4043);
    assign level2   = compress(level1[31:16], level1[15:0], header_desc_vtep_addr[31:16]);
    assign level3   = compress(level2[31:16], level2[15:0], header_desc_vtep_addr[15:0]);

    logic [15:0] b1_total_length;
    logic [15:0] b1_udp_length;
    logic [7:0]  b1_ttl;
    logic [31:0] b1_source_addr;
    logic [31:0] b1_dest_addr;
    logic [47:0] b1_vtep_mac;
    logic [23:0] b1_vni;
    logic [5:0]  b1_dscp;
    logic [2:0]  b1_inner_mac_select;
    logic        b1_inner_v6;
    logic        b1_spare_copy;
    logic [13:0] b1_flow_hash;
    logic [31:0] b1_checksum_pair;
    logic        b1_clk;

    clock_gate u_b1_gate (
        .clk         (clk),
        .enable      (b1_load || core_reset),
        .test_enable (scan_en),
        .gated_clk   (b1_clk)
    );

    always_ff @(posedge b1_clk) begin
        b1_total_length     <= header_desc_inner_length + 16'd50;
        b1_udp_length       <= header_desc_inner_length + 16'd30;
        b1_ttl              <= ttl;
        b1_source_addr      <= source_addr;
        b1_dest_addr        <= header_desc_vtep_addr;
        b1_vtep_mac         <= header_desc_vtep_mac;
        b1_vni              <= header_desc_vni;
        b1_dscp             <= header_desc_dscp;
        b1_inner_mac_select <= header_desc_inner_mac_select;
        b1_inner_v6         <= header_desc_inner_v6;
        b1_spare_copy       <= header_desc_spare_copy;
        b1_flow_hash        <= header_desc_flow_hash;
        b1_checksum_pair    <= level3;
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            b1_valid <= 1'b0;
        end else if (b1_load) begin
            b1_valid <= 1'b1;
        end else if (b1_advance) begin
            b1_valid <= 1'b0;
        end
    end

    // B2: checksum fold and UDP source port
    logic [15:0] b2_total_length;
    logic [15:0] b2_udp_length;
    logic [7:0]  b2_ttl;
    logic [31:0] b2_source_addr;
    logic [31:0] b2_dest_addr;
    logic [47:0] b2_vtep_mac;
    logic [23:0] b2_vni;
    logic [5:0]  b2_dscp;
    logic [2:0]  b2_inner_mac_select;
    logic        b2_inner_v6;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        b2_spare_copy;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] b2_udp_source_port;
    logic [15:0] b2_checksum_sum;
    logic        b2_clk;
    logic [31:0] with_high;
    logic [31:0] with_source;

    assign with_high   = compress(b1_checksum_pair[31:16], b1_checksum_pair[15:0], b1_source_addr[31:16]);
    assign with_source = compress(with_high[31:16], with_high[15:0], b1_source_addr[15:0]);

    clock_gate u_b2_gate (
        .clk         (clk),
        .enable      (b1_advance || core_reset),
        .test_enable (scan_en),
        .gated_clk   (b2_clk)
    );

    always_ff @(posedge b2_clk) begin
        b2_total_length     <= b1_total_length;
        b2_udp_length       <= b1_udp_length;
        b2_ttl              <= b1_ttl;
        b2_source_addr      <= b1_source_addr;
        b2_dest_addr        <= b1_dest_addr;
        b2_vtep_mac         <= b1_vtep_mac;
        b2_vni              <= b1_vni;
        b2_dscp             <= b1_dscp;
        b2_inner_mac_select <= b1_inner_mac_select;
        b2_inner_v6         <= b1_inner_v6;
        b2_spare_copy       <= b1_spare_copy;
        b2_udp_source_port  <= {2'b11, b1_flow_hash};
        b2_checksum_sum     <= ones_add(with_source[31:16], with_source[15:0]);
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            b2_valid <= 1'b0;
        end else if (b1_advance) begin
            b2_valid <= 1'b1;
        end else if (b2_taken) begin
            b2_valid <= 1'b0;
        end
    end

    // M: header beat
    // The version, IHL and TOS word joins the checksum here, with the frame's first inner beat in hand.
    logic [15:0]  first_word;
    logic [15:0]  checksum;
    logic [47:0]  inner_dmac;
    logic [15:0]  inner_type;
    logic [511:0] header;

    assign first_word = {8'h45, b2_dscp, 2'b00};
    assign checksum   = ~ones_add(b2_checksum_sum, first_word);
    assign inner_dmac = cfg_inner_dmac[48 * b2_inner_mac_select +: 48];
    assign inner_type = b2_inner_v6 ? 16'h86DD : 16'h0800;

    assign header = {
        b2_vtep_mac, cfg_outer_smac, 16'h0800,
        first_word, b2_total_length, 16'h0000, 16'h4000, b2_ttl, 8'd17, checksum,
        b2_source_addr, b2_dest_addr,
        b2_udp_source_port, cfg_vxlan_port, b2_udp_length, 16'h0000,
        8'h08, 24'h000000, b2_vni, 8'h00,
        inner_dmac, cfg_inner_smac, inner_type
    };

    // merge register
    logic [511:0] merge_data;
    logic         merge_valid;
    logic         merge_sop;
    logic         merge_eop;
    logic [5:0]   merge_empty;
    logic [1:0]   merge_disp;
    logic         merge_load;
    logic         merge_clk;

    assign merge_load = send_header || send_inner;

    clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (merge_load || core_reset),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
    );

    always_ff @(posedge merge_clk) begin
        merge_data <= header_due ? header : inner_data;
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            merge_valid <= 1'b0;
        end else if (!stall) begin
            merge_valid <= merge_load;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            header_sent <= 1'b0;
        end else if (send_header) begin
            header_sent <= 1'b1;
        end else if (send_inner && inner_sop) begin
            header_sent <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (merge_load) begin
            merge_sop   <= send_header || (inner_sop && !inner_forward);
            merge_eop   <= send_inner && inner_eop;
            merge_empty <= inner_empty;
            merge_disp  <= inner_disp;
        end
    end

    // skid entry
    logic         launch;
    logic         egress_load;
    logic [511:0] skid_data;
    logic         skid_valid;
    logic         skid_sop;
    logic         skid_eop;
    logic [5:0]   skid_empty;
    logic [1:0]   skid_disp;
    logic         skid_clk;

    assign launch      = merge_valid && !stall;
    assign egress_load = out_ready || !out_valid;

    // An empty egress register always takes the launched beat, so only a full one needs the copy.
    logic skid_load;

    assign skid_load = launch && out_valid;

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load || core_reset),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_data <= merge_data;
    end

    always_ff @(posedge clk) begin
        if (skid_load) begin
            skid_sop   <= merge_sop;
            skid_eop   <= merge_eop;
            skid_empty <= merge_empty;
            skid_disp  <= merge_disp;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= (skid_valid || launch) && !egress_load;
        end
    end

    // Egress register. out_ready drives the clock gate's enable with no register between, the one path
    // from an egress pin that does not start at a pin register.
    logic egress_clk;

    clock_gate u_egress_gate (
        .clk         (clk),
        .enable      (egress_load || core_reset),
        .test_enable (scan_en),
        .gated_clk   (egress_clk)
    );

    // Flags are zero without a beat, so that no control output is unknown after reset.
    logic egress_beat;

    assign egress_beat = skid_valid || launch;

    always_ff @(posedge egress_clk) begin
        if (core_reset) begin
            out_valid <= 1'b0;
            out_sop   <= 1'b0;
            out_eop   <= 1'b0;
            out_empty <= 6'd0;
            out_disp  <= 2'd0;
        end else begin
            out_valid <= egress_beat;
            out_sop   <= egress_beat && (skid_valid ? skid_sop : merge_sop);
            out_eop   <= egress_beat && (skid_valid ? skid_eop : merge_eop);
            out_empty <= egress_beat ? (skid_valid ? skid_empty : merge_empty) : 6'd0;
            out_disp  <= egress_beat ? (skid_valid ? skid_disp : merge_disp) : 2'd0;
        end
        out_data <= skid_valid ? skid_data : merge_data;
    end

    // The frame event is registered to keep out_ready off the counters, which therefore count a frame
    // one cycle after its last beat was taken.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            stall             <= 1'b0;
            egress_frame_done <= 1'b0;
        end else begin
            stall             <= out_valid && !out_ready;
            egress_frame_done <= out_valid && out_ready && out_eop;
        end
    end

    always_ff @(posedge clk) begin
        egress_frame_disp <= out_disp;
    end

endmodule
