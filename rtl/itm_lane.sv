module itm_lane #(
    parameter int AVERAGE_LAG = 4
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             pixel_valid,
    input  logic [9:0]       pixel_y,
    input  logic [9:0]       pixel_cb,
    input  logic [9:0]       pixel_cr,
    input  logic [7:0]       average,
    input  logic [16*16-1:0] curve_base,
    input  logic [16*12-1:0] curve_slope,
    input  logic [32*12-1:0] gain,
    input  logic [64*12-1:0] chroma,
    input  logic [9*16-1:0]  matrix,
    input  logic [3*13-1:0]  offset,
    output logic             out_valid,
    output logic [11:0]      out_y,
    output logic [11:0]      out_cb,
    output logic [11:0]      out_cr
);

    localparam int LATENCY = AVERAGE_LAG + 4;
    localparam int LUMA_DELAY = AVERAGE_LAG - 2;

    // valid pipeline, bit n is the pixel valid n cycles later
    logic [LATENCY:1] valid_pipe;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[LATENCY-1:1], pixel_valid};
        end
    end

    assign out_valid = valid_pipe[LATENCY];

    // expander and chroma scaler
    logic [15:0] expanded;
    logic [11:0] cb_scaled;
    logic [11:0] cr_scaled;

    itm_pwl_expander u_expander (
        .clk           (clk),
        .scan_en       (scan_en),
        .product_valid (pixel_valid),
        .sum_valid     (valid_pipe[1]),
        .luma          (pixel_y),
        .curve_base    (curve_base),
        .curve_slope   (curve_slope),
        .expanded      (expanded)
    );

    itm_chroma_scale u_chroma (
        .clk           (clk),
        .scan_en       (scan_en),
        .product_valid (pixel_valid),
        .sum_valid     (valid_pipe[1]),
        .luma          (pixel_y),
        .cb            (pixel_cb),
        .cr            (pixel_cr),
        .chroma        (chroma),
        .cb_scaled     (cb_scaled),
        .cr_scaled     (cr_scaled)
    );

    // alignment to the average and to the gained luma
    logic [15:0] luma_chain [LUMA_DELAY+1];
    logic [23:0] chroma_chain [AVERAGE_LAG+1];

    assign luma_chain[0] = expanded;
    assign chroma_chain[0] = {cb_scaled, cr_scaled};

    for (genvar step = 0; step < AVERAGE_LAG; step++) begin : align
        logic step_clk;

        itm_clock_gate u_gate (
            .clk         (clk),
            .enable      (valid_pipe[step+2]),
            .test_enable (scan_en),
            .gated_clk   (step_clk)
        );

        logic [23:0] delay_chroma;

        always_ff @(posedge step_clk) begin
            delay_chroma <= chroma_chain[step];
        end

        assign chroma_chain[step+1] = delay_chroma;

        if (step < LUMA_DELAY) begin : luma_step
            logic [15:0] delay_luma;

            always_ff @(posedge step_clk) begin
                delay_luma <= luma_chain[step];
            end

            assign luma_chain[step+1] = delay_luma;
        end
    end

    // gain and matrix
    logic [11:0] gained_luma;

    itm_gain_apply u_gain (
        .clk           (clk),
        .scan_en       (scan_en),
        .product_valid (valid_pipe[AVERAGE_LAG]),
        .sum_valid     (valid_pipe[AVERAGE_LAG+1]),
        .expanded      (luma_chain[LUMA_DELAY]),
        .average       (average),
        .gain          (gain),
        .gained_luma   (gained_luma)
    );

    itm_color_matrix u_matrix (
        .clk           (clk),
        .scan_en       (scan_en),
        .product_valid (valid_pipe[AVERAGE_LAG+2]),
        .sum_valid     (valid_pipe[AVERAGE_LAG+3]),
        .luma          (gained_luma),
        .cb            (chroma_chain[AVERAGE_LAG][23:12]),
        .cr            (chroma_chain[AVERAGE_LAG][11:0]),
        .matrix        (matrix),
        .offset        (offset),
        .out_y         (out_y),
        .out_cb        (out_cb),
        .out_cr        (out_cr)
    );

endmodule
