// Self-checking top-level testbench for arboga_iwf, played from tests/cases
module tb_arboga_iwf;

    // drivers assign with <= from initial blocks, clocked by their own waits
    /* verilator lint_off INITIALDLY */

    localparam int MAX_IN_BEATS  = 16384;
    localparam int MAX_OUT_BEATS = 16384;
    localparam int MAX_REG_OPS   = 8192;
    localparam int MAX_MID_OPS   = 2048;

    localparam int FORWARD = 0;
    localparam int BYPASS  = 1;
    localparam int PUNT    = 2;
    localparam int ERROR   = 3;

    localparam int READY_HIGH     = 0;
    localparam int READY_RANDOM   = 1;
    localparam int READY_CROSSBAR = 2;
    localparam int READY_STALL    = 3;

    localparam int REASON_NONE     = 0;
    localparam int REASON_FRAGMENT = 1;
    localparam int REASON_SHORT    = 2;
    localparam int REASON_CLOSED   = 3;

    localparam int WATCHDOG_CYCLES = 20000;
    localparam int RUN_LIMIT_CYCLES = 2000000;
    localparam int LATENCY_LIMIT = 16;
    localparam int NOMINAL_LATENCY = 11;

    // workload phases, numbered as the case generator numbers them
    localparam int PHASE_UNMODIFIED_AND_LONG = 1;
    localparam int PHASE_SHORT_AND_LONG      = 2;
    localparam int PHASE_TWO_BEAT_MIX        = 3;
    localparam int PHASE_THREE_BEAT          = 4;
    localparam int PHASE_LONG_MIX            = 5;
    localparam int PHASE_ISOLATED            = 6;
    localparam int PHASE_TRAILING            = 7;
    localparam int MAX_PHASES = 16;
    localparam int PHASE_WARMUP_FRAMES = 8;

    localparam logic [15:0] ADDR_ID            = 16'h0000;
    localparam logic [15:0] ADDR_OUTER_SMAC_HI = 16'h0008;
    localparam logic [15:0] ADDR_OUTER_SMAC_LO = 16'h000C;
    localparam logic [15:0] ADDR_ENCAP         = 16'h0018;
    localparam logic [15:0] ADDR_LEP_VALID     = 16'h0120;
    localparam logic [31:0] ID_VALUE           = 32'h49570001;
    localparam logic [31:0] ENCAP_RESET        = 32'h12B50040;

    // run selection
    string test_name = "directed";
    int    seed = 1;
    real   period_ns = 0.833;

    // clocks and resets
    logic clk = 1'b0;
    logic mgmt_clk = 1'b0;
    logic rst_n = 1'b0;
    logic mgmt_rst_n = 1'b0;

    // streaming ports
    logic [511:0] in_data = '0;
    logic         in_valid = 1'b0;
    logic         in_sop = 1'b0;
    logic         in_eop = 1'b0;
    logic [5:0]   in_empty = '0;
    logic         in_ready;
    logic [511:0] out_data;
    logic         out_valid;
    logic         out_sop;
    logic         out_eop;
    logic [5:0]   out_empty;
    logic [1:0]   out_disp;
    logic         out_ready = 1'b0;

    // register port
    logic         reg_req = 1'b0;
    logic         reg_write = 1'b0;
    logic [15:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;

    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    arboga_iwf dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .mgmt_clk   (mgmt_clk),
        .mgmt_rst_n (mgmt_rst_n),
        .in_data    (in_data),
        .in_valid   (in_valid),
        .in_sop     (in_sop),
        .in_eop     (in_eop),
        .in_empty   (in_empty),
        .in_ready   (in_ready),
        .out_data   (out_data),
        .out_valid  (out_valid),
        .out_sop    (out_sop),
        .out_eop    (out_eop),
        .out_empty  (out_empty),
        .out_disp   (out_disp),
        .out_ready  (out_ready),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Clocks. The DUT samples its inputs on the rising edge, the testbench
    // drives them an eighth of a period later (clk_drive, mgmt_drive) and
    // samples the outputs on the falling edge, so nothing races.
    logic clk_drive = 1'b0;
    logic mgmt_drive = 1'b0;
    real  mgmt_period_ns = 4.0;
    real  mgmt_start_ns = 1.372;

    // The turnaround test runs clk at exactly a third of mgmt_clk's rate, with
    // mgmt_clk rising 0.4 ns after a clk edge, so that every access meets the
    // core in the same phase. An eighth of either period is a whole number of
    // picoseconds, so the phase never drifts. At these clocks the core drops
    // its acknowledge 3.6 ns after the request falls, just ahead of the next
    // mgmt_clk edge, and one core cycle more shows up as a cycle at the port.
    // At the specified clocks a core cycle more or less is never seen there.
    localparam real TURNAROUND_PERIOD_NS = 1.336;
    localparam real TURNAROUND_MGMT_PERIOD_NS = 4.008;
    localparam real TURNAROUND_MGMT_START_NS = 1.736;

    function automatic bit fixed_ratio_clocks();
        string name;
        return $value$plusargs("test=%s", name) && name == "turnaround";
    endfunction

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.833;
        end
        if (fixed_ratio_clocks()) begin
            period_ns = TURNAROUND_PERIOD_NS;
        end
        /* verilator lint_off ZERODLY */
        forever begin
            clk = 1'b1;
            #(period_ns * 1ns / 8.0);
            clk_drive = 1'b1;
            #(period_ns * 1ns * 3.0 / 8.0);
            clk = 1'b0;
            #(period_ns * 1ns / 8.0);
            clk_drive = 1'b0;
            #(period_ns * 1ns * 3.0 / 8.0);
        end
        /* verilator lint_on ZERODLY */
    end

    // management clock, 4 ns, phase unrelated to clk
    initial begin
        if (fixed_ratio_clocks()) begin
            mgmt_period_ns = TURNAROUND_MGMT_PERIOD_NS;
            mgmt_start_ns = TURNAROUND_MGMT_START_NS;
        end
        #(mgmt_start_ns * 1ns);
        forever begin
            mgmt_clk = 1'b1;
            #(mgmt_period_ns * 1ns / 8.0);
            mgmt_drive = 1'b1;
            #(mgmt_period_ns * 1ns * 3.0 / 8.0);
            mgmt_clk = 1'b0;
            #(mgmt_period_ns * 1ns / 8.0);
            mgmt_drive = 1'b0;
            #(mgmt_period_ns * 1ns * 3.0 / 8.0);
        end
    end

    // failure reporting
    int errors = 0;

    task automatic fail(string message);
        errors++;
        $error("%s", message);
        if (errors >= 10) begin
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    task automatic finish_run();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // case files
    logic [31:0]  count_words [0:4];
    logic [531:0] in_words    [0:MAX_IN_BEATS-1];
    logic [523:0] out_words   [0:MAX_OUT_BEATS-1];
    logic [51:0]  regs_words  [0:MAX_REG_OPS-1];
    logic [51:0]  post_words  [0:MAX_REG_OPS-1];
    logic [67:0]  mid_words   [0:MAX_MID_OPS-1];
    int in_count = 0;
    int out_count = 0;
    int regs_count = 0;
    int post_count = 0;
    int mid_count = 0;
    string case_name = "";
    string case_folder = "";

    // The last word of each file is preset to all ones, which no legal word
    // is, so that a file shorter than count.hex says is caught in two-state
    // simulation too.
    task automatic load_case(string name);
        string folder;
        folder = {"tests/cases/", name, "/"};
        case_name = name;
        for (int i = 0; i < 5; i++) begin
            count_words[i] = '1;
        end
        $readmemh({folder, "count.hex"}, count_words);
        for (int i = 0; i < 5; i++) begin
            if (count_words[i] === '1 || $isunknown(count_words[i])) begin
                fail($sformatf("%scount.hex is missing or short", folder));
                finish_run();
            end
        end
        regs_count = count_words[0];
        in_count = count_words[1];
        out_count = count_words[2];
        post_count = count_words[3];
        mid_count = count_words[4];
        if (regs_count > MAX_REG_OPS || post_count > MAX_REG_OPS || mid_count > MAX_MID_OPS
            || in_count > MAX_IN_BEATS || out_count > MAX_OUT_BEATS) begin
            fail($sformatf("case %s is larger than the testbench arrays", name));
            finish_run();
        end
        if (in_count == 0 || out_count == 0) begin
            fail($sformatf("case %s has no traffic", name));
            finish_run();
        end
        if (regs_count > 0) begin
            regs_words[regs_count - 1] = '1;
            $readmemh({folder, "regs.hex"}, regs_words, 0, regs_count - 1);
            check_loaded($isunknown(regs_words[regs_count - 1]) || regs_words[regs_count - 1] === '1, folder, "regs.hex");
        end
        in_words[in_count - 1] = '1;
        $readmemh({folder, "in.hex"}, in_words, 0, in_count - 1);
        check_loaded($isunknown(in_words[in_count - 1]) || in_words[in_count - 1] === '1, folder, "in.hex");
        out_words[out_count - 1] = '1;
        $readmemh({folder, "out.hex"}, out_words, 0, out_count - 1);
        check_loaded($isunknown(out_words[out_count - 1]) || out_words[out_count - 1] === '1, folder, "out.hex");
        if (post_count > 0) begin
            post_words[post_count - 1] = '1;
            $readmemh({folder, "post.hex"}, post_words, 0, post_count - 1);
            check_loaded($isunknown(post_words[post_count - 1]) || post_words[post_count - 1] === '1, folder, "post.hex");
        end
        if (mid_count > 0) begin
            mid_words[mid_count - 1] = '1;
            $readmemh({folder, "mid.hex"}, mid_words, 0, mid_count - 1);
            check_loaded($isunknown(mid_words[mid_count - 1]) || mid_words[mid_count - 1] === '1, folder, "mid.hex");
        end
        case_folder = folder;
        $display("case %s: %0d register ops, %0d beats in, %0d beats out, %0d post ops, %0d mid ops",
                 name, regs_count, in_count, out_count, post_count, mid_count);
    endtask

    task automatic check_loaded(bit short_file, string folder, string file);
        if (short_file) begin
            fail($sformatf("%s%s is missing or shorter than count.hex says", folder, file));
            finish_run();
        end
    endtask

    // deterministic random numbers, the same in every simulator
    logic [31:0] random_state = 32'h2545F491;

    function automatic int unsigned draw(int unsigned range);
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state % range;
    endfunction

    // shadow of the configuration, for the checks that read headers
    logic [31:0]  shadow_lep_addr [0:7];
    logic [7:0]   shadow_lep_valid = '0;
    logic [31:0]  shadow_encap = ENCAP_RESET;
    logic [95:0]  shadow_staged = '0;
    logic [127:0] shadow_map [0:2047];
    logic [127:0] shadow_profile [0:1023];
    bit           shadow_profile_known [0:1023];

    task automatic shadow_core_reset();
        for (int i = 0; i < 8; i++) begin
            shadow_lep_addr[i] = '0;
        end
        shadow_lep_valid = '0;
        shadow_encap = ENCAP_RESET;
        for (int i = 0; i < 2048; i++) begin
            shadow_map[i] = '0;
        end
    endtask

    task automatic shadow_write(logic [15:0] addr, logic [31:0] data);
        logic [127:0] row;
        if (addr[15:14] != 2'b00) begin
            if (addr[3:2] != 2'd3) begin
                shadow_staged[32 * addr[3:2] +: 32] = data;
            end else begin
                row = {data, shadow_staged};
                if (addr[15]) begin
                    shadow_map[addr[14:4]] = row;
                end else begin
                    shadow_profile[addr[13:4]] = row;
                    shadow_profile_known[addr[13:4]] = 1'b1;
                end
            end
        end else if (addr[15:2] >= 14'h0040 && addr[15:2] < 14'h0048) begin
            shadow_lep_addr[addr[4:2]] = data;
        end else if (addr[15:2] == ADDR_LEP_VALID[15:2]) begin
            shadow_lep_valid = data[7:0];
        end else if (addr[15:2] == ADDR_ENCAP[15:2]) begin
            shadow_encap = data;
        end
    endtask

    // tunnel lookup from the specification's way hashes
    function automatic logic [8:0] way_hash(logic [31:0] teid, logic [2:0] endpoint, logic [9:0] polynomial);
        logic [34:0] key;
        logic [8:0]  state;
        logic        feedback;
        key = {teid, endpoint};
        state = '0;
        for (int i = 34; i >= 0; i--) begin
            feedback = state[8] ^ key[i];
            state = {state[7:0], 1'b0};
            if (feedback) begin
                state = state ^ polynomial[8:0];
            end
        end
        return state;
    endfunction

    function automatic int shadow_lookup(logic [31:0] teid, logic [2:0] endpoint);
        logic [9:0]   polynomials [0:3];
        logic [127:0] row;
        logic [45:0]  entry;
        polynomials[0] = 10'h211;
        polynomials[1] = 10'h259;
        polynomials[2] = 10'h2D1;
        polynomials[3] = 10'h36D;
        for (int way = 0; way < 4; way++) begin
            row = shadow_map[512 * way + int'(way_hash(teid, endpoint, polynomials[way]))];
            for (int e = 0; e < 2; e++) begin
                entry = (e == 0) ? row[45:0] : row[109:64];
                if (entry[45] && entry[44:13] == teid && entry[12:10] == endpoint) begin
                    return int'(entry[9:0]);
                end
            end
        end
        return -1;
    endfunction

    // Disposition from the recognition table for frames without a GTP-U
    // option field (H = 8); other frames return -1 and are left to out.hex.
    // Returns {reason, profile + 1, disposition + 1}.
    function automatic logic [31:0] classify(logic [1023:0] head, int length);
        logic [7:0]  bytes [0:127];
        int          endpoint;
        int          inner_length;
        int          base_length;
        int          profile;
        logic [3:0]  inner_version;
        for (int i = 0; i < 128; i++) begin
            bytes[i] = (i < length) ? head[1023 - 8 * i -: 8] : 8'h00;
        end
        if ({bytes[12], bytes[13]} != 16'h0800 || bytes[14][7:4] != 4'd4) begin
            return pack_result(REASON_NONE, -1, BYPASS);
        end
        endpoint = -1;
        for (int i = 7; i >= 0; i--) begin
            if (shadow_lep_valid[i] && shadow_lep_addr[i] == {bytes[30], bytes[31], bytes[32], bytes[33]}) begin
                endpoint = i;
            end
        end
        if (endpoint < 0 || bytes[23] != 8'd17) begin
            return pack_result(REASON_NONE, -1, BYPASS);
        end
        if (bytes[14][3:0] != 4'd5) begin
            return pack_result(REASON_NONE, -1, PUNT);
        end
        if (bytes[20][5] || {bytes[20][4:0], bytes[21]} != 13'd0) begin
            return pack_result(REASON_FRAGMENT, -1, PUNT);
        end
        if ({bytes[36], bytes[37]} != 16'd2152) begin
            return pack_result(REASON_NONE, -1, BYPASS);
        end
        if (bytes[42][7:5] != 3'd1 || !bytes[42][4] || bytes[43] != 8'd255) begin
            return pack_result(REASON_NONE, -1, PUNT);
        end
        profile = shadow_lookup({bytes[46], bytes[47], bytes[48], bytes[49]}, 3'(endpoint));
        if (bytes[42][2:0] != 3'd0) begin
            return pack_result(REASON_NONE, profile, -1);
        end
        inner_version = bytes[50][7:4];
        inner_length = int'({bytes[44], bytes[45]});
        if (inner_version != 4'd4 && inner_version != 4'd6) begin
            return pack_result(REASON_NONE, -1, PUNT);
        end
        base_length = (inner_version == 4'd4) ? 20 : 40;
        if (inner_length < base_length || inner_length > 65485 || length < 50 + base_length || profile < 0) begin
            return pack_result(REASON_NONE, -1, PUNT);
        end
        if (length < 50 + inner_length) begin
            return pack_result(REASON_NONE, profile, ERROR);
        end
        if (length == 79 && inner_version == 4'd4 && inner_length == 29 && bytes[59] == 8'd17) begin
            return pack_result(REASON_SHORT, profile, FORWARD);
        end
        return pack_result(REASON_NONE, profile, FORWARD);
    endfunction

    function automatic logic [31:0] pack_result(int reason, int profile, int disposition);
        return {8'(reason), 12'(profile + 1), 12'(disposition + 1)};
    endfunction

    // traffic state shared by the drivers, the monitor and the runs
    int  ready_mode = READY_HIGH;
    bit  ready_force_low = 1'b0;
    bit  ingress_hold = 1'b0;
    int  offered_beat = -1;
    bit  compare_enabled = 1'b0;
    bit  measuring = 1'b0;
    logic [524:0] expected_beats [$];
    int  out_frame_disposition [$];

    // monitor state
    int  cycle = 0;
    int  last_progress = 0;
    bit  core_judge = 1'b0;
    int  core_low_edges = 0;
    int  core_high_edges = 0;
    bit  egress_quiet = 1'b0;
    bit  ingress_open = 1'b0;
    int  ingress_beats = 0;
    logic [1023:0] ingress_head = '0;
    bit  ready_low_due = 1'b0;
    bit  egress_open = 1'b0;
    bit  held_valid = 1'b0;
    logic [523:0] held_beat = '0;
    int  start_cycles [$];
    int  frame_checks [$];
    int  frame_profiles [$];
    int  accepted_beats = 0;
    int  accepted_frames = 0;
    int  taken_beats = 0;
    int  egress_frames = 0;
    int  expected_index = 0;
    int  dropped_outside = 0;
    int  closed_by_start = 0;
    int  refused_beats = 0;
    int  fragments_checked = 0;
    int  short_frames_checked = 0;
    int  closed_frames_checked = 0;
    int  frames_classified = 0;
    int  latency_max = 0;
    int  blocked_run = 0;
    int  blocked_max = 0;
    int  disposition_counts [0:3];

    // each frame's start at the ingress and the egress, with the beats moved by then
    int  frame_in_cycle [$];
    int  frame_in_beats [$];
    int  frame_waiting [$];
    int  frame_out_cycle [$];
    int  frame_out_beats [$];
    int  frame_latency [$];

    function automatic logic [523:0] egress_beat();
        return {2'b00, out_disp, out_empty, out_eop, out_sop, out_data};
    endfunction

    function automatic string describe_mismatch(logic [524:0] expected, logic [523:0] actual);
        logic [511:0] mask;
        mask = '1;
        if (expected[524] && expected[513]) begin
            mask = mask << (8 * int'(expected[519:514]));
        end
        if (actual[513:512] !== expected[513:512]) begin
            return $sformatf("sop/eop %b, expected %b", actual[513:512], expected[513:512]);
        end
        if (expected[513] && actual[519:514] !== expected[519:514]) begin
            return $sformatf("out_empty %0d, expected %0d", actual[519:514], expected[519:514]);
        end
        if (expected[513] && actual[521:520] !== expected[521:520]) begin
            return $sformatf("out_disp %0d, expected %0d", actual[521:520], expected[521:520]);
        end
        for (int i = 0; i < 64; i++) begin
            if ((actual[511 - 8 * i -: 8] & mask[511 - 8 * i -: 8]) !== (expected[511 - 8 * i -: 8] & mask[511 - 8 * i -: 8])) begin
                return $sformatf("byte %0d of the beat is %h, expected %h", i, actual[511 - 8 * i -: 8], expected[511 - 8 * i -: 8]);
            end
        end
        return "";
    endfunction

    task automatic close_ingress_frame(bit closed, int empty);
        logic [31:0] result;
        int length;
        length = 64 * ingress_beats - empty;
        result = classify(ingress_head, length);
        if (closed) begin
            frame_checks.push_back({8'(REASON_CLOSED), 24'(ERROR + 1)});
        end else begin
            frame_checks.push_back({result[31:24], 24'(result[11:0])});
        end
        frame_profiles.push_back(int'(result[23:12]) - 1);
        ingress_open = 1'b0;
    endtask

    task automatic flush_traffic_state();
        ingress_open = 1'b0;
        egress_open = 1'b0;
        held_valid = 1'b0;
        start_cycles.delete();
        frame_checks.delete();
        frame_profiles.delete();
        expected_beats.delete();
        out_frame_disposition.delete();
        compare_enabled = 1'b0;
        accepted_frames = 0;
        egress_frames = 0;
        expected_index = 0;
        egress_quiet = 1'b1;
        shadow_core_reset();
    endtask

    // outputs as the next rising edge sees them
    logic        in_ready_seen = 1'b0;
    logic        out_valid_seen = 1'b0;
    logic        reg_ack_seen = 1'b0;
    logic [31:0] reg_rdata_seen = '0;

    // egress and ingress monitor
    always @(negedge clk) begin
        logic [523:0] beat;
        logic [524:0] expected;
        int           check;
        int           latency;
        string        problem;

        cycle++;
        in_ready_seen = in_ready;
        out_valid_seen = out_valid;
        if (cycle > RUN_LIMIT_CYCLES) begin
            fail("run exceeded its cycle limit");
            finish_run();
        end
        if (!rst_n) begin
            core_low_edges++;
            core_high_edges = 0;
        end else begin
            core_low_edges = 0;
            core_high_edges++;
        end
        beat = egress_beat();

        // The pin synchronizer and the registers' synchronous reset take
        // three edges, so the reset values are checked from the fourth.
        if (core_low_edges >= 4) begin
            if (!core_judge || core_low_edges == 4) begin
                flush_traffic_state();
            end
            core_judge = 1'b1;
            if (in_ready !== 1'b0) begin
                fail("in_ready is not low during core reset");
            end
            if (out_valid !== 1'b0) begin
                fail("out_valid is not low during core reset");
            end
            last_progress = cycle;
        end else if (core_judge && core_low_edges == 0) begin
            if (core_high_edges <= 256 && in_ready !== 1'b0) begin
                fail($sformatf("in_ready rose %0d cycles after core reset, before the map clear ended", core_high_edges));
            end
            if ($isunknown(in_ready) || $isunknown(out_valid)) begin
                fail("in_ready or out_valid is unknown after reset");
            end

            // ingress
            if (ready_low_due && in_ready) begin
                fail("in_ready is high in the cycle after a one-beat frame was accepted");
            end
            ready_low_due = 1'b0;
            if (in_valid && !in_ready) begin
                blocked_run++;
                if (blocked_run > blocked_max) begin
                    blocked_max = blocked_run;
                end
            end else begin
                blocked_run = 0;
            end
            if (in_valid && in_ready) begin
                accepted_beats++;
                last_progress = cycle;
                if (!ingress_open) begin
                    if (in_sop) begin
                        if (measuring) begin
                            frame_in_cycle.push_back(cycle);
                            frame_in_beats.push_back(accepted_beats);
                            frame_waiting.push_back(frame_checks.size());
                        end
                        accepted_frames++;
                        egress_quiet = 1'b0;
                        start_cycles.push_back(cycle);
                        ingress_head = {in_data, 512'd0};
                        ingress_beats = 1;
                        ingress_open = 1'b1;
                        if (in_eop) begin
                            close_ingress_frame(1'b0, int'(in_empty));
                            ready_low_due = 1'b1;
                        end
                    end else begin
                        dropped_outside++;
                    end
                end else begin
                    ingress_beats++;
                    if (ingress_beats == 2) begin
                        ingress_head[511:0] = in_data;
                    end
                    if (in_sop) begin
                        closed_by_start++;
                        close_ingress_frame(1'b1, 0);
                    end else if (in_eop) begin
                        close_ingress_frame(1'b0, int'(in_empty));
                    end
                end
            end

            // egress: a refused beat stays offered and unchanged
            if (held_valid) begin
                if (out_valid !== 1'b1) begin
                    fail("out_valid fell before the refused beat was taken");
                end else if (beat[513:0] !== held_beat[513:0] || (held_beat[513] && beat[521:514] !== held_beat[521:514])) begin
                    fail("the egress beat changed while out_ready was low");
                end
            end
            held_valid = 1'b0;
            if (egress_quiet && out_valid) begin
                fail("out_valid is high after core reset before any frame was accepted");
            end
            if (out_valid && !out_ready) begin
                held_valid = 1'b1;
                held_beat = beat;
                refused_beats++;
            end
            if (out_valid && out_ready) begin
                taken_beats++;
                last_progress = cycle;
                if ($isunknown(beat[513:512])) begin
                    fail("out_sop or out_eop is unknown on a taken beat");
                end
                if (!egress_open && !out_sop) begin
                    fail("egress beat outside a frame");
                end
                if (egress_open && out_sop) begin
                    fail("out_sop inside an open egress frame");
                end
                if (out_sop) begin
                    if (start_cycles.size() == 0) begin
                        fail("out_sop with no frame started at the ingress");
                    end else begin
                        latency = cycle - start_cycles.pop_front();
                        if (latency > latency_max) begin
                            latency_max = latency;
                        end
                        if (measuring) begin
                            frame_out_cycle.push_back(cycle);
                            frame_out_beats.push_back(taken_beats);
                            frame_latency.push_back(latency);
                        end
                    end
                end
                egress_open = !out_eop;
                if (compare_enabled) begin
                    if (expected_beats.size() == 0) begin
                        fail($sformatf("egress beat beyond the %0d expected", expected_index));
                    end else begin
                        expected = expected_beats.pop_front();
                        problem = describe_mismatch(expected, beat);
                        if (problem != "") begin
                            fail($sformatf("egress beat %0d (frame %0d): %s", expected_index, egress_frames, problem));
                        end
                        expected_index++;
                    end
                end
                if (out_eop) begin
                    disposition_counts[out_disp]++;
                    if (frame_checks.size() == 0) begin
                        fail("egress frame ended with no frame ended at the ingress");
                    end else begin
                        check = frame_checks.pop_front();
                        check_disposition(check, int'(out_disp));
                    end
                    egress_frames++;
                end
            end
        end else if (core_low_edges > 0) begin
            held_valid = 1'b0;
        end

        if (core_judge && cycle - last_progress > WATCHDOG_CYCLES) begin
            fail($sformatf("no beat moved and no access ended for %0d cycles", WATCHDOG_CYCLES));
            finish_run();
        end
    end

    task automatic check_disposition(int check, int disposition);
        int expected;
        int reason;
        expected = int'(check[23:0]) - 1;
        reason = int'(check[31:24]);
        if (expected < 0) begin
            return;
        end
        frames_classified++;
        if (disposition != expected) begin
            case (reason)
                REASON_FRAGMENT: fail($sformatf("frame %0d is an outer fragment and left with disposition %0d, not PUNT", egress_frames, disposition));
                REASON_SHORT: fail($sformatf("frame %0d is a 79-byte G-PDU and left with disposition %0d, not FORWARD", egress_frames, disposition));
                REASON_CLOSED: fail($sformatf("frame %0d was closed by a start and left with disposition %0d, not ERROR", egress_frames, disposition));
                default: fail($sformatf("frame %0d left with disposition %0d, its headers give %0d", egress_frames, disposition, expected));
            endcase
        end
        case (reason)
            REASON_FRAGMENT: fragments_checked++;
            REASON_SHORT: short_frames_checked++;
            REASON_CLOSED: closed_frames_checked++;
            default: ;
        endcase
    endtask

    // out_ready policies
    int  stall_left = 0;
    bit  stall_low = 1'b0;

    always @(posedge clk_drive) begin
        logic next_ready;
        next_ready = 1'b1;
        case (ready_mode)
            READY_RANDOM: begin
                next_ready = draw(100) < 65;
            end
            READY_CROSSBAR: begin
                // raise out_ready only after out_valid was seen, take a
                // beat or a few, then wait again
                if (!out_ready) begin
                    next_ready = out_valid_seen;
                end else begin
                    next_ready = out_valid_seen && draw(4) != 0;
                end
            end
            READY_STALL: begin
                if (stall_left == 0) begin
                    stall_low = !stall_low;
                    stall_left = stall_low ? 300 + int'(draw(500)) : 40 + int'(draw(200));
                end
                stall_left--;
                next_ready = !stall_low;
            end
            default: begin
                next_ready = 1'b1;
            end
        endcase
        if (ready_force_low) begin
            next_ready = 1'b0;
        end
        out_ready <= next_ready;
    end

    // register port checks
    int  mgmt_cycle = 0;
    bit  mgmt_judge = 1'b0;
    int  mgmt_low_edges = 0;
    bit  rdata_known = 1'b0;
    logic [31:0] rdata_held = '0;
    int  ack_cycle = 0;
    int  ack_core_cycle = 0;

    always @(negedge mgmt_clk) begin
        mgmt_cycle++;
        reg_ack_seen = reg_ack;
        reg_rdata_seen = reg_rdata;
        if (!mgmt_rst_n) begin
            mgmt_low_edges++;
        end else begin
            mgmt_low_edges = 0;
        end
        if (mgmt_low_edges >= 4) begin
            mgmt_judge = 1'b1;
            if (reg_ack !== 1'b0) begin
                fail("reg_ack is not low during management reset");
            end
            if (reg_rdata !== 32'd0) begin
                fail($sformatf("reg_rdata is %h during management reset, not 0", reg_rdata));
            end
            rdata_known = 1'b1;
            rdata_held = '0;
        end else if (mgmt_judge && mgmt_low_edges == 0) begin
            if ($isunknown(reg_ack)) begin
                fail("reg_ack is unknown");
            end
            if (reg_ack && !reg_req) begin
                fail("reg_ack without a request, or high for more than one cycle");
            end
            if (reg_ack && reg_req) begin
                ack_cycle = mgmt_cycle;
                ack_core_cycle = cycle;
                last_progress = cycle;
            end
            if (reg_ack && reg_req && !reg_write) begin
                rdata_held = reg_rdata;
                rdata_known = 1'b1;
            end else if (rdata_known && reg_rdata !== rdata_held) begin
                fail($sformatf("reg_rdata changed from %h to %h without a read", rdata_held, reg_rdata));
            end
        end
    end

    // register port host
    int ack_limit = 200;
    int access_waited = 0;

    task automatic register_access(bit write, logic [15:0] addr, logic [31:0] data, output logic [31:0] read_value);
        int waited;
        @(posedge mgmt_drive);
        reg_req <= 1'b1;
        reg_write <= write;
        reg_addr <= addr;
        reg_wdata <= write ? data : ~{addr, addr};
        waited = 0;
        do begin
            @(posedge mgmt_drive);
            waited++;
        end while (reg_ack_seen !== 1'b1 && waited < ack_limit);
        read_value = reg_rdata_seen;
        access_waited = waited;
        if (reg_ack_seen !== 1'b1) begin
            fail($sformatf("no reg_ack within %0d cycles for the %s of %h", ack_limit, write ? "write" : "read", addr));
        end else if (write) begin
            shadow_write(addr, data);
        end
        reg_req <= 1'b0;
    endtask

    task automatic register_write(logic [15:0] addr, logic [31:0] data);
        logic [31:0] ignored;
        register_access(1'b1, addr, data, ignored);
    endtask

    task automatic register_check(logic [15:0] addr, logic [31:0] expected, string what);
        logic [31:0] value;
        register_access(1'b0, addr, 32'd0, value);
        if (value !== expected) begin
            fail($sformatf("%s: read of %h returned %h, expected %h", what, addr, value, expected));
        end
    endtask

    task automatic register_op(logic [51:0] word, string where);
        case (word[51:48])
            4'd1: register_write(word[47:32], word[31:0]);
            4'd2: register_check(word[47:32], word[31:0], where);
            4'd3: repeat (int'(word[31:0])) @(posedge clk_drive);
            default: fail($sformatf("%s: unknown register op %h", where, word));
        endcase
    endtask

    task automatic run_regs();
        for (int i = 0; i < regs_count; i++) begin
            register_op(regs_words[i], $sformatf("%s regs.hex op %0d", case_name, i));
        end
    endtask

    task automatic run_post();
        for (int i = 0; i < post_count; i++) begin
            register_op(post_words[i], $sformatf("%s post.hex op %0d", case_name, i));
        end
    endtask

    int mid_end_beat = -1;

    task automatic run_mid();
        for (int i = 0; i < mid_count; i++) begin
            while (offered_beat < int'(mid_words[i][67:52])) begin
                @(posedge mgmt_drive);
            end
            register_op(mid_words[i][51:0], $sformatf("%s mid.hex op %0d", case_name, i));
        end
        mid_end_beat = offered_beat;
    endtask

    // ingress driver: beats [first, last) with their gaps, each held until
    // accepted; from_edge means the caller is at a clk edge and the first
    // beat goes out at once, and ingress_hold stops it before a start
    task automatic drive_ingress(int first, int last, bit from_edge);
        int gap;
        if (!from_edge) begin
            @(posedge clk_drive);
        end
        for (int k = first; k < last; k++) begin
            gap = (from_edge && k == first) ? 0 : int'(in_words[k][531:520]);
            if (gap > 0) begin
                drive_idle();
                repeat (gap) @(posedge clk_drive);
            end
            while (ingress_hold && in_words[k][512]) begin
                drive_idle();
                @(posedge clk_drive);
            end
            in_valid <= 1'b1;
            in_empty <= in_words[k][519:514];
            in_eop <= in_words[k][513];
            in_sop <= in_words[k][512];
            in_data <= in_words[k][511:0];
            offered_beat = k;
            do begin
                @(posedge clk_drive);
            end while (in_ready_seen !== 1'b1);
        end
        drive_idle();
    endtask

    // Idle cycles show start and end high, which the slice must ignore
    // without in_valid.
    task automatic drive_idle();
        in_valid <= 1'b0;
        in_sop <= 1'b1;
        in_eop <= 1'b1;
    endtask

    // expectations
    task automatic arm_expectations();
        expected_beats.delete();
        out_frame_disposition.delete();
        for (int i = 0; i < out_count; i++) begin
            expected_beats.push_back({1'b0, out_words[i]});
            if (out_words[i][513]) begin
                out_frame_disposition.push_back(int'(out_words[i][521:520]));
            end
        end
        expected_index = 0;
        compare_enabled = 1'b1;
    endtask

    task automatic wait_for_outputs();
        while (expected_beats.size() > 0) begin
            @(posedge clk_drive);
        end
        repeat (64) @(posedge clk_drive);
        if (ingress_open) begin
            fail("the case leaves a frame open at the ingress");
        end
        if (start_cycles.size() != 0 || frame_checks.size() != 0 || egress_open) begin
            fail($sformatf("%0d frames started at the ingress, %0d left the egress", accepted_frames, egress_frames));
        end
    endtask

    // one case: configuration, traffic with the mid ops, then the post ops
    task automatic play_case(string name, bit rewrite_profiles);
        load_case(name);
        run_regs();
        arm_expectations();
        fork
            drive_ingress(0, in_count, 1'b0);
            run_mid();
            if (rewrite_profiles) begin
                rewrite_queued_profiles();
            end
        join
        wait_for_outputs();
        run_post();
        $display("case %s: %0d beats in, %0d beats out, %0d frames (FORWARD %0d, BYPASS %0d, PUNT %0d, ERROR %0d), largest sop latency %0d cycles",
                 name, accepted_beats, taken_beats, egress_frames, disposition_counts[0], disposition_counts[1],
                 disposition_counts[2], disposition_counts[3], latency_max);
        $display("case %s: %0d frames checked against their headers, %0d refused egress beats, %0d beats dropped outside frames, %0d frames closed by a start",
                 name, frames_classified, refused_beats, dropped_outside, closed_by_start);
    endtask

    // resets
    task automatic initial_reset();
        fork
            begin
                repeat (16) @(posedge clk_drive);
                rst_n <= 1'b1;
            end
            begin
                repeat (10) @(posedge mgmt_drive);
                mgmt_rst_n <= 1'b1;
            end
        join
        wait_for_clear();
    endtask

    task automatic wait_for_clear();
        int waited;
        waited = 0;
        while (in_ready_seen !== 1'b1 && waited < 400) begin
            @(posedge clk_drive);
            waited++;
        end
        if (in_ready_seen !== 1'b1) begin
            fail("in_ready did not rise after the map clear");
            finish_run();
        end
    endtask

    // Asserts rst_n for the given number of cycles and returns at the edge
    // that releases it.
    task automatic pulse_core_reset(int cycles);
        @(posedge clk_drive);
        compare_enabled = 1'b0;
        rst_n <= 1'b0;
        repeat (cycles) @(posedge clk_drive);
        rst_n <= 1'b1;
    endtask

    // Review finding L3: profiles rewritten while frames that looked them up
    // wait behind a stalled egress. Every row that the waiting frames use is
    // overwritten with its complement, the egress is released with the
    // ingress held at a frame boundary, and the rows are restored once the
    // waiting frames have left, which must carry the profiles they read.
    task automatic rewrite_queued_profiles();
        int rows [$];
        logic [127:0] saved_rows [$];
        logic [95:0] saved_staged;
        int profile;
        int waited;
        int attempts;
        int saved_mode;
        int forward_frames;
        int frames_before;
        bit seen;

        while (offered_beat < in_count / 3) begin
            @(posedge clk_drive);
        end

        // stall until the FIFO is full with a beat inside a frame offered,
        // so that no start is taken once the ingress is held
        saved_mode = ready_mode;
        ready_mode = READY_HIGH;
        attempts = 0;
        while (!ingress_hold && attempts < 50) begin
            ready_force_low = 1'b1;
            waited = 0;
            while (blocked_run < 64 && waited < 4000) begin
                @(posedge clk_drive);
                waited++;
            end
            if (blocked_run >= 64 && !in_sop) begin
                ingress_hold = 1'b1;
            end else begin
                ready_force_low = 1'b0;
                repeat (20) @(posedge clk_drive);
            end
            attempts++;
        end
        if (!ingress_hold) begin
            fail("L3: the FIFO did not fill with out_ready low");
            ready_force_low = 1'b0;
            ready_mode = saved_mode;
            return;
        end
        repeat (32) @(posedge clk_drive);

        forward_frames = 0;
        for (int frame = egress_frames; frame < frame_profiles.size(); frame++) begin
            if (frame < out_frame_disposition.size() && out_frame_disposition[frame] == FORWARD && frame_profiles[frame] >= 0) begin
                forward_frames++;
                profile = frame_profiles[frame];
                seen = 1'b0;
                foreach (rows[i]) begin
                    if (rows[i] == profile) begin
                        seen = 1'b1;
                    end
                end
                if (!seen) begin
                    rows.push_back(profile);
                end
            end
        end
        $display("L3: %0d frames wait, %0d of them FORWARD over %0d profile rows",
                 accepted_frames - egress_frames, forward_frames, rows.size());
        if (rows.size() == 0) begin
            fail("L3: no FORWARD frame with a known profile waits in the queue");
        end

        frames_before = accepted_frames;
        saved_staged = shadow_staged;
        foreach (rows[i]) begin
            if (!shadow_profile_known[rows[i]]) begin
                fail($sformatf("L3: profile %0d is used but never written by the case", rows[i]));
            end
            saved_rows.push_back(shadow_profile[rows[i]]);
            write_profile_row(rows[i], ~shadow_profile[rows[i]]);
            register_check(16'h4000 + 16'(16 * rows[i]), ~saved_rows[i][31:0], "L3: overwritten profile row");
        end

        ready_force_low = 1'b0;
        waited = 0;
        while ((egress_frames < accepted_frames || ingress_open) && waited < 20000) begin
            @(posedge clk_drive);
            waited++;
        end
        if (egress_frames < accepted_frames || ingress_open) begin
            fail("L3: the waiting frames did not leave");
        end
        if (accepted_frames != frames_before) begin
            fail("L3: a frame started while the profiles were rewritten, which voids the check");
        end

        foreach (rows[i]) begin
            write_profile_row(rows[i], saved_rows[i]);
        end
        for (int word = 0; word < 3; word++) begin
            register_write(16'h4000 + 16'(4 * word), saved_staged[32 * word +: 32]);
        end
        ingress_hold = 1'b0;
        ready_mode = saved_mode;
    endtask

    task automatic write_profile_row(int profile, logic [127:0] row);
        logic [15:0] base;
        base = 16'h4000 + 16'(16 * profile);
        for (int word = 0; word < 4; word++) begin
            register_write(base + 16'(4 * word), row[32 * word +: 32]);
        end
    endtask

    function automatic logic [15:0] header_checksum(logic [159:0] header);
        logic [31:0] sum;
        sum = '0;
        for (int i = 0; i < 10; i++) begin
            sum = sum + 32'(header[159 - 16 * i -: 16]);
        end
        sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
        sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
        return ~sum[15:0];
    endfunction

    // Review case 3: a 79-byte G-PDU (inner IPv4/UDP with one payload byte)
    // must be forwarded. It is built from a forwarded frame of the case with
    // H = 8 and an inner IPv4/UDP packet, keeping its tunnel and flow, so
    // its header beat is the original's with new lengths and checksum.
    task automatic play_short_gpdu();
        int frame;
        int out_beat;
        int start;
        bit open;
        logic [1023:0] head;
        logic [1023:0] frame_bytes;
        logic [511:0] header;
        logic [511:0] inner;

        frame = -1;
        out_beat = 0;
        open = 1'b0;
        start = -1;
        for (int k = 0; k < in_count && start < 0; k++) begin
            if (!open && in_words[k][512]) begin
                frame++;
                while (out_beat < out_count && !out_words[out_beat][512]) begin
                    out_beat++;
                end
                head = {in_words[k][511:0], (k + 1 < in_count) ? in_words[k + 1][511:0] : 512'd0};
                if (!in_words[k][513] && !in_words[k + 1][512] && out_frame_disposition[frame] == FORWARD
                    && head[1023 - 8 * 42 -: 16] == 16'h30FF && head[1023 - 8 * 50 -: 8] == 8'h45
                    && head[1023 - 8 * 59 -: 8] == 8'd17) begin
                    start = k;
                end else begin
                    out_beat++;
                end
            end
            if (in_words[k][512]) begin
                open = !open && !in_words[k][513];
            end else if (in_words[k][513]) begin
                open = 1'b0;
            end
        end
        if (start < 0) begin
            fail("review case 3: the case has no forwarded inner IPv4/UDP frame with H = 8 to derive from");
            return;
        end

        // the frame: 50 outer bytes, 28 inner header bytes, one payload byte
        frame_bytes = '0;
        frame_bytes[1023 -: 624] = head[1023 -: 624];
        frame_bytes[1023 - 8 * 78 -: 8] = 8'h5A;
        frame_bytes[1023 - 8 * 16 -: 16] = 16'd65;
        frame_bytes[1023 - 8 * 24 -: 16] = 16'd0;
        frame_bytes[1023 - 8 * 38 -: 16] = 16'd45;
        frame_bytes[1023 - 8 * 44 -: 16] = 16'd29;
        frame_bytes[1023 - 8 * 52 -: 16] = 16'd29;
        frame_bytes[1023 - 8 * 60 -: 16] = 16'd0;
        frame_bytes[1023 - 8 * 74 -: 16] = 16'd9;
        frame_bytes[1023 - 8 * 76 -: 16] = 16'd0;
        frame_bytes[1023 - 8 * 24 -: 16] = header_checksum(frame_bytes[1023 - 8 * 14 -: 160]);
        frame_bytes[1023 - 8 * 60 -: 16] = header_checksum(frame_bytes[1023 - 8 * 50 -: 160]);
        in_words[in_count] = {12'd0, 6'd0, 1'b0, 1'b1, frame_bytes[1023:512]};
        in_words[in_count + 1] = {12'd0, 6'd49, 1'b1, 1'b0, frame_bytes[511:0]};

        // expected: the original header beat, then the 29 inner bytes
        header = out_words[out_beat][511:0];
        header[511 - 8 * 16 -: 16] = 16'd79;
        header[511 - 8 * 38 -: 16] = 16'd59;
        header[511 - 8 * 24 -: 16] = 16'd0;
        header[511 - 8 * 24 -: 16] = header_checksum(header[511 - 8 * 14 -: 160]);
        inner = {frame_bytes[1023 - 8 * 50 -: 232], 280'd0};
        expected_beats.push_back({1'b0, 2'b00, 2'b00, 6'd0, 1'b0, 1'b1, header});
        expected_beats.push_back({1'b1, 2'b00, 2'(FORWARD), 6'd35, 1'b1, 1'b0, inner});
        compare_enabled = 1'b1;
        drive_ingress(in_count, in_count + 2, 1'b0);
        wait_for_outputs();
    endtask

    // first frame that ends cleanly, from its start beat
    function automatic int first_clean_frame(output int last);
        bit open;
        int start;
        open = 1'b0;
        start = -1;
        for (int k = 0; k < in_count; k++) begin
            if (in_words[k][512]) begin
                start = k;
                open = 1'b1;
            end
            if (open && in_words[k][513]) begin
                last = k + 1;
                return start;
            end
        end
        last = -1;
        return -1;
    endfunction

    // a beat inside a frame, neither its start nor its end, about a third
    // into the traffic
    function automatic int beat_inside_frame();
        bit open;
        int fallback;
        open = 1'b0;
        fallback = -1;
        for (int k = 0; k < in_count; k++) begin
            if (open && !in_words[k][512] && k >= in_count / 3) begin
                if (!in_words[k][513]) begin
                    return k;
                end
                if (fallback < 0) begin
                    fallback = k;
                end
            end
            if (in_words[k][512]) begin
                open = !in_words[k][513];
            end else if (in_words[k][513]) begin
                open = 1'b0;
            end
        end
        return fallback;
    endfunction

    function automatic int frame_end_after(int beat);
        for (int k = beat; k < in_count; k++) begin
            if (in_words[k][513] || in_words[k][512]) begin
                return in_words[k][512] ? k : k + 1;
            end
        end
        return in_count;
    endfunction

    // core reset in mid-traffic with a write in flight, then a reset with an
    // access and a beat in the first cycle after it, then the reset case
    task automatic run_core_reset();
        int reset_beat;
        int tail_end;
        int dropped_before;
        int release_cycle;
        int first;
        int last;
        logic [15:0] lep7;

        lep7 = 16'h011C;
        load_case("reset");
        run_regs();
        arm_expectations();
        reset_beat = beat_inside_frame();
        if (reset_beat < 0) begin
            fail("the reset case has no multi-beat frame to interrupt");
            finish_run();
        end
        tail_end = frame_end_after(reset_beat);
        drive_ingress(0, reset_beat, 1'b0);

        // review finding L2: out_ready low with out_valid high as the reset hits
        ready_force_low = 1'b1;
        repeat (48) @(posedge clk_drive);
        if (!out_valid_seen) begin
            fail("L2: the egress register was empty when core reset began, so the case is void");
        end
        dropped_before = dropped_outside;
        fork
            begin
                ack_limit = 400;
                register_write(lep7, 32'h0A0B0C0D);
                ack_limit = 200;
                $display("write held across core reset: acknowledged %0d cycles after rst_n rose", ack_core_cycle - release_cycle);
                if (ack_core_cycle - release_cycle < 256) begin
                    fail("the write held across core reset was acknowledged before the map clear ended");
                end
            end
            begin
                // the reset meets the write as it crosses into the core
                repeat (2) @(posedge mgmt_drive);
                @(posedge clk_drive);
                compare_enabled = 1'b0;
                rst_n <= 1'b0;
                // Once the reset has acted, the rest of the interrupted frame
                // is offered through the reset and the clear. It must be
                // dropped when it is taken.
                repeat (4) @(posedge clk_drive);
                fork
                    drive_ingress(reset_beat, tail_end, 1'b1);
                    begin
                        repeat (6) @(posedge clk_drive);
                        rst_n <= 1'b1;
                        release_cycle = cycle;
                        ready_force_low = 1'b0;
                    end
                join
            end
        join
        repeat (64) @(posedge clk_drive);
        if (egress_frames != 0 || accepted_frames != 0) begin
            fail("beats of a frame cut by core reset came out after the reset");
        end
        if (dropped_outside - dropped_before != tail_end - reset_beat) begin
            fail($sformatf("%0d beats of the frame cut by core reset were offered after it, %0d were taken and dropped",
                           tail_end - reset_beat, dropped_outside - dropped_before));
        end
        register_check(lep7, 32'h0A0B0C0D, "write held across core reset");

        // an access and a frame in the first cycle after reset
        first = first_clean_frame(last);
        pulse_core_reset(10);
        release_cycle = cycle;
        flush_expected_bypass(first, last);
        fork
            drive_ingress(first, last, 1'b1);
            register_check(ADDR_ID, ID_VALUE, "access started as core reset ended");
        join
        $display("access started as core reset ended: acknowledged %0d cycles after rst_n rose", ack_core_cycle - release_cycle);
        if (ack_core_cycle - release_cycle < 256) begin
            fail("an access started as core reset ended was acknowledged before the map clear ended");
        end
        wait_for_outputs();
        if (egress_frames != 1) begin
            fail("the frame offered as core reset ended did not leave");
        end

        // the reset case from a fresh reset
        pulse_core_reset(10);
        wait_for_clear();
        play_case("reset", 1'b0);
    endtask

    // expected output of a frame through a freshly reset core: every
    // endpoint invalid, so it leaves unmodified as BYPASS
    task automatic flush_expected_bypass(int first, int last);
        logic [531:0] word;
        expected_beats.delete();
        for (int k = first; k < last; k++) begin
            word = in_words[k];
            expected_beats.push_back({1'b1, 2'b00, (word[513] ? 2'(BYPASS) : 2'b00), word[519:0]});
        end
        expected_index = 0;
        compare_enabled = 1'b1;
    endtask

    // management reset during an access while traffic runs, then review
    // case 5: management reset while a write waits for the map clear
    task automatic run_mgmt_reset();
        logic [31:0] value;
        int waited;
        int acks_before;

        load_case("reset");
        ready_mode = READY_RANDOM;
        run_regs();
        arm_expectations();
        fork
            drive_ingress(0, in_count, 1'b0);
            begin
                while (offered_beat < in_count / 3) begin
                    @(posedge mgmt_drive);
                end
                register_check(ADDR_ID, ID_VALUE, "read before management reset");

                // the dropped access: its request is seen, then the reset
                @(posedge mgmt_drive);
                reg_req <= 1'b1;
                reg_write <= 1'b0;
                reg_addr <= ADDR_ID;
                @(posedge mgmt_drive);
                mgmt_rst_n <= 1'b0;
                reg_req <= 1'b0;
                repeat (4) @(posedge mgmt_drive);
                mgmt_rst_n <= 1'b1;

                // an access in the first cycle after the reset
                reg_req <= 1'b1;
                reg_write <= 1'b0;
                reg_addr <= ADDR_ENCAP;
                reg_wdata <= 32'h5A5A5A5A;
                waited = 0;
                do begin
                    @(posedge mgmt_drive);
                    waited++;
                end while (reg_ack_seen !== 1'b1 && waited < ack_limit);
                value = reg_rdata_seen;
                reg_req <= 1'b0;
                if (waited >= ack_limit) begin
                    fail("the access after management reset got no reg_ack");
                end else if (value !== shadow_encap) begin
                    fail($sformatf("the access after management reset read %h, ENCAP is %h", value, shadow_encap));
                end
                $display("access after management reset: acknowledged after %0d cycles", waited);
                if (waited < 8) begin
                    fail("the access after management reset was acknowledged too early, a stale acknowledge");
                end
            end
        join
        wait_for_outputs();
        run_post();

        // review case 5, with the management reset held for four cycles,
        // the shortest reset the ports allow
        pulse_core_reset(10);
        @(posedge mgmt_drive);
        reg_req <= 1'b1;
        reg_write <= 1'b1;
        reg_addr <= ADDR_OUTER_SMAC_LO;
        reg_wdata <= 32'hC0DE0005;
        acks_before = ack_cycle;
        repeat (4) @(posedge mgmt_drive);
        if (ack_cycle != acks_before) begin
            fail("review case 5: a write was acknowledged during the map clear");
        end
        mgmt_rst_n <= 1'b0;
        reg_req <= 1'b0;
        repeat (4) @(posedge mgmt_drive);
        if (in_ready_seen !== 1'b0 || core_high_edges > 240) begin
            fail("review case 5: the map clear ended before the management reset did, the case is void");
        end
        mgmt_rst_n <= 1'b1;
        reg_req <= 1'b1;
        reg_write <= 1'b0;
        reg_addr <= ADDR_OUTER_SMAC_HI;
        reg_wdata <= 32'h0000BEEF;
        waited = 0;
        do begin
            @(posedge mgmt_drive);
            waited++;
        end while (reg_ack_seen !== 1'b1 && waited < ack_limit);
        value = reg_rdata_seen;
        reg_req <= 1'b0;
        $display("review case 5: new access acknowledged after %0d cycles", waited);
        if (waited >= ack_limit) begin
            fail("review case 5: the new access got no reg_ack");
        end else if (value !== 32'd0) begin
            fail($sformatf("review case 5: the new read returned %h, not the reset value 0", value));
        end
        register_check(ADDR_OUTER_SMAC_HI, 32'd0, "review case 5: OUTER_SMAC_HI after the new read");
        register_check(ADDR_OUTER_SMAC_LO, 32'd0, "review case 5: the write cancelled by management reset");
        register_check(ADDR_ID, ID_VALUE, "review case 5: a later read");
    endtask

    // Register-port turnaround. Accesses of every kind go back to back while
    // traffic runs, each request raised one cycle after the last was dropped.
    // An access that waits for no table (a register, or a staged word that
    // stays in the register port) must then take the same number of cycles
    // every time, given only whether the access before it crossed into the
    // core, whatever register or table that access reached.
    localparam int ACCESS_STAGED         = 0;
    localparam int ACCESS_REGISTER_READ  = 1;
    localparam int ACCESS_REGISTER_WRITE = 2;
    localparam int ACCESS_MAP_READ       = 3;
    localparam int ACCESS_MAP_WRITE      = 4;
    localparam int ACCESS_PROFILE_READ   = 5;
    localparam int ACCESS_PROFILE_WRITE  = 6;
    localparam int ACCESS_KINDS          = 7;
    localparam int TURNAROUND_MIN_AFTER  = 10;
    localparam string TURNAROUND_CASES [2] = '{"random_s1", "random_s2"};

    // timings by pair: [2 * (access crosses) + (previous crossed)][previous kind]
    int previous_access = -1;
    int pair_count [0:3][0:ACCESS_KINDS-1];
    int pair_shortest [0:3][0:ACCESS_KINDS-1];
    int pair_longest [0:3][0:ACCESS_KINDS-1];
    int turnaround_profiles [$];

    function automatic string access_name(int kind);
        case (kind)
            ACCESS_STAGED:         return "staged word write";
            ACCESS_REGISTER_READ:  return "register read";
            ACCESS_REGISTER_WRITE: return "register write";
            ACCESS_MAP_READ:       return "map row read";
            ACCESS_MAP_WRITE:      return "map row write";
            ACCESS_PROFILE_READ:   return "profile row read";
            default:               return "profile row write";
        endcase
    endfunction

    task automatic timed_access(int kind, logic [15:0] addr, logic [31:0] data);
        logic [31:0] value;
        bit write;
        int pair;

        write = kind == ACCESS_STAGED || kind == ACCESS_REGISTER_WRITE || kind == ACCESS_MAP_WRITE
             || kind == ACCESS_PROFILE_WRITE;
        register_access(write, addr, data, value);
        if (!write && value !== data) begin
            fail($sformatf("turnaround: %s of %h returned %h, expected %h", access_name(kind), addr, value, data));
        end

        if (previous_access >= 0 && kind <= ACCESS_REGISTER_WRITE) begin
            pair = 2 * int'(kind != ACCESS_STAGED) + int'(previous_access != ACCESS_STAGED);
            if (pair_count[pair][previous_access] == 0 || access_waited < pair_shortest[pair][previous_access]) begin
                pair_shortest[pair][previous_access] = access_waited;
            end
            if (pair_count[pair][previous_access] == 0 || access_waited > pair_longest[pair][previous_access]) begin
                pair_longest[pair][previous_access] = access_waited;
            end
            pair_count[pair][previous_access]++;
        end
        previous_access = kind;
    endtask

    // One register access, or one table row read word or written whole, with
    // the data that the table already holds so that the traffic is unchanged.
    // Map accesses are drawn most often.
    task automatic turnaround_step();
        int row;
        int word;
        int entry;
        logic [15:0] base;

        word = int'(draw(4));
        entry = int'(draw(8));
        case (draw(8))
            0: begin
                case (draw(3))
                    0: timed_access(ACCESS_REGISTER_READ, ADDR_ID, ID_VALUE);
                    1: timed_access(ACCESS_REGISTER_READ, ADDR_ENCAP, shadow_encap);
                    default: timed_access(ACCESS_REGISTER_READ, 16'h0100 + 16'(4 * entry), shadow_lep_addr[entry]);
                endcase
            end
            1: begin
                if (draw(2) == 0) begin
                    timed_access(ACCESS_REGISTER_WRITE, ADDR_ENCAP, shadow_encap);
                end else begin
                    timed_access(ACCESS_REGISTER_WRITE, 16'h0100 + 16'(4 * entry), shadow_lep_addr[entry]);
                end
            end
            2, 3: begin
                row = int'(draw(2048));
                timed_access(ACCESS_MAP_READ, 16'h8000 + 16'(16 * row + 4 * word), shadow_map[row][32 * word +: 32]);
            end
            4, 5: begin
                row = int'(draw(2048));
                base = 16'h8000 + 16'(16 * row);
                for (int k = 0; k < 3; k++) begin
                    timed_access(ACCESS_STAGED, base + 16'(4 * k), shadow_map[row][32 * k +: 32]);
                end
                timed_access(ACCESS_MAP_WRITE, base + 16'd12, shadow_map[row][127:96]);
            end
            6: begin
                row = turnaround_profiles[draw(turnaround_profiles.size())];
                timed_access(ACCESS_PROFILE_READ, 16'h4000 + 16'(16 * row + 4 * word), shadow_profile[row][32 * word +: 32]);
            end
            default: begin
                row = turnaround_profiles[draw(turnaround_profiles.size())];
                base = 16'h4000 + 16'(16 * row);
                for (int k = 0; k < 3; k++) begin
                    timed_access(ACCESS_STAGED, base + 16'(4 * k), shadow_profile[row][32 * k +: 32]);
                end
                timed_access(ACCESS_PROFILE_WRITE, base + 16'd12, shadow_profile[row][127:96]);
            end
        endcase
    endtask

    task automatic run_turnaround();
        int steps;
        int count;
        int shortest;
        int longest;
        string pair_name;

        if (period_ns != TURNAROUND_PERIOD_NS || mgmt_period_ns != TURNAROUND_MGMT_PERIOD_NS) begin
            fail("turnaround: the clocks are not in the test's fixed ratio");
            finish_run();
        end
        for (int pair = 0; pair < 4; pair++) begin
            for (int kind = 0; kind < ACCESS_KINDS; kind++) begin
                pair_count[pair][kind] = 0;
            end
        end

        // two cases, the second after a core reset, for enough accesses
        steps = 0;
        ready_mode = READY_RANDOM;
        foreach (TURNAROUND_CASES[index]) begin
            if (index > 0) begin
                pulse_core_reset(10);
                wait_for_clear();
            end
            load_case(TURNAROUND_CASES[index]);
            run_regs();
            turnaround_profiles.delete();
            for (int row = 0; row < 1024; row++) begin
                if (shadow_profile_known[row]) begin
                    turnaround_profiles.push_back(row);
                end
            end
            if (turnaround_profiles.size() == 0) begin
                fail("turnaround: the case writes no profile row");
                finish_run();
            end
            arm_expectations();
            previous_access = -1;
            fork
                drive_ingress(0, in_count, 1'b0);
                while (offered_beat < in_count - 1) begin
                    turnaround_step();
                    steps++;
                end
            join
            wait_for_outputs();
            run_post();
        end

        // A staged word always follows a staged word or a crossing access,
        // so a crossing access after a staged word is never timed.
        $display("turnaround: clk %0.3f ns, mgmt_clk %0.3f ns, %0d steps during traffic", period_ns, mgmt_period_ns, steps);
        for (int pair = 0; pair < 4; pair++) begin
            if (pair == 2) begin
                continue;
            end
            case (pair)
                0: pair_name = "staged word write after a staged word write";
                1: pair_name = "staged word write after a crossing access";
                default: pair_name = "register access after a crossing access";
            endcase
            count = 0;
            shortest = 0;
            longest = 0;
            for (int kind = 0; kind < ACCESS_KINDS; kind++) begin
                if (pair_count[pair][kind] > 0) begin
                    $display("turnaround: %s (%s): %0d times, %0d to %0d cycles from reg_req to reg_ack",
                             pair_name, access_name(kind), pair_count[pair][kind], pair_shortest[pair][kind], pair_longest[pair][kind]);
                    if (count == 0 || pair_shortest[pair][kind] < shortest) begin
                        shortest = pair_shortest[pair][kind];
                    end
                    if (count == 0 || pair_longest[pair][kind] > longest) begin
                        longest = pair_longest[pair][kind];
                    end
                    count += pair_count[pair][kind];
                end
            end
            if (count == 0) begin
                fail($sformatf("turnaround: no %s was timed", pair_name));
            end else if (shortest != longest) begin
                fail($sformatf("turnaround: a %s took %0d to %0d cycles from reg_req to reg_ack", pair_name, shortest, longest));
            end
        end
        for (int kind = 1; kind < ACCESS_KINDS; kind++) begin
            count = pair_count[1][kind] + pair_count[3][kind];
            require(count >= TURNAROUND_MIN_AFTER,
                    $sformatf("turnaround: %0d accesses timed after a %s, fewer than %0d", count, access_name(kind), TURNAROUND_MIN_AFTER));
        end
    endtask

    // main sequence
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
        for (int i = 0; i < 4; i++) begin
            disposition_counts[i] = 0;
        end
        for (int i = 0; i < 1024; i++) begin
            shadow_profile_known[i] = 1'b0;
        end
        shadow_core_reset();
        $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
        initial_reset();

        case (test_name)
            "directed": begin
                play_case("directed", 1'b0);
                play_short_gpdu();
                require(fragments_checked > 0, "review case 2: no outer fragment in the directed case");
                require(short_frames_checked > 0, "review case 3: no 79-byte G-PDU in the directed case");
            end
            "random": begin
                ready_mode = READY_RANDOM;
                play_case($sformatf("random_s%0d", seed), 1'b0);
                require(refused_beats > 0, "review finding O1: no egress beat was refused");
            end
            "window": begin
                play_case("window", 1'b0);
            end
            "interrupt": begin
                ready_mode = READY_RANDOM;
                play_case("interrupt", 1'b0);
                require(closed_frames_checked > 0, "no frame was closed by a start");
                require(dropped_outside > 0, "no beat arrived outside a frame");
            end
            "regs": begin
                play_case("regs", 1'b0);
                require(mid_count > 0, "the regs case has no mid.hex accesses");
                $display("mid.hex accesses done at input beat %0d of %0d", mid_end_beat, in_count);
                require(mid_end_beat < in_count - 64, "the mid.hex accesses outlasted the traffic");
            end
            "workload": begin
                measuring = 1'b1;
                play_case("workload", 1'b0);
                report_workload();
            end
            "core_reset": begin
                run_core_reset();
            end
            "mgmt_reset": begin
                run_mgmt_reset();
            end
            "egress_wait": begin
                ready_mode = READY_CROSSBAR;
                play_case("random_s2", 1'b0);
            end
            "turnaround": begin
                run_turnaround();
            end
            "stall": begin
                ready_mode = READY_STALL;
                play_case("random_s1", 1'b1);
                $display("longest in_ready low with a beat offered: %0d cycles", blocked_max);
                require(blocked_max >= 64, "in_ready never held the ingress back during the stalls");
            end
            default: begin
                fail($sformatf("unknown test %s", test_name));
            end
        endcase
        finish_run();
    end

    task automatic require(bit condition, string message);
        if (!condition) begin
            fail(message);
        end
    endtask

    function automatic string phase_name(int kind);
        case (kind)
            PHASE_UNMODIFIED_AND_LONG: return "two-beat frames, unmodified alternating with FORWARD H >= 24";
            PHASE_SHORT_AND_LONG:      return "two-beat FORWARD frames, H <= 20 alternating with H >= 24";
            PHASE_TWO_BEAT_MIX:        return "two-beat frames of every kind";
            PHASE_THREE_BEAT:          return "three-beat FORWARD frames";
            PHASE_LONG_MIX:            return "frames of three or more beats of every kind";
            PHASE_ISOLATED:            return "isolated frames of every shape";
            default:                   return "isolated FORWARD frames with whole beats past the inner packet";
        endcase
    endfunction

    // part of the workload: 0 two-beat frames and 1 longer ones back to back, 2 isolated frames
    function automatic int phase_part(int kind);
        if (kind <= PHASE_TWO_BEAT_MIX) begin
            return 0;
        end
        return (kind <= PHASE_LONG_MIX) ? 1 : 2;
    endfunction

    // phases.hex: {kind, first frame, frames} for each phase, in frame order
    logic [55:0] phase_words [0:MAX_PHASES-1];
    int phase_count = 0;

    task automatic load_phases();
        for (int i = 0; i < MAX_PHASES; i++) begin
            phase_words[i] = '1;
        end
        $readmemh({case_folder, "phases.hex"}, phase_words);
        phase_count = 0;
        while (phase_count < MAX_PHASES && phase_words[phase_count] !== '1 && !$isunknown(phase_words[phase_count])) begin
            phase_count++;
        end
        if (phase_count == 0) begin
            fail($sformatf("%sphases.hex is missing or empty", case_folder));
            finish_run();
        end
    endtask

    // A window runs from the start of frame first to the start of frame last,
    // at the ingress and at the egress apart, and so holds frames first to
    // last - 1. It misses the rate where fewer beats moved than cycles passed,
    // or for two-beat frames, fewer than one frame every two cycles.
    function automatic int window_cycles(int first, int last, bit egress);
        return egress ? frame_out_cycle[last] - frame_out_cycle[first] : frame_in_cycle[last] - frame_in_cycle[first];
    endfunction

    function automatic int window_beats(int first, int last, bit egress);
        return egress ? frame_out_beats[last] - frame_out_beats[first] : frame_in_beats[last] - frame_in_beats[first];
    endfunction

    function automatic real per_cycle(int count, int cycles);
        return (cycles > 0) ? real'(count) / real'(cycles) : 0.0;
    endfunction

    // egress cycles without a beat between the starts of frames first and last
    function automatic int egress_idle(int first, int last, output int after);
        int idle;
        int gap;
        idle = 0;
        after = -1;
        for (int f = first; f < last; f++) begin
            gap = (frame_out_cycle[f + 1] - frame_out_cycle[f]) - (frame_out_beats[f + 1] - frame_out_beats[f]);
            if (gap > 0 && after < 0) begin
                after = f;
            end
            idle += gap;
        end
        return idle;
    endfunction

    function automatic string rate_miss(int first, int last, bit by_frames);
        int in_cycles;
        int out_cycles;
        int idle;
        int after;
        string rates;
        in_cycles = window_cycles(first, last, 1'b0);
        out_cycles = window_cycles(first, last, 1'b1);
        if (by_frames) begin
            if (2 * (last - first) >= in_cycles && 2 * (last - first) >= out_cycles) begin
                return "";
            end
            rates = $sformatf("%0.3f frames a cycle in and %0.3f out, where one frame every two cycles is required",
                              per_cycle(last - first, in_cycles), per_cycle(last - first, out_cycles));
        end else begin
            if (window_beats(first, last, 1'b0) >= in_cycles && window_beats(first, last, 1'b1) >= out_cycles) begin
                return "";
            end
            rates = $sformatf("%0.3f beats a cycle in and %0.3f out, where one beat a cycle is required",
                              per_cycle(window_beats(first, last, 1'b0), in_cycles),
                              per_cycle(window_beats(first, last, 1'b1), out_cycles));
        end
        idle = egress_idle(first, last, after);
        if (idle == 0) begin
            return {rates, " (the egress never idles between these frames)"};
        end
        return {rates, $sformatf(" (the egress idles %0d cycles between frames, first after frame %0d)", idle, after)};
    endfunction

    task automatic report_workload();
        int kinds [$];
        int firsts [$];
        int counts [$];
        int frames;
        int frame;
        int two_beat_last;
        int sustained_last;
        int warm;
        int last;
        int limit;
        int over;
        int worst;
        int shortest;
        int longest;
        int waiting;
        real in_packets;
        real out_packets;
        string problem;
        string problems [$];

        // phases in frame order: two-beat, then longer, then isolated
        load_phases();
        frames = 0;
        two_beat_last = -1;
        sustained_last = -1;
        for (int p = 0; p < phase_count; p++) begin
            kinds.push_back(int'(phase_words[p][55:48]));
            firsts.push_back(int'(phase_words[p][47:24]));
            counts.push_back(int'(phase_words[p][23:0]));
            if (kinds[p] < PHASE_UNMODIFIED_AND_LONG || kinds[p] > PHASE_TRAILING || firsts[p] != frames || counts[p] == 0
                || (phase_part(kinds[p]) < 2 && counts[p] <= PHASE_WARMUP_FRAMES + 1)
                || (p == 0 && phase_part(kinds[p]) != 0) || (p > 0 && phase_part(kinds[p]) < phase_part(kinds[p - 1]))) begin
                fail($sformatf("%sphases.hex: phase %0d (%h) is out of order, empty or too short to measure", case_folder, p + 1, phase_words[p]));
                finish_run();
            end
            frames += counts[p];
            if (phase_part(kinds[p]) == 0) begin
                two_beat_last = frames - 1;
            end
            if (phase_part(kinds[p]) < 2) begin
                sustained_last = frames - 1;
            end
        end
        if (sustained_last == two_beat_last) begin
            fail("the workload has no sustained phase of longer frames");
        end
        if (frames != frame_in_cycle.size() || frames != frame_out_cycle.size()) begin
            fail($sformatf("the workload's phases hold %0d frames, %0d started at the ingress and %0d at the egress",
                           frames, frame_in_cycle.size(), frame_out_cycle.size()));
            finish_run();
        end
        frame = -1;
        for (int k = 0; k < in_count; k++) begin
            if (in_words[k][512]) begin
                frame++;
            end
            if (in_words[k][531:520] != 12'd0 && (!in_words[k][512] || frame <= sustained_last)) begin
                fail($sformatf("the workload has a gap before input beat %0d, inside a frame or in the sustained part", k));
                break;
            end
        end

        // figures: rates over the sustained part, packets over its two-beat part
        warm = PHASE_WARMUP_FRAMES;
        in_packets = per_cycle(two_beat_last - warm, window_cycles(warm, two_beat_last, 1'b0));
        out_packets = per_cycle(two_beat_last - warm, window_cycles(warm, two_beat_last, 1'b1));
        $display("FIGURE ingress_beats_per_cycle %0.3f",
                 per_cycle(window_beats(warm, sustained_last, 1'b0), window_cycles(warm, sustained_last, 1'b0)));
        $display("FIGURE egress_beats_per_cycle %0.3f",
                 per_cycle(window_beats(warm, sustained_last, 1'b1), window_cycles(warm, sustained_last, 1'b1)));
        $display("FIGURE packets_per_cycle %0.3f", (in_packets < out_packets) ? in_packets : out_packets);
        $display("FIGURE sop_latency_cycles %0d", latency_max);

        // Each phase: the rate over its frames after the warm-up, and the
        // latency of every frame. An isolated frame must find the slice empty
        // and leave at the nominal latency. Every phase is reported before
        // the first failure, since Verilator stops at the first $error.
        for (int p = 0; p < phase_count; p++) begin
            limit = (phase_part(kinds[p]) == 2) ? NOMINAL_LATENCY : LATENCY_LIMIT;
            over = 0;
            worst = firsts[p];
            shortest = frame_latency[firsts[p]];
            longest = shortest;
            waiting = 0;
            for (int f = firsts[p]; f < firsts[p] + counts[p]; f++) begin
                if (frame_latency[f] > limit) begin
                    over++;
                end
                if (frame_latency[f] > longest) begin
                    longest = frame_latency[f];
                    worst = f;
                end
                if (frame_latency[f] < shortest) begin
                    shortest = frame_latency[f];
                end
                if (frame_waiting[f] != 0) begin
                    waiting++;
                end
            end
            problem = "";
            if (phase_part(kinds[p]) < 2) begin
                warm = firsts[p] + PHASE_WARMUP_FRAMES;
                last = firsts[p] + counts[p] - 1;
                $display("workload phase %0d, %s: frames %0d to %0d, %0.3f beats and %0.3f frames a cycle in, %0.3f beats and %0.3f frames a cycle out, sop latency %0d to %0d cycles",
                         p + 1, phase_name(kinds[p]), warm, last - 1,
                         per_cycle(window_beats(warm, last, 1'b0), window_cycles(warm, last, 1'b0)),
                         per_cycle(last - warm, window_cycles(warm, last, 1'b0)),
                         per_cycle(window_beats(warm, last, 1'b1), window_cycles(warm, last, 1'b1)),
                         per_cycle(last - warm, window_cycles(warm, last, 1'b1)), shortest, longest);
                problem = rate_miss(warm, last, phase_part(kinds[p]) == 0);
            end else begin
                $display("workload phase %0d, %s: frames %0d to %0d, sop latency %0d to %0d cycles",
                         p + 1, phase_name(kinds[p]), firsts[p], firsts[p] + counts[p] - 1, shortest, longest);
                if (waiting > 0) begin
                    problems.push_back($sformatf("workload phase %0d: %0d frames started while earlier frames were still in the slice, so the phase is void",
                                                 p + 1, waiting));
                end
            end
            if (over > 0) begin
                problem = {problem, (problem == "") ? "" : ", and ",
                           $sformatf("%0d of %0d frames left more than %0d cycles after their start was accepted, frame %0d after %0d",
                                     over, counts[p], limit, worst, longest)};
            end
            if (problem != "") begin
                problems.push_back($sformatf("workload phase %0d, %s: %s", p + 1, phase_name(kinds[p]), problem));
            end
        end
        problem = rate_miss(PHASE_WARMUP_FRAMES, sustained_last, 1'b0);
        if (problem != "") begin
            problems.push_back($sformatf("workload, sustained part, frames %0d to %0d: %s", PHASE_WARMUP_FRAMES, sustained_last - 1, problem));
        end
        problem = rate_miss(PHASE_WARMUP_FRAMES, two_beat_last, 1'b1);
        if (problem != "") begin
            problems.push_back($sformatf("workload, two-beat part, frames %0d to %0d: %s", PHASE_WARMUP_FRAMES, two_beat_last - 1, problem));
        end
        foreach (problems[i]) begin
            fail(problems[i]);
        end
    endtask

    // Review finding B3 (scan_en timed in shift mode) is a timing matter and
    // has no check here.

endmodule
