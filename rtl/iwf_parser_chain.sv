// GTP-U extension header chain walk through the parse window
//
// Every position where an extension header can start (12, 16, ... W-4 bytes
// after the GTP-U flags) gets its own step in parallel: where the header
// ends and what its next-type byte says. The steps are then composed by
// pointer jumping, half of the doublings before the stage register and the
// rest after it, and the result is read from the chain's start.
module iwf_parser_chain #(
    parameter int WINDOW = 48
) (
    input  logic                                clk,
    input  logic [8*(WINDOW-12)-1:0]            window,
    input  logic [4*((WINDOW-8)/4+1)-1:0]       candidate_traits,
    input  logic [1:0]                          start,
    output logic                                fail,
    output logic [4:0]                          header_words,
    output logic [3:0]                          traits
);

    // doublings needed to cover the longest chain
    function automatic int doublings(int nodes);
        int count;
        count = 0;
        while ((1 << count) < nodes) begin
            count++;
        end
        return count;
    endfunction

    localparam int NODES = (WINDOW - 12) / 4;
    localparam int LAST_WORD = WINDOW / 4;
    localparam int LEVELS = doublings(NODES);
    localparam int EARLY_LEVELS = LEVELS / 2;

    localparam logic [1:0] START_AT_8 = 2'd0;
    localparam logic [1:0] START_AT_12 = 2'd1;
    localparam logic [1:0] START_FAIL = 2'd2;

    // state: continue, fail, header words, inner traits
    localparam int CONTINUE = 10;
    localparam int FAILED = 9;
    localparam logic [10:0] FAIL_STATE = 11'h200;

    function automatic logic type_known(logic [7:0] value);
        return !value[7] || (value >= 8'h81 && value <= 8'h85) || value == 8'hC0;
    endfunction

    // one pointer-jumping doubling
    function automatic logic [11*NODES-1:0] double_up(logic [11*NODES-1:0] table_in);
        logic [11*NODES-1:0] table_out;
        logic [10:0] here;
        for (int i = 0; i < NODES; i++) begin
            here = table_in[11*i +: 11];
            table_out[11*i +: 11] = here & {11{~here[CONTINUE]}};
            for (int q = i + 1; q < NODES; q++) begin
                table_out[11*i +: 11] = table_out[11*i +: 11]
                    | (table_in[11*q +: 11] & {11{here[CONTINUE] && here[8:4] == 5'(q + 3)}});
            end
        end
        return table_out;
    endfunction

    // single steps
    logic [11*NODES-1:0] steps;
    logic [10:0]         outcome;
    logic                length_hit;
    logic                any_hit;
    logic [7:0]          next_type;
    int                  end_word;

    always_comb begin
        steps = '0;
        for (int i = 0; i < NODES; i++) begin
            any_hit = 1'b0;
            for (int length = 1; length <= LAST_WORD - 3 - i; length++) begin
                end_word = 3 + i + length;
                next_type = window[8*(4*end_word-13) +: 8];
                if (next_type == 8'd0) begin
                    outcome = {2'b00, 5'(end_word), candidate_traits[4*(end_word-2) +: 4]};
                end else if (type_known(next_type) && end_word < LAST_WORD) begin
                    outcome = {2'b10, 5'(end_word), 4'd0};
                end else begin
                    outcome = FAIL_STATE;
                end
                length_hit = window[8*(4*i) +: 8] == 8'(length);
                any_hit = any_hit | length_hit;
                steps[11*i +: 11] = steps[11*i +: 11] | (outcome & {11{length_hit}});
            end
            steps[11*i+FAILED] = steps[11*i+FAILED] | ~any_hit;
        end
    end

    // early doublings
    logic [11*NODES-1:0] early;

    always_comb begin
        early = steps;
        for (int level = 0; level < EARLY_LEVELS; level++) begin
            early = double_up(early);
        end
    end

    // chain start
    logic [10:0] start_state;

    always_comb begin
        case (start)
            START_AT_8:  start_state = {2'b00, 5'd2, candidate_traits[3:0]};
            START_AT_12: start_state = {2'b00, 5'd3, candidate_traits[7:4]};
            START_FAIL:  start_state = FAIL_STATE;
            default:     start_state = {2'b10, 5'd3, 4'd0};
        endcase
    end

    // stage register
    logic [11*NODES-1:0] early_held;
    logic [10:0]         start_held;

    always_ff @(posedge clk) begin
        early_held <= early;
        start_held <= start_state;
    end

    // late doublings, the last one for the start position alone
    logic [11*NODES-1:0] late;
    logic [10:0]         from_first;
    logic [10:0]         result;

    always_comb begin
        late = early_held;
        for (int level = EARLY_LEVELS; level < LEVELS - 1; level++) begin
            late = double_up(late);
        end
        from_first = late[10:0] & {11{~late[CONTINUE]}};
        for (int q = 1; q < NODES; q++) begin
            from_first = from_first | (late[11*q +: 11] & {11{late[CONTINUE] && late[8:4] == 5'(q + 3)}});
        end
        result = start_held[CONTINUE] ? from_first : start_held;
    end

    assign fail = result[FAILED];
    assign header_words = result[8:4];
    assign traits = result[3:0];

endmodule
