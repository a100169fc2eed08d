// The core side of the register port holds the configuration and the counters
// and carries out every access that crosses from mgmt_clk. We synchronize the
// request, wait for the map clear, and capture the held fields, then do a
// register access at once or hand a table row to its table. The acknowledge
// stays high until the request is seen low, and a table access that is still
// waiting when the request falls is dropped.
module iwf_regs #(
    parameter int PARSE_WINDOW_BYTES = 48
) (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         scan_en,

    input  logic         request,
    input  logic         request_write,
    input  logic [15:0]  request_addr,
    input  logic [31:0]  request_wdata,
    input  logic [95:0]  request_staged,
    output logic         acknowledge,
    output logic [31:0]  read_data,

    input  logic         clear_done,

    output logic         map_access_req,
    output logic         map_access_write,
    output logic [10:0]  map_access_row,
    output logic [127:0] map_access_wdata,
    input  logic         map_access_done,
    input  logic [127:0] map_access_rdata,
    output logic         profile_access_req,
    output logic         profile_access_write,
    output logic [9:0]   profile_access_row,
    output logic [127:0] profile_access_wdata,
    input  logic         profile_access_done,
    input  logic [127:0] profile_access_rdata,

    input  logic         egress_frame_done,
    input  logic [1:0]   egress_frame_disp,

    output logic [255:0] cfg_lep_addr,
    output logic [7:0]   cfg_lep_valid,
    output logic [47:0]  cfg_outer_smac,
    output logic [47:0]  cfg_inner_smac,
    output logic [7:0]   cfg_ttl,
    output logic [15:0]  cfg_vxlan_port,
    output logic [383:0] cfg_inner_dmac
);

    localparam logic [31:0] BLOCK_ID = 32'h4957_0001;

    // Word addresses (byte address bits 13:2) of the global registers
    localparam logic [11:0] ID_WORD             = 12'h000;
    localparam logic [11:0] WINDOW_WORD         = 12'h001;
    localparam logic [11:0] OUTER_SMAC_HI_WORD  = 12'h002;
    localparam logic [11:0] OUTER_SMAC_LO_WORD  = 12'h003;
    localparam logic [11:0] INNER_SMAC_HI_WORD  = 12'h004;
    localparam logic [11:0] INNER_SMAC_LO_WORD  = 12'h005;
    localparam logic [11:0] ENCAP_WORD          = 12'h006;
    localparam logic [11:0] COUNT_FORWARD_WORD  = 12'h008;
    localparam logic [11:0] COUNT_BYPASS_WORD   = 12'h009;
    localparam logic [11:0] COUNT_PUNT_WORD     = 12'h00A;
    localparam logic [11:0] COUNT_ERROR_WORD    = 12'h00B;
    localparam logic [11:0] LEP_VALID_WORD      = 12'h048;

    logic         request_seen;
    logic         idle;
    logic         capture;
    logic         captured;
    logic         capture_clk;
    logic [15:2]  access_addr;
    logic         access_write;
    logic [31:0]  access_wdata;
    logic [95:0]  access_staged;

    logic         register_space;
    logic         map_space;
    logic         profile_space;
    logic [11:0]  word;
    logic         register_write;
    logic         lep_addr_range;
    logic         inner_dmac_range;
    logic [2:0]   entry;

    logic         map_finished;
    logic         profile_finished;
    logic         read_load;
    logic         read_clk;
    logic [31:0]  register_value;
    logic [127:0] table_row;
    logic [31:0]  table_word;

    logic [15:0]  outer_smac_hi;
    logic [31:0]  outer_smac_lo;
    logic [15:0]  inner_smac_hi;
    logic [31:0]  inner_smac_lo;
    logic [31:0]  lep_addr [8];
    logic [15:0]  inner_dmac_hi [8];
    logic [31:0]  inner_dmac_lo [8];
    logic [31:0]  count [4];
    logic         outer_smac_clk;
    logic         inner_smac_clk;

    // Request synchronizer
    sync_bit u_request_sync (
        .clk      (clk),
        .data_in  (request),
        .data_out (request_seen)
    );

    // Capture of the held fields, stable while the request is seen high
    assign idle = ~captured & ~map_access_req & ~profile_access_req & ~acknowledge;
    assign capture = idle & request_seen & clear_done;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        access_addr <= request_addr[15:2];
        access_write <= request_write;
        access_wdata <= request_wdata;
        access_staged <= request_staged;
    end

    // Address decode
    assign map_space = access_addr[15];
    assign profile_space = ~access_addr[15] & access_addr[14];
    assign register_space = ~access_addr[15] & ~access_addr[14];
    assign word = access_addr[13:2];
    assign register_write = captured & register_space & access_write;
    assign lep_addr_range = word[11:3] == 9'h008;
    assign inner_dmac_range = word[11:4] == 8'h05;
    assign entry = lep_addr_range ? word[2:0] : word[3:1];

    // Handshake
    assign map_finished = map_access_req & map_access_done;
    assign profile_finished = profile_access_req & profile_access_done;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            captured <= 1'b0;
            map_access_req <= 1'b0;
            profile_access_req <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            captured <= capture;
            map_access_req <= (captured & map_space) | (map_access_req & ~map_access_done & request_seen);
            profile_access_req <= (captured & profile_space) | (profile_access_req & ~profile_access_done & request_seen);
            acknowledge <= (captured & register_space) | map_finished | profile_finished | (acknowledge & request_seen);
        end
    end

    // Table access
    assign map_access_write = access_write;
    assign map_access_row = access_addr[14:4];
    assign map_access_wdata = {access_wdata, access_staged};
    assign profile_access_write = access_write;
    assign profile_access_row = access_addr[13:4];
    assign profile_access_wdata = {access_wdata, access_staged};

    // Read data
    always_comb begin
        register_value = '0;
        case (word)
            ID_WORD:            register_value = BLOCK_ID;
            WINDOW_WORD:        register_value = 32'(PARSE_WINDOW_BYTES);
            OUTER_SMAC_HI_WORD: register_value = {16'h0, outer_smac_hi};
            OUTER_SMAC_LO_WORD: register_value = outer_smac_lo;
            INNER_SMAC_HI_WORD: register_value = {16'h0, inner_smac_hi};
            INNER_SMAC_LO_WORD: register_value = inner_smac_lo;
            ENCAP_WORD:         register_value = {cfg_vxlan_port, 8'h0, cfg_ttl};
            COUNT_FORWARD_WORD: register_value = count[0];
            COUNT_BYPASS_WORD:  register_value = count[1];
            COUNT_PUNT_WORD:    register_value = count[2];
            COUNT_ERROR_WORD:   register_value = count[3];
            LEP_VALID_WORD:     register_value = {24'h0, cfg_lep_valid};
            default: begin
                if (lep_addr_range) begin
                    register_value = lep_addr[entry];
                end else if (inner_dmac_range) begin
                    register_value = word[0] ? inner_dmac_lo[entry] : {16'h0, inner_dmac_hi[entry]};
                end
            end
        endcase
    end

    assign table_row = map_access_req ? map_access_rdata : profile_access_rdata;
    assign table_word = table_row[32*access_addr[3:2] +: 32];
    assign read_load = (captured & register_space) | map_finished | profile_finished;

    // No reset: the read data must not move while the register port may
    // still be taking it, and that includes a core reset.
    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_load),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= captured ? register_value : table_word;
    end

    // Global registers below 32 bits
    always_ff @(posedge clk) begin
        if (core_reset) begin
            outer_smac_hi <= '0;
            inner_smac_hi <= '0;
            cfg_ttl <= 8'd64;
            cfg_vxlan_port <= 16'd4789;
            cfg_lep_valid <= '0;
        end else if (register_write) begin
            if (word == OUTER_SMAC_HI_WORD) begin
                outer_smac_hi <= access_wdata[15:0];
            end
            if (word == INNER_SMAC_HI_WORD) begin
                inner_smac_hi <= access_wdata[15:0];
            end
            if (word == ENCAP_WORD) begin
                cfg_ttl <= access_wdata[7:0];
                cfg_vxlan_port <= access_wdata[31:16];
            end
            if (word == LEP_VALID_WORD) begin
                cfg_lep_valid <= access_wdata[7:0];
            end
        end
    end

    // Source MAC low words
    clock_gate u_outer_smac_gate (
        .clk         (clk),
        .enable      ((register_write & (word == OUTER_SMAC_LO_WORD)) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (outer_smac_clk)
    );

    always_ff @(posedge outer_smac_clk) begin
        if (core_reset) begin
            outer_smac_lo <= '0;
        end else begin
            outer_smac_lo <= access_wdata;
        end
    end

    clock_gate u_inner_smac_gate (
        .clk         (clk),
        .enable      ((register_write & (word == INNER_SMAC_LO_WORD)) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (inner_smac_clk)
    );

    always_ff @(posedge inner_smac_clk) begin
        if (core_reset) begin
            inner_smac_lo <= '0;
        end else begin
            inner_smac_lo <= access_wdata;
        end
    end

    assign cfg_outer_smac = {outer_smac_hi, outer_smac_lo};
    assign cfg_inner_smac = {inner_smac_hi, inner_smac_lo};

    // Endpoint and inner destination MAC tables
    for (genvar index = 0; index < 8; index++) begin : g_entry
        logic        lep_clk;
        logic        dmac_clk;
        logic        dmac_hi_load;
        logic [31:0] address_word;
        logic [31:0] dmac_low_word;

        clock_gate u_lep_gate (
            .clk         (clk),
            .enable      ((register_write & lep_addr_range & (word[2:0] == 3'(index))) | core_reset),
            .test_enable (scan_en),
            .gated_clk   (lep_clk)
        );

        always_ff @(posedge lep_clk) begin
            if (core_reset) begin
                address_word <= '0;
            end else begin
                address_word <= access_wdata;
            end
        end

        clock_gate u_dmac_gate (
            .clk         (clk),
            .enable      ((register_write & inner_dmac_range & (word[3:0] == 4'(2*index + 1))) | core_reset),
            .test_enable (scan_en),
            .gated_clk   (dmac_clk)
        );

        always_ff @(posedge dmac_clk) begin
            if (core_reset) begin
                dmac_low_word <= '0;
            end else begin
                dmac_low_word <= access_wdata;
            end
        end

        assign dmac_hi_load = register_write & inner_dmac_range & (word[3:0] == 4'(2*index));

        always_ff @(posedge clk) begin
            if (core_reset) begin
                inner_dmac_hi[index] <= '0;
            end else if (dmac_hi_load) begin
                inner_dmac_hi[index] <= access_wdata[15:0];
            end
        end

        assign lep_addr[index] = address_word;
        assign inner_dmac_lo[index] = dmac_low_word;
        assign cfg_lep_addr[32*index +: 32] = address_word;
        assign cfg_inner_dmac[48*index +: 48] = {inner_dmac_hi[index], dmac_low_word};
    end

    // Disposition counters
    for (genvar disposition = 0; disposition < 4; disposition++) begin : g_count
        logic        count_clk;
        logic [31:0] frames;

        clock_gate u_count_gate (
            .clk         (clk),
            .enable      ((egress_frame_done & (egress_frame_disp == 2'(disposition))) | core_reset),
            .test_enable (scan_en),
            .gated_clk   (count_clk)
        );

        always_ff @(posedge count_clk) begin
            if (core_reset) begin
                frames <= '0;
            end else begin
                frames <= frames + 32'd1;
            end
        end

        assign count[disposition] = frames;
    end

endmodule
