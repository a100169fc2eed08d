// Control outputs known after reset, from an all-X start with idle inputs
`timescale 1ps/1ps

module reset_x_tb;

    localparam realtime CLK_HALF_PERIOD = 417.0;
    localparam realtime MGMT_CLK_HALF_PERIOD = 2000.0;
    localparam int RESET_CYCLES = 8;
    localparam int CHECKED_MGMT_CYCLES = 300;

    logic        clk = 1'b0;
    logic        mgmt_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        mgmt_rst_n = 1'b0;
    logic        checking = 1'b0;

    wire         in_ready;
    wire [511:0] out_data;
    wire         out_valid, out_sop, out_eop;
    wire   [5:0] out_empty;
    wire   [1:0] out_disp;
    wire         reg_ack;
    wire  [31:0] reg_rdata;
    wire  [15:0] scan_out;

    always #(CLK_HALF_PERIOD) clk = ~clk;
    always #(MGMT_CLK_HALF_PERIOD) mgmt_clk = ~mgmt_clk;

    arboga_iwf dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .mgmt_clk   (mgmt_clk),
        .mgmt_rst_n (mgmt_rst_n),
        .in_data    ('0),
        .in_valid   (1'b0),
        .in_sop     (1'b0),
        .in_eop     (1'b0),
        .in_empty   ('0),
        .in_ready   (in_ready),
        .out_data   (out_data),
        .out_valid  (out_valid),
        .out_sop    (out_sop),
        .out_eop    (out_eop),
        .out_empty  (out_empty),
        .out_disp   (out_disp),
        .out_ready  (1'b1),
        .reg_req    (1'b0),
        .reg_write  (1'b0),
        .reg_addr   ('0),
        .reg_wdata  ('0),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .scan_en    (1'b0),
        .scan_in    ('0),
        .scan_out   (scan_out)
    );

    localparam int OUTPUTS = 8;
    localparam string OUTPUT_NAMES [OUTPUTS] = '{"in_ready", "out_valid", "out_sop", "out_eop", "out_empty",
                                                  "out_disp", "reg_ack", "scan_out"};

    int unknown_samples [OUTPUTS];
    int samples;

    // Reset, each held for its own clock's cycles
    initial begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
    end

    initial begin
        int failed;
        repeat (RESET_CYCLES) @(posedge mgmt_clk);
        @(negedge mgmt_clk) mgmt_rst_n = 1'b1;
        checking = 1'b1;
        repeat (CHECKED_MGMT_CYCLES) @(posedge mgmt_clk);
        @(negedge mgmt_clk);
        failed = 0;
        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown_samples[index] != 0) begin
                failed++;
                $error("%s unknown after reset in %0d of %0d samples", OUTPUT_NAMES[index], unknown_samples[index], samples);
            end
        end
        $display("reset from X: %0d samples, %0d of %0d control outputs unknown", samples, failed, OUTPUTS);
        $finish;
    end

    // Checks 1 ps after every edge of either clock once both resets are released
    always @(clk or mgmt_clk) begin
        if (checking) begin
            #1;
            samples++;
            unknown_samples[0] += $isunknown(in_ready);
            unknown_samples[1] += $isunknown(out_valid);
            unknown_samples[2] += $isunknown(out_sop);
            unknown_samples[3] += $isunknown(out_eop);
            unknown_samples[4] += $isunknown(out_empty);
            unknown_samples[5] += $isunknown(out_disp);
            unknown_samples[6] += $isunknown(reg_ack);
            unknown_samples[7] += $isunknown(scan_out);
        end
    end

endmodule
