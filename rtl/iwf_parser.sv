// Ingress parser
//
// We register the ingress pins, track frames and pass every beat that belongs
// to a frame to the delay FIFO one cycle later. Beat 0 gives the outer checks
// and the lookup key. Beat 1, or the end of a shorter frame, starts the chain
// walk over two stages, and the last stage picks the inner fields at the
// resolved offset, hashes them and issues one parse result for each frame.
module iwf_parser #(
    parameter int PARSE_WINDOW_BYTES = 48
) (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         scan_en,

    input  logic [511:0] in_data,
    input  logic         in_valid,
    input  logic         in_sop,
    input  logic         in_eop,
    input  logic [5:0]   in_empty,
    output logic         in_ready,
    input  logic         ingress_stop,
    input  logic         clear_done,

    input  logic [255:0] cfg_lep_addr,
    input  logic [7:0]   cfg_lep_valid,

    output logic         beat_valid,
    output logic [511:0] beat_data,
    output logic         beat_sop,
    output logic         beat_eop,
    output logic [5:0]   beat_empty,
    output logic         beat_abort,

    output logic         key_valid,
    output logic [31:0]  key_teid,
    output logic [2:0]   key_endpoint,

    output logic         parse_valid,
    output logic [1:0]   parse_disp,
    output logic [4:0]   parse_header_words,
    output logic [15:0]  parse_inner_length,
    output logic         parse_inner_v6,
    output logic [15:0]  parse_flow_hash,
    output logic [7:0]   parse_inner_ttl
);

    localparam int WINDOW = PARSE_WINDOW_BYTES;
    localparam int CANDIDATES = (WINDOW - 8) / 4 + 1;

    // inner bytes the parser may read: 50 to W + 85
    localparam int REGION_BYTES = WINDOW + 36;
    localparam int NEAR_BYTES = (REGION_BYTES < 78) ? REGION_BYTES : 78;
    localparam int FAR_BYTES = REGION_BYTES - NEAR_BYTES;

    localparam logic [1:0] DISP_LOOKUP = 2'd0;
    localparam logic [1:0] DISP_BYPASS = 2'd1;
    localparam logic [1:0] DISP_PUNT = 2'd2;

    localparam logic [1:0] START_AT_8 = 2'd0;
    localparam logic [1:0] START_AT_12 = 2'd1;
    localparam logic [1:0] START_FAIL = 2'd2;
    localparam logic [1:0] START_WALK = 2'd3;

    // traits of one inner offset
    localparam int IS_V4 = 3;
    localparam int IS_V6 = 2;
    localparam int LENGTH_OK = 1;
    localparam int PORTS_ON = 0;

    // pin registers
    logic [511:0] pin_data;
    logic         pin_sop;
    logic         pin_eop;
    logic [5:0]   pin_empty;
    logic         pin_taken;

    always_ff @(posedge clk) begin
        pin_data  <= in_data;
        pin_sop   <= in_sop;
        pin_eop   <= in_eop;
        pin_empty <= in_empty;
    end

    // in_ready reads the pins so that it drops right after a one-beat frame
    always_ff @(posedge clk) begin
        if (core_reset) begin
            in_ready  <= 1'b0;
            pin_taken <= 1'b0;
        end else begin
            in_ready  <= clear_done & ~ingress_stop & ~(in_valid & in_ready & in_sop & in_eop);
            pin_taken <= in_valid & in_ready;
        end
    end

    // frame tracking
    logic       frame_open;
    logic [1:0] beat_count;
    logic       start_beat;
    logic       closing_beat;
    logic       middle_beat;
    logic       last_beat;
    logic       second_beat;
    logic       third_beat;
    logic [5:0] last_empty;

    assign start_beat   = pin_taken & pin_sop & ~frame_open;
    assign closing_beat = pin_taken & pin_sop & frame_open;
    assign middle_beat  = pin_taken & ~pin_sop & frame_open;
    assign last_beat    = closing_beat | (pin_eop & (start_beat | middle_beat));
    assign second_beat  = (closing_beat | middle_beat) & (beat_count == 2'd1);
    assign third_beat   = (closing_beat | middle_beat) & (beat_count == 2'd2);
    assign last_empty   = closing_beat ? 6'd0 : pin_empty;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            frame_open <= 1'b0;
            beat_count <= 2'd0;
        end else begin
            frame_open <= start_beat ? ~pin_eop : frame_open & ~last_beat;
            if (start_beat) begin
                beat_count <= 2'd1;
            end else if ((closing_beat | middle_beat) && beat_count != 2'd3) begin
                beat_count <= beat_count + 2'd1;
            end
        end
    end

    // beat stream
    assign beat_valid = start_beat | closing_beat | middle_beat;
    assign beat_data  = pin_data;
    assign beat_sop   = start_beat;
    assign beat_eop   = last_beat;
    assign beat_empty = last_empty;
    assign beat_abort = closing_beat;

    // bytes past the end of the frame read as zero
    logic [7:0] beat_byte [64];

    always_comb begin
        for (int i = 0; i < 64; i++) begin
            beat_byte[i] = pin_data[511-8*i -: 8] & {8{~last_beat | (last_empty <= 6'(63 - i))}};
        end
    end

    // outer checks and endpoint match
    logic [31:0] outer_destination;
    logic [7:0]  endpoint_hits;
    logic [2:0]  endpoint_index;
    logic [1:0]  outer_disp;
    logic [1:0]  chain_start;
    logic [7:0]  first_type;

    assign outer_destination = {beat_byte[30], beat_byte[31], beat_byte[32], beat_byte[33]};
    assign first_type = beat_byte[53];

    always_comb begin
        endpoint_index = 3'd0;
        for (int i = 7; i >= 0; i--) begin
            endpoint_hits[i] = cfg_lep_valid[i] && cfg_lep_addr[32*i +: 32] == outer_destination;
            if (endpoint_hits[i]) begin
                endpoint_index = 3'(i);
            end
        end
    end

    always_comb begin
        if ({beat_byte[12], beat_byte[13]} != 16'h0800 || beat_byte[14][7:4] != 4'd4 || endpoint_hits == 8'd0) begin
            outer_disp = DISP_BYPASS;
        end else if (beat_byte[23] != 8'd17) begin
            outer_disp = DISP_BYPASS;
        end else if (beat_byte[14][3:0] != 4'd5) begin
            outer_disp = DISP_PUNT;
        end else if (beat_byte[20][5] || {beat_byte[20][4:0], beat_byte[21]} != 13'd0) begin
            outer_disp = DISP_PUNT;
        end else if ({beat_byte[36], beat_byte[37]} != 16'd2152) begin
            outer_disp = DISP_BYPASS;
        end else if (beat_byte[42][7:5] != 3'd1 || !beat_byte[42][4]) begin
            outer_disp = DISP_PUNT;
        end else if (beat_byte[43] != 8'hFF) begin
            outer_disp = DISP_PUNT;
        end else begin
            outer_disp = DISP_LOOKUP;
        end
    end

    always_comb begin
        if (beat_byte[42][2:0] == 3'd0) begin
            chain_start = START_AT_8;
        end else if (!beat_byte[42][2] || first_type == 8'd0) begin
            chain_start = START_AT_12;
        end else if (!first_type[7] || (first_type >= 8'h81 && first_type <= 8'h85) || first_type == 8'hC0) begin
            chain_start = START_WALK;
        end else begin
            chain_start = START_FAIL;
        end
    end

    // lookup key
    always_ff @(posedge clk) begin
        key_teid     <= {beat_byte[46], beat_byte[47], beat_byte[48], beat_byte[49]};
        key_endpoint <= endpoint_index;
    end

    // beat 0 held until the walk
    logic       first_clock;
    logic [7:0] first_tail [14];
    logic [15:0] first_gtp_length;
    logic [1:0] first_disp;
    logic [1:0] first_chain_start;
    logic [7:0] first_frame_bytes;

    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (start_beat | core_reset),
        .test_enable (scan_en),
        .gated_clk   (first_clock)
    );

    always_ff @(posedge first_clock) begin
        for (int i = 0; i < 14; i++) begin
            first_tail[i] <= beat_byte[50+i];
        end
        first_gtp_length  <= {beat_byte[44], beat_byte[45]};
        first_disp        <= outer_disp;
        first_chain_start <= chain_start;
        first_frame_bytes <= last_beat ? 8'd64 - 8'(last_empty) : 8'd255;
    end

    // walk stage: beat 1, or nothing after a one-beat frame
    logic       single_beat;
    logic       walk;
    logic [7:0] near_region [NEAR_BYTES];
    logic       walk_ended;
    logic [7:0] walk_frame_bytes;

    assign walk = second_beat | single_beat;

    always_comb begin
        for (int r = 0; r < NEAR_BYTES; r++) begin
            if (r < 14) begin
                near_region[r] = first_tail[r];
            end else begin
                near_region[r] = beat_byte[r-14] & {8{~single_beat}};
            end
        end
    end

    // traits of each inner offset s = 50 + 4k
    logic [4*CANDIDATES-1:0] candidate_traits;
    logic [7:0]  inner_first;
    logic [16:0] header_bytes;
    logic        v6_length_ok;
    logic        v4_length_ok;
    logic        v6_ports;
    logic        v4_ports;

    always_comb begin
        for (int k = 0; k < CANDIDATES; k++) begin
            inner_first  = near_region[4*k];
            header_bytes = 17'(8 + 4 * k);
            v4_length_ok = {1'b0, first_gtp_length} >= header_bytes + 17'd12;
            v6_length_ok = {1'b0, first_gtp_length} >= header_bytes + 17'd32;
            v4_ports = (near_region[4*k+9] == 8'd6 || near_region[4*k+9] == 8'd17) && inner_first[3:0] == 4'd5;
            v6_ports = near_region[4*k+6] == 8'd6 || near_region[4*k+6] == 8'd17;
            candidate_traits[4*k+IS_V4] = inner_first[7:4] == 4'd4;
            candidate_traits[4*k+IS_V6] = inner_first[7:4] == 4'd6;
            candidate_traits[4*k+LENGTH_OK] = (inner_first[7:4] == 4'd6 ? v6_length_ok : v4_length_ok)
                && {1'b0, first_gtp_length} <= header_bytes + 17'd65477;
            candidate_traits[4*k+PORTS_ON] = inner_first[7:4] == 4'd6 ? v6_ports : v4_ports;
        end
    end

    logic [8*(WINDOW-12)-1:0] chain_window;

    always_comb begin
        for (int offset = 12; offset < WINDOW; offset++) begin
            chain_window[8*(offset-12) +: 8] = near_region[offset-8];
        end
    end

    logic       chain_fail;
    logic [4:0] chain_words;
    logic [3:0] chain_traits;

    iwf_parser_chain #(
        .WINDOW (WINDOW)
    ) u_chain (
        .clk              (clk),
        .window           (chain_window),
        .candidate_traits (candidate_traits),
        .start            (first_chain_start),
        .fail             (chain_fail),
        .header_words     (chain_words),
        .traits           (chain_traits)
    );

    always_ff @(posedge clk) begin
        walk_ended       <= single_beat | last_beat;
        walk_frame_bytes <= single_beat ? first_frame_bytes : last_beat ? 8'd128 - 8'(last_empty) : 8'd255;
    end

    // inner bytes 50 to 127, held until the result
    logic       near_clock;
    logic [7:0] near_held [NEAR_BYTES];

    clock_gate u_near_gate (
        .clk         (clk),
        .enable      (walk | core_reset),
        .test_enable (scan_en),
        .gated_clk   (near_clock)
    );

    always_ff @(posedge near_clock) begin
        near_held <= near_region;
    end

    // resolve stage: chain result and what beat 0 said
    logic                  resolve;
    logic                  resolve_clock;
    logic                  held_fail;
    logic [4:0]            held_words;
    logic [3:0]            held_traits;
    logic [CANDIDATES-1:0] held_select_v4;
    logic [CANDIDATES-1:0] held_select_v6;
    logic [15:0]           held_gtp_length;
    logic [1:0]            held_disp;
    logic                  held_ended;
    logic [7:0]            held_frame_bytes;

    clock_gate u_resolve_gate (
        .clk         (clk),
        .enable      (resolve | core_reset),
        .test_enable (scan_en),
        .gated_clk   (resolve_clock)
    );

    always_ff @(posedge resolve_clock) begin
        held_fail   <= chain_fail;
        held_words  <= chain_words;
        held_traits <= chain_traits;
        for (int k = 0; k < CANDIDATES; k++) begin
            held_select_v4[k] <= !chain_fail && chain_words == 5'(k + 2) && chain_traits[IS_V4];
            held_select_v6[k] <= !chain_fail && chain_words == 5'(k + 2) && chain_traits[IS_V6];
        end
        held_gtp_length  <= first_gtp_length;
        held_disp        <= first_disp;
        held_ended       <= walk_ended;
        held_frame_bytes <= walk_frame_bytes;
    end

    // beat 2, or zeros when the frame ended before it
    logic       far_clock;
    logic [7:0] far_frame_bytes;
    logic [7:0] region [REGION_BYTES];

    clock_gate u_far_gate (
        .clk         (clk),
        .enable      (third_beat | (walk & (single_beat | last_beat)) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (far_clock)
    );

    always_ff @(posedge far_clock) begin
        far_frame_bytes <= last_beat ? 8'd192 - 8'(last_empty) : 8'd255;
    end

    if (FAR_BYTES > 0) begin : g_far
        logic [7:0] far_held [FAR_BYTES];

        always_ff @(posedge far_clock) begin
            for (int r = 0; r < FAR_BYTES; r++) begin
                far_held[r] <= beat_byte[r] & {8{third_beat}};
            end
        end

        always_comb begin
            for (int r = 0; r < REGION_BYTES; r++) begin
                region[r] = (r < NEAR_BYTES) ? near_held[r] : far_held[r-NEAR_BYTES];
            end
        end
    end else begin : g_near_only
        assign region = near_held;
    end

    // finish stage: wait for beat 2 unless the frame ended before it
    logic parse_pending;
    logic third_ready;
    logic finish;

    assign finish = parse_pending & (held_ended | third_ready);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            key_valid     <= 1'b0;
            single_beat   <= 1'b0;
            resolve       <= 1'b0;
            parse_pending <= 1'b0;
            third_ready   <= 1'b0;
            parse_valid   <= 1'b0;
        end else begin
            key_valid     <= start_beat;
            single_beat   <= start_beat & pin_eop;
            resolve       <= walk;
            parse_pending <= resolve | (parse_pending & ~finish);
            third_ready   <= third_beat | (third_ready & ~finish);
            parse_valid   <= finish;
        end
    end

    // inner fields at the resolved offset
    logic [7:0] source [16];
    logic [7:0] destination [16];
    logic [7:0] protocol;
    logic [7:0] ports [4];
    logic [7:0] inner_ttl;

    always_comb begin
        for (int j = 0; j < 16; j++) begin
            source[j] = '0;
            destination[j] = '0;
        end
        for (int j = 0; j < 4; j++) begin
            ports[j] = '0;
        end
        protocol = '0;
        inner_ttl = '0;
        for (int k = 0; k < CANDIDATES; k++) begin
            for (int j = 0; j < 16; j++) begin
                source[j] = source[j] | (region[4*k+8+j] & {8{held_select_v6[k]}});
                destination[j] = destination[j] | (region[4*k+24+j] & {8{held_select_v6[k]}});
            end
            for (int j = 0; j < 4; j++) begin
                source[12+j] = source[12+j] | (region[4*k+12+j] & {8{held_select_v4[k]}});
                destination[12+j] = destination[12+j] | (region[4*k+16+j] & {8{held_select_v4[k]}});
                ports[j] = ports[j] | (region[4*k+40+j] & {8{held_select_v6[k]}})
                    | (region[4*k+20+j] & {8{held_select_v4[k]}});
            end
            protocol = protocol | (region[4*k+6] & {8{held_select_v6[k]}})
                | (region[4*k+9] & {8{held_select_v4[k]}});
            inner_ttl = inner_ttl | (region[4*k+7] & {8{held_select_v6[k]}})
                | (region[4*k+8] & {8{held_select_v4[k]}});
        end
    end

    logic [295:0] hash_fields;
    logic [15:0]  flow_hash;

    always_comb begin
        for (int j = 0; j < 16; j++) begin
            hash_fields[295-8*j -: 8] = source[j];
            hash_fields[167-8*j -: 8] = destination[j];
        end
        hash_fields[39:32] = protocol;
        for (int j = 0; j < 4; j++) begin
            hash_fields[31-8*j -: 8] = ports[j];
        end
    end

    iwf_parser_hash u_hash (
        .fields    (hash_fields),
        .ports_on  (held_traits[PORTS_ON]),
        .flow_hash (flow_hash)
    );

    // inner length and the late recognition steps
    logic [7:0] frame_bytes;
    logic [7:0] needed_bytes;
    logic       short_frame;
    logic [1:0] disp;

    assign frame_bytes  = held_ended ? held_frame_bytes : far_frame_bytes;
    assign needed_bytes = 8'd42 + {1'b0, held_words, 2'b00} + (held_traits[IS_V6] ? 8'd40 : 8'd20);
    assign short_frame  = frame_bytes < needed_bytes;

    always_comb begin
        if (held_disp != DISP_LOOKUP) begin
            disp = held_disp;
        end else if (held_fail || !(held_traits[IS_V4] || held_traits[IS_V6]) || !held_traits[LENGTH_OK] || short_frame) begin
            disp = DISP_PUNT;
        end else begin
            disp = DISP_LOOKUP;
        end
    end

    always_ff @(posedge clk) begin
        parse_disp         <= disp;
        parse_header_words <= held_words;
        parse_inner_length <= held_gtp_length + 16'd8 - {9'd0, held_words, 2'b00};
        parse_inner_v6     <= held_traits[IS_V6];
        parse_flow_hash    <= flow_hash;
        parse_inner_ttl    <= inner_ttl;
    end

endmodule
