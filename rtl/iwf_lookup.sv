// The tunnel lookup hashes each key four ways and reads the bucket's bank in
// every way in the key's own cycle (L1). In the next cycle (L2) each way selects
// its bank and compares both entries next to its own macros, and a small central
// select keeps the lowest way's hit. Register-port accesses take cycles without a
// key, and after a core reset every row of the eight banks is written with zero.
module iwf_lookup (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         scan_en,

    input  logic         key_valid,
    input  logic [31:0]  key_teid,
    input  logic [2:0]   key_endpoint,

    output logic         hit_valid,
    output logic         hit,
    output logic [9:0]   hit_profile,

    input  logic         access_req,
    input  logic         access_write,
    input  logic [10:0]  access_row,
    input  logic [127:0] access_wdata,
    output logic         access_done,
    output logic [127:0] access_rdata,

    output logic         clear_done
);

    localparam int WAYS = 4;
    localparam int KEY_BITS = 35;

    // Way polynomials, x^9 term included
    localparam logic [9:0] POLYNOMIAL [WAYS] = '{10'h211, 10'h259, 10'h2D1, 10'h36D};

    // Bit-serial CRC-9 of the key, MSB first, from zero
    function automatic logic [8:0] crc9(input logic [8:0] polynomial, input logic [KEY_BITS-1:0] key);
        logic [8:0] state;
        logic feedback;
        state = '0;
        for (int position = KEY_BITS - 1; position >= 0; position--) begin
            feedback = state[8] ^ key[position];
            state = {state[7:0], 1'b0};
            if (feedback) begin
                state = state ^ polynomial;
            end
        end
        return state;
    endfunction

    // The CRC is linear, so each hash bit is the parity of a fixed set of key
    // bits. Bits 35j+34:35j of the result select the key bits of hash bit j.
    function automatic logic [9*KEY_BITS-1:0] hash_matrix(input logic [8:0] polynomial);
        logic [9*KEY_BITS-1:0] matrix;
        logic [8:0] column;
        matrix = '0;
        for (int position = 0; position < KEY_BITS; position++) begin
            column = crc9(polynomial, KEY_BITS'(1) << position);
            for (int hash_bit = 0; hash_bit < 9; hash_bit++) begin
                matrix[KEY_BITS*hash_bit + position] = column[hash_bit];
            end
        end
        return matrix;
    endfunction

    logic [KEY_BITS-1:0] key;
    logic [8:0]          bucket [WAYS];

    logic                clearing;
    logic [7:0]          clear_row;
    logic                access_start;
    logic                write;
    logic [7:0]          address [WAYS];
    logic [1:0]          enable [WAYS];
    logic [127:0]        write_data;
    logic [1:0]          read_select [WAYS];
    logic [127:0]        read_data [WAYS][2];

    logic                lookup;
    logic                key_clk;
    logic [KEY_BITS-1:0] compare_key;
    logic [127:0]        bucket_row [WAYS];
    logic [WAYS-1:0]     way_hit;
    logic [9:0]          way_profile [WAYS];

    // L1: way hashes
    assign key = {key_teid, key_endpoint};

    for (genvar way = 0; way < WAYS; way++) begin : g_hash
        localparam logic [9*KEY_BITS-1:0] MATRIX = hash_matrix(POLYNOMIAL[way][8:0]);
        for (genvar hash_bit = 0; hash_bit < 9; hash_bit++) begin : g_bit
            assign bucket[way][hash_bit] = ^(key & MATRIX[KEY_BITS*hash_bit +: KEY_BITS]);
        end
    end

    // Map clear. The flag is a register of its own because it drives the 128
    // write-data gates and all eight banks. It is also set during the reset, so
    // row 0 is written with zero then too.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            clearing <= 1'b1;
            clear_done <= 1'b0;
            clear_row <= '0;
        end else if (clearing) begin
            clearing <= ~&clear_row;
            clear_done <= &clear_row;
            clear_row <= clear_row + 8'd1;
        end
    end

    // Register-port access in a cycle without a key. access_req is still high
    // in the done cycle, so that cycle must not start the access again.
    assign access_start = access_req & ~key_valid & ~access_done;
    assign write = clearing | (access_start & access_write);
    assign write_data = access_wdata & ~{128{clearing}};

    always_ff @(posedge clk) begin
        if (core_reset) begin
            access_done <= 1'b0;
        end else begin
            access_done <= access_start;
        end
    end

    // Macro pins: only the bank holding the bucket is enabled for a lookup
    for (genvar way = 0; way < WAYS; way++) begin : g_pins
        logic access_way;
        assign access_way = access_start & (access_row[10:9] == 2'(way));

        always_comb begin
            if (clearing) begin
                address[way] = clear_row;
            end else if (key_valid) begin
                address[way] = bucket[way][7:0];
            end else begin
                address[way] = access_row[7:0];
            end
        end

        assign enable[way][0] = (key_valid & ~bucket[way][8]) | clearing | (access_way & ~access_row[8]);
        assign enable[way][1] = (key_valid & bucket[way][8]) | clearing | (access_way & access_row[8]);

        always_ff @(posedge clk) begin
            read_select[way] <= enable[way] & ~{2{write}};
        end
    end

    map_ram u_way0_bank0 (
        .clk        (clk),
        .enable     (enable[0][0]),
        .write      (write),
        .address    (address[0]),
        .write_data (write_data),
        .read_data  (read_data[0][0])
    );

    map_ram u_way0_bank1 (
        .clk        (clk),
        .enable     (enable[0][1]),
        .write      (write),
        .address    (address[0]),
        .write_data (write_data),
        .read_data  (read_data[0][1])
    );

    map_ram u_way1_bank0 (
        .clk        (clk),
        .enable     (enable[1][0]),
        .write      (write),
        .address    (address[1]),
        .write_data (write_data),
        .read_data  (read_data[1][0])
    );

    map_ram u_way1_bank1 (
        .clk        (clk),
        .enable     (enable[1][1]),
        .write      (write),
        .address    (address[1]),
        .write_data (write_data),
        .read_data  (read_data[1][1])
    );

    map_ram u_way2_bank0 (
        .clk        (clk),
        .enable     (enable[2][0]),
        .write      (write),
        .address    (address[2]),
        .write_data (write_data),
        .read_data  (read_data[2][0])
    );

    map_ram u_way2_bank1 (
        .clk        (clk),
        .enable     (enable[2][1]),
        .write      (write),
        .address    (address[2]),
        .write_data (write_data),
        .read_data  (read_data[2][1])
    );

    map_ram u_way3_bank0 (
        .clk        (clk),
        .enable     (enable[3][0]),
        .write      (write),
        .address    (address[3]),
        .write_data (write_data),
        .read_data  (read_data[3][0])
    );

    map_ram u_way3_bank1 (
        .clk        (clk),
        .enable     (enable[3][1]),
        .write      (write),
        .address    (address[3]),
        .write_data (write_data),
        .read_data  (read_data[3][1])
    );

    // L2 key and valid
    clock_gate u_key_gate (
        .clk         (clk),
        .enable      (key_valid),
        .test_enable (scan_en),
        .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
        compare_key <= key;
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            lookup <= 1'b0;
            hit_valid <= 1'b0;
        end else begin
            lookup <= key_valid;
            hit_valid <= lookup;
        end
    end

    // L2: bank select and bucket compare, next to each way's macros. A bank
    // that was not read gives zero here, so its row holds no valid entry.
    for (genvar way = 0; way < WAYS; way++) begin : g_compare
        logic [1:0] entry_hit;

        assign bucket_row[way] = ({128{read_select[way][0]}} & read_data[way][0])
                               | ({128{read_select[way][1]}} & read_data[way][1]);

        for (genvar entry = 0; entry < 2; entry++) begin : g_entry
            logic [35:0] fields;
            assign fields = bucket_row[way][64*entry + 10 +: 36];
            assign entry_hit[entry] = fields[35] & (fields[34:0] == compare_key);
        end

        assign way_hit[way] = |entry_hit;
        assign way_profile[way] = entry_hit[0] ? bucket_row[way][9:0] : bucket_row[way][73:64];
    end

    // Central hit select, 11 bits a way
    always_ff @(posedge clk) begin
        hit <= |way_hit;
        if (way_hit[0]) begin
            hit_profile <= way_profile[0];
        end else if (way_hit[1]) begin
            hit_profile <= way_profile[1];
        end else if (way_hit[2]) begin
            hit_profile <= way_profile[2];
        end else begin
            hit_profile <= way_profile[3];
        end
    end

    // Access read: only the accessed bank is selected, so the ways' rows OR
    assign access_rdata = bucket_row[0] | bucket_row[1] | bucket_row[2] | bucket_row[3];

endmodule
