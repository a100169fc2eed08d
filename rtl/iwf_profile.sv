// The profile table reads one row for every lookup hit. The hit's index goes
// to its bank's pins in R1, and in R2 the bank's row is selected and registered
// with nothing else in that cycle, because the read data crosses about 85 um
// from the macros. A miss passes through unread, and register-port accesses
// take the cycles without a hit.
module iwf_profile (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         scan_en,

    input  logic         hit_valid,
    input  logic         hit,
    input  logic [9:0]   hit_profile,

    output logic         result_valid,
    output logic         result_hit,
    output logic [127:0] result_profile,

    input  logic         access_req,
    input  logic         access_write,
    input  logic [9:0]   access_row,
    input  logic [127:0] access_wdata,
    output logic         access_done,
    output logic [127:0] access_rdata
);

    localparam int BANKS = 4;

    logic         lookup_read;
    logic         access_start;
    logic         write;
    logic [7:0]   address;
    logic [3:0]   enable;
    logic [3:0]   read_select;
    logic [127:0] read_data [BANKS];
    logic [127:0] row;
    logic         result_read;
    logic         result_pending;
    logic         result_clk;

    // R1: profile address at the pins
    assign lookup_read = hit_valid & hit;
    assign access_start = access_req & ~lookup_read & ~access_done;
    assign write = access_start & access_write;
    assign address = lookup_read ? hit_profile[7:0] : access_row[7:0];

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_enable
        assign enable[bank] = (lookup_read & (hit_profile[9:8] == 2'(bank)))
                            | (access_start & (access_row[9:8] == 2'(bank)));
    end

    always_ff @(posedge clk) begin
        read_select <= enable & ~{BANKS{write}};
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            access_done <= 1'b0;
            result_read <= 1'b0;
            result_pending <= 1'b0;
            result_valid <= 1'b0;
            result_hit <= 1'b0;
        end else begin
            access_done <= access_start;
            result_read <= lookup_read;
            result_pending <= hit_valid;
            result_valid <= result_pending;
            result_hit <= result_read;
        end
    end

    profile_ram u_bank0 (
        .clk        (clk),
        .enable     (enable[0]),
        .write      (write),
        .address    (address),
        .write_data (access_wdata),
        .read_data  (read_data[0])
    );

    profile_ram u_bank1 (
        .clk        (clk),
        .enable     (enable[1]),
        .write      (write),
        .address    (address),
        .write_data (access_wdata),
        .read_data  (read_data[1])
    );

    profile_ram u_bank2 (
        .clk        (clk),
        .enable     (enable[2]),
        .write      (write),
        .address    (address),
        .write_data (access_wdata),
        .read_data  (read_data[2])
    );

    profile_ram u_bank3 (
        .clk        (clk),
        .enable     (enable[3]),
        .write      (write),
        .address    (address),
        .write_data (access_wdata),
        .read_data  (read_data[3])
    );

    // R2: bank select into the profile register
    always_comb begin
        row = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
            row = row | ({128{read_select[bank]}} & read_data[bank]);
        end
    end

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_read),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        result_profile <= row;
    end

    assign access_rdata = row;

endmodule
