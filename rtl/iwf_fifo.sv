// Delay FIFO and descriptor queue of the back end.
// Beats go into eight 64-bit macro slices in input format, with their start, end, empty and abort flags
// in flops. The read port shows the head entry and reads it again every cycle until it is taken, so a
// stall needs no holding register behind the macro's one-cycle read. The parse and result streams fill
// the two halves of a descriptor on their own, and the realigner and the header builder each pop
// complete entries through their own pointer.
module iwf_fifo (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         scan_en,

    input  logic         beat_valid,
    input  logic [511:0] beat_data,
    input  logic         beat_sop,
    input  logic         beat_eop,
    input  logic [5:0]   beat_empty,
    input  logic         beat_abort,

    input  logic         parse_valid,
    input  logic [1:0]   parse_disp,
    input  logic [4:0]   parse_header_words,
    input  logic [15:0]  parse_inner_length,
    input  logic         parse_inner_v6,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  parse_flow_hash,
    input  logic [127:0] result_profile,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [7:0]   parse_inner_ttl,

    input  logic         result_valid,
    input  logic         result_hit,

    output logic         ingress_stop,

    input  logic         fifo_take,
    output logic         fifo_valid,
    output logic [511:0] fifo_data,
    output logic         fifo_sop,
    output logic         fifo_eop,
    output logic [5:0]   fifo_empty,
    output logic         fifo_abort,

    input  logic         align_desc_take,
    output logic         align_desc_valid,
    output logic [1:0]   align_desc_disp,
    output logic [4:0]   align_desc_header_words,
    output logic [15:0]  align_desc_inner_length,

    input  logic         header_desc_take,
    output logic         header_desc_valid,
    output logic [15:0]  header_desc_inner_length,
    output logic         header_desc_inner_v6,
    output logic [13:0]  header_desc_flow_hash,
    output logic [7:0]   header_desc_inner_ttl,
    output logic [31:0]  header_desc_vtep_addr,
    output logic [47:0]  header_desc_vtep_mac,
    output logic [23:0]  header_desc_vni,
    output logic [5:0]   header_desc_dscp,
    output logic [2:0]   header_desc_source_select,
    output logic [2:0]   header_desc_inner_mac_select,
    output logic         header_desc_ttl_select,
    output logic         header_desc_spare_copy
);

    // The count reaches in_ready two cycles late, through ingress_stop and the in_ready register, and a
    // beat takes up to four cycles through the parser. Up to seven accepted beats can therefore be
    // missing from the count that let the last of them in.
    localparam int BEAT_STOP = 64 - 7;

    // A frame takes its entry with the first of its two halves. The result half comes at most six cycles
    // after the start and starts are two cycles apart, so up to five frames can be missing from the count.
    localparam int QUEUE_STOP = 16 - 5;

    // beat pointers
    logic [6:0] write_pointer;
    logic [6:0] read_pointer;
    logic [6:0] read_following;
    logic [6:0] read_next;
    logic       read_request;

    // fifo_take arrives late, so both outcomes are prepared and it only selects
    assign read_following = read_pointer + 7'd1;
    assign read_next      = fifo_take ? read_following : read_pointer;
    assign read_request   = fifo_take ? (read_following != write_pointer) : (read_pointer != write_pointer);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            fifo_valid    <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {6'd0, beat_valid};
            read_pointer  <= read_next;
            fifo_valid    <= read_request;
        end
    end

    // FIFO slices, byte order as on the beat
    fifo_ram u_slice0 (
        .clk           (clk),
        .write         (beat_valid),
        .write_address (write_pointer[5:0]),
        .write_data    (beat_data[511:448]),
        .read          (read_request),
        .read_address  (read_next[5:0]),
        .read_data     (fifo_data[511:448])
    );

    fifo_ram u_slice1 (
        .clk           (clk),
        .write         (beat_valid),
        .write_address (write_pointer[5:0]),
        .write_data    (beat_data[447:384]),
        .read          (read_request),
        .read_address  (read_next[5:0]),
        .read_data     (fifo_data[447:384])
    );

    fifo_ram u_slice2 (
        .clk           (clk),
        .write         (beat_valid),
        .write_address (write_pointer[5:0]),
        .write_data    (beat_data[383:320]),
        .read          (read_request),
        .read_address  (read_next[5:0]),
        .read_data     (fifo_data[383:320])
    );

    fifo_ram u_slice3 (
        .clk           (clk),
        .write         (beat_valid),
        .write_address (write_pointer[5:0]),
        .write_data    (beat_data[319:256]),
        .read          (read_request),
        .read_address  (read_next[5:0]),
        .read_data     (fifo_data[319:256])
    );

    fifo_ram u_slice4 (
        .clk           (clk),
        .write         (beat_valid),
        .write_address (write_pointer[5:0]),
        .write_data    (beat_data[255:192]),
        .read          (read_request),
        .read_address  (read_next[5:0]),
        .read_data     (fifo_data[255:192])
    );

    fifo_ram u_slice5 (
        .clk           (clk),
        .write         (beat_valid),
        .write_address (write_pointer[5:0]),
        .write_data    (beat_data[191:128]),
        .read          (read_request),
        .read_address  (read_next[5:0]),
        .read_data     (fifo_data[191:128])
    );

    fifo_ram u_slice6 (
        .clk           (clk),
        .write         (beat_valid),
        .write_address (write_pointer[5:0]),
        .write_data    (beat_data[127:64]),
        .read          (read_request),
        .read_address  (read_next[5:0]),
        .read_data     (fifo_data[127:64])
    );

    fifo_ram u_slice7 (
        .clk           (clk),
        .write         (beat_valid),
        .write_address (write_pointer[5:0]),
        .write_data    (beat_data[63:0]),
        .read          (read_request),
        .read_address  (read_next[5:0]),
        .read_data     (fifo_data[63:0])
    );

    // per-beat flags
    logic [8:0] beat_flags [64];

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            beat_flags[write_pointer[5:0]] <= {beat_sop, beat_eop, beat_empty, beat_abort};
        end
    end

    always_ff @(posedge clk) begin
        {fifo_sop, fifo_eop, fifo_empty, fifo_abort} <= fifo_take ? beat_flags[read_following[5:0]]
                                                                  : beat_flags[read_pointer[5:0]];
    end

    // descriptor pointers
    logic [4:0] parse_pointer;
    logic [4:0] result_pointer;
    logic [4:0] align_pointer;
    logic [4:0] header_pointer;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            parse_pointer  <= '0;
            result_pointer <= '0;
            align_pointer  <= '0;
            header_pointer <= '0;
        end else begin
            parse_pointer  <= parse_pointer + {4'd0, parse_valid};
            result_pointer <= result_pointer + {4'd0, result_valid};
            align_pointer  <= align_pointer + {4'd0, align_desc_take};
            header_pointer <= header_pointer + {4'd0, header_desc_take};
        end
    end

    // One-hot copies of the read pointers select the head entries without a decoder in the read path.
    logic [15:0] align_entry;
    logic [15:0] header_entry;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            align_entry  <= 16'd1;
            header_entry <= 16'd1;
        end else begin
            if (align_desc_take) begin
                align_entry <= {align_entry[14:0], align_entry[15]};
            end
            if (header_desc_take) begin
                header_entry <= {header_entry[14:0], header_entry[15]};
            end
        end
    end

    assign align_desc_valid  = (align_pointer != parse_pointer) && (align_pointer != result_pointer);
    assign header_desc_valid = (header_pointer != parse_pointer) && (header_pointer != result_pointer);

    // descriptor halves, one clock gate each
    logic [45:0]  parse_half  [16];
    logic [118:0] result_half [16];

    for (genvar entry = 0; entry < 16; entry++) begin : gen_entry
        logic         parse_clk;
        logic         result_clk;
        logic [45:0]  parse_word;
        logic [118:0] result_word;

        clock_gate u_parse_gate (
            .clk         (clk),
            .enable      ((parse_valid && parse_pointer[3:0] == entry) || core_reset),
            .test_enable (scan_en),
            .gated_clk   (parse_clk)
        );

        clock_gate u_result_gate (
            .clk         (clk),
            .enable      ((result_valid && result_pointer[3:0] == entry) || core_reset),
            .test_enable (scan_en),
            .gated_clk   (result_clk)
        );

        always_ff @(posedge parse_clk) begin
            parse_word <= {parse_disp, parse_header_words, parse_inner_length, parse_inner_v6,
                           parse_flow_hash[13:0], parse_inner_ttl};
        end

        always_ff @(posedge result_clk) begin
            result_word <= {result_hit, result_profile[117:0]};
        end

        assign parse_half[entry]  = parse_word;
        assign result_half[entry] = result_word;
    end

    // realigner port
    logic [45:23] align_parse;
    logic         align_hit;

    always_comb begin
        align_parse = '0;
        align_hit   = 1'b0;
        for (int entry = 0; entry < 16; entry++) begin
            align_parse = align_parse | ({23{align_entry[entry]}} & parse_half[entry][45:23]);
            align_hit   = align_hit | (align_entry[entry] & result_half[entry][118]);
        end
    end

    assign align_desc_disp         = (align_parse[45:44] == 2'd0 && !align_hit) ? 2'd2 : align_parse[45:44];
    assign align_desc_header_words = align_parse[43:39];
    assign align_desc_inner_length = align_parse[38:23];

    // header builder port
    logic [38:0]  header_parse;
    logic [117:0] header_result;

    always_comb begin
        header_parse  = '0;
        header_result = '0;
        for (int entry = 0; entry < 16; entry++) begin
            header_parse  = header_parse | ({39{header_entry[entry]}} & parse_half[entry][38:0]);
            header_result = header_result | ({118{header_entry[entry]}} & result_half[entry][117:0]);
        end
    end

    assign header_desc_inner_length     = header_parse[38:23];
    assign header_desc_inner_v6         = header_parse[22];
    assign header_desc_flow_hash        = header_parse[21:8];
    assign header_desc_inner_ttl        = header_parse[7:0];
    assign header_desc_spare_copy       = header_result[117];
    assign header_desc_ttl_select       = header_result[116];
    assign header_desc_inner_mac_select = header_result[115:113];
    assign header_desc_source_select    = header_result[112:110];
    assign header_desc_dscp             = header_result[109:104];
    assign header_desc_vni              = header_result[103:80];
    assign header_desc_vtep_mac         = header_result[79:32];
    assign header_desc_vtep_addr        = header_result[31:0];

    // ingress back-pressure
    // Readers never pass either writer, so each distance below lies between 0 and 16.
    logic [6:0] beats_used;
    logic [4:0] parse_to_align;
    logic [4:0] parse_to_header;
    logic [4:0] result_to_align;
    logic [4:0] result_to_header;
    logic       queue_full;

    assign beats_used       = write_pointer - read_pointer;
    assign parse_to_align   = parse_pointer - align_pointer;
    assign parse_to_header  = parse_pointer - header_pointer;
    assign result_to_align  = result_pointer - align_pointer;
    assign result_to_header = result_pointer - header_pointer;
    assign queue_full       = (parse_to_align > 5'(QUEUE_STOP)) || (parse_to_header > 5'(QUEUE_STOP))
                              || (result_to_align > 5'(QUEUE_STOP)) || (result_to_header > 5'(QUEUE_STOP));

    always_ff @(posedge clk) begin
        if (core_reset) begin
            ingress_stop <= 1'b0;
        end else begin
            ingress_stop <= (beats_used > 7'(BEAT_STOP)) || queue_full;
        end
    end

endmodule
