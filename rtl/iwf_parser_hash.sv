// Flow hash, CRC-16 (0x1021, start 0xFFFF) over the 37-byte field vector
//
// The CRC is linear, so every message bit adds a fixed column and the start
// value adds a constant. The port bytes are summed on their own and dropped
// when the inner packet has no ports, which keeps them off the select path.
module iwf_parser_hash (
    input  logic [295:0] fields,
    input  logic         ports_on,
    output logic [15:0]  flow_hash
);

    localparam int MESSAGE_BITS = 296;
    localparam int PORT_BITS = 32;

    function automatic logic [15:0] shift_zero(logic [15:0] state);
        return {state[14:0], 1'b0} ^ (state[15] ? 16'h1021 : 16'h0000);
    endfunction

    // column n is the CRC of a lone one at message bit n, bit 0 sent first
    function automatic logic [16*MESSAGE_BITS-1:0] make_columns();
        logic [16*MESSAGE_BITS-1:0] columns;
        logic [15:0] state;
        state = 16'h1021;
        for (int n = MESSAGE_BITS - 1; n >= 0; n--) begin
            columns[16*n +: 16] = state;
            state = shift_zero(state);
        end
        return columns;
    endfunction

    function automatic logic [15:0] make_start();
        logic [15:0] state;
        state = 16'hFFFF;
        for (int n = 0; n < MESSAGE_BITS; n++) begin
            state = shift_zero(state);
        end
        return state;
    endfunction

    localparam logic [16*MESSAGE_BITS-1:0] COLUMNS = make_columns();
    localparam logic [15:0] START = make_start();

    logic [15:0] address_sum;
    logic [15:0] port_sum;

    always_comb begin
        address_sum = START;
        for (int n = 0; n < MESSAGE_BITS - PORT_BITS; n++) begin
            address_sum = address_sum ^ (COLUMNS[16*n +: 16] & {16{fields[MESSAGE_BITS-1-n]}});
        end
        port_sum = '0;
        for (int n = MESSAGE_BITS - PORT_BITS; n < MESSAGE_BITS; n++) begin
            port_sum = port_sum ^ (COLUMNS[16*n +: 16] & {16{fields[MESSAGE_BITS-1-n]}});
        end
    end

    assign flow_hash = address_sum ^ (port_sum & {16{ports_on}});

endmodule
