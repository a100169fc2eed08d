// Scan shift through every chain of the netlist
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int CHECKED_BITS = 128;
    localparam realtime SHIFT_HALF_PERIOD = 5.0;

    logic        clk = 1'b0;
    logic        mgmt_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        mgmt_rst_n = 1'b0;
    logic        scan_en = 1'b1;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

    wire         in_ready;
    wire [511:0] out_data;
    wire         out_valid, out_sop, out_eop;
    wire   [5:0] out_empty;
    wire   [1:0] out_disp;
    wire         reg_ack;
    wire  [31:0] reg_rdata;

    always #(SHIFT_HALF_PERIOD) clk = ~clk;
    always #(SHIFT_HALF_PERIOD) mgmt_clk = ~mgmt_clk;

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
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    int length [CHAINS];
    bit inverts [CHAINS];
    bit pattern [CHAINS][];
    int early [CHAINS];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    int cycles;

    // Chain description
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            int value;
            if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1)
                $fatal(1, "no length for chain %0d", chain);
            if (!$value$plusargs($sformatf("chain_inverts_%0d=%%d", chain), value))
                $fatal(1, "no inversion for chain %0d", chain);
            inverts[chain] = value[0];
            if (length[chain] + CHECKED_BITS > cycles)
                cycles = length[chain] + CHECKED_BITS;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            pattern[chain] = new[cycles];
            for (int cycle = 0; cycle < cycles; cycle++)
                pattern[chain][cycle] = $urandom_range(1);
            first_mismatch[chain] = -1;
        end
    end

    // Shift
    // Bit k is driven before rising edge k + 1, and scan_out is sampled at the
    // falling edge after rising edge k, where bit k - length is expected.
    initial begin
        #1;
        for (int chain = 0; chain < CHAINS; chain++)
            scan_in[chain] = pattern[chain][0];

        for (int cycle = 1; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                logic observed;
                observed = scan_out[chain];
                if (cycle < length[chain]) begin
                    if (!$isunknown(observed))
                        early[chain]++;
                end else if (cycle < length[chain] + CHECKED_BITS) begin
                    if (observed !== (pattern[chain][cycle - length[chain]] ^ inverts[chain])) begin
                        if (mismatches[chain] == 0)
                            first_mismatch[chain] = cycle;
                        mismatches[chain]++;
                    end
                end
                scan_in[chain] = pattern[chain][cycle];
            end
        end

        begin
            int failed;
            failed = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (mismatches[chain] != 0 || early[chain] != 0) begin
                    failed++;
                    $error("chain %0d failed: length %0d, %0d of %0d bits wrong (first at cycle %0d), %0d known bits before the first",
                           chain, length[chain], mismatches[chain], CHECKED_BITS, first_mismatch[chain], early[chain]);
                end else begin
                    $display("chain %0d: %0d flops, %s, %0d bits shifted through", chain, length[chain],
                             inverts[chain] ? "inverting" : "non-inverting", CHECKED_BITS);
                end
            end
            $display("scan shift: %0d chains passed, %0d failed", CHAINS - failed, failed);
        end
        $finish;
    end

endmodule
