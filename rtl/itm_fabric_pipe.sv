module itm_fabric_pipe (
    input  logic         clk,
    input  logic         reset,
    input  logic         in_valid,
    input  logic [287:0] in_data,
    output logic         out_valid,
    output logic [287:0] out_data
);

    logic         stage_in_valid;
    logic [287:0] stage_in_data;
    logic         stage_out_valid;
    logic [287:0] stage_out_data;

    always_ff @(posedge clk) begin
        if (reset) begin
            stage_in_valid <= 1'b0;
            stage_out_valid <= 1'b0;
        end else begin
            stage_in_valid <= in_valid;
            stage_out_valid <= stage_in_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            stage_in_data <= in_data;
        end
        if (stage_in_valid && !reset) begin
            stage_out_data <= stage_in_data;
        end
    end

    assign out_valid = stage_out_valid;
    assign out_data = stage_out_data;

endmodule
