module itm_reset_sync (
    input  logic clk,
    input  logic async_reset_n,
    output logic reset
);

    logic stage1;
    logic stage2;
    logic stage3;

    // assertion passes through the chain as well, because no flop has an asynchronous reset
    always_ff @(posedge clk) begin
        stage1 <= async_reset_n;
        stage2 <= stage1;
        stage3 <= stage2;
    end

    assign reset = !stage3;

endmodule
