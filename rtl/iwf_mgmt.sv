// The mgmt_clk side of the register port stages table words 0 to 2 and
// acknowledges them itself. Every other access holds its fields and raises the
// request to the core until the synchronized acknowledge comes back with the
// read data. A new access needs reg_req seen low and the acknowledge seen low for
// two cycles, and after a management reset eight cycles must pass as well.
module iwf_mgmt (
    input  logic         mgmt_clk,
    input  logic         mgmt_reset,
    input  logic         scan_en,

    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [15:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    output logic         request,
    output logic         request_write,
    output logic [15:0]  request_addr,
    output logic [31:0]  request_wdata,
    output logic [95:0]  request_staged,
    input  logic         acknowledge,
    input  logic [31:0]  read_data
);

    logic         port_req;
    logic         port_write;
    logic [15:2]  port_addr;
    logic [31:0]  port_wdata;

    logic         acknowledge_seen;
    logic [1:0]   acknowledge_low;
    logic [3:0]   guard_count;
    logic         armed;
    logic         start;
    logic         local_write;
    logic         finish;
    logic         held_clk;
    logic         rdata_clk;
    logic [15:2]  held_addr;

    // Port registers; address bits 1:0 are ignored
    always_ff @(posedge mgmt_clk) begin
        if (mgmt_reset) begin
            port_req <= 1'b0;
        end else begin
            port_req <= reg_req;
        end
    end

    always_ff @(posedge mgmt_clk) begin
        port_write <= reg_write;
        port_addr <= reg_addr[15:2];
        port_wdata <= reg_wdata;
    end

    // Acknowledge synchronizer
    sync_bit u_acknowledge_sync (
        .clk      (mgmt_clk),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    // Start conditions and the guard after reset
    always_ff @(posedge mgmt_clk) begin
        if (mgmt_reset) begin
            acknowledge_low <= '0;
            guard_count <= '0;
            armed <= 1'b0;
        end else begin
            acknowledge_low <= {acknowledge_low[0], ~acknowledge_seen};
            if (~guard_count[3]) begin
                guard_count <= guard_count + 4'd1;
            end
            if (~port_req) begin
                armed <= 1'b1;
            end else if (start) begin
                armed <= 1'b0;
            end
        end
    end

    assign start = armed & port_req & guard_count[3] & (&acknowledge_low);
    assign local_write = port_write & (port_addr[15] | port_addr[14]) & (port_addr[3:2] != 2'b11);
    assign finish = request & acknowledge_seen;

    // Handshake
    always_ff @(posedge mgmt_clk) begin
        if (mgmt_reset) begin
            request <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            request <= (start & ~local_write) | (request & ~acknowledge_seen);
            reg_ack <= (start & local_write) | finish;
        end
    end

    // Held fields. Neither these nor the staging register may change in a
    // management reset, because the core can still take them then.
    clock_gate u_held_gate (
        .clk         (mgmt_clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        request_write <= port_write;
        held_addr <= port_addr;
        request_wdata <= port_wdata;
    end

    assign request_addr = {held_addr, 2'b00};

    // Row staging, words 0 to 2
    for (genvar index = 0; index < 3; index++) begin : g_staging
        logic        staging_clk;
        logic [31:0] staged_word;

        clock_gate u_staging_gate (
            .clk         (mgmt_clk),
            .enable      (start & local_write & (port_addr[3:2] == 2'(index))),
            .test_enable (scan_en),
            .gated_clk   (staging_clk)
        );

        always_ff @(posedge staging_clk) begin
            staged_word <= port_wdata;
        end

        assign request_staged[32*index +: 32] = staged_word;
    end

    // Read data
    clock_gate u_rdata_gate (
        .clk         (mgmt_clk),
        .enable      ((finish & ~request_write) | mgmt_reset),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        if (mgmt_reset) begin
            reg_rdata <= '0;
        end else begin
            reg_rdata <= read_data;
        end
    end

endmodule
