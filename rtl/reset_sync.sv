// Two-flop reset synchronizer, active-high synchronous reset out
module reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    output logic reset_out
);

    logic stage1_n;
    logic stage2_n;

    always_ff @(posedge clk) begin
        stage1_n <= reset_n_in;
        stage2_n <= stage1_n;
    end

    assign reset_out = ~stage2_n;

endmodule
