module itm_window_filter #(
    parameter int LANES = 2
) (
    input  logic                 clk,
    input  logic                 scan_en,

    input  logic                 shift,
    input  logic                 first,
    input  logic                 tail,
    input  logic [8*LANES-1:0]   above_pair,
    input  logic [8*LANES-1:0]   center_pair,
    input  logic [8*LANES-1:0]   below_pair,

    input  logic                 column_valid,
    input  logic                 average_valid,
    output logic [8*LANES-1:0]   average
);

    localparam int LOOKAHEAD = 1 + 6 / LANES;
    localparam int SAMPLES = 7 + LANES * (LOOKAHEAD + 1);
    localparam int ENTRY_BASE = SAMPLES - LANES;
    localparam int COLUMNS = 14 + LANES;

    function automatic logic [31:0] compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
        logic [15:0] sum;
        logic [15:0] carry;
        sum = a ^ b ^ c;
        carry = {(a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0]), 1'b0};
        return {carry, sum};
    endfunction

    // window of three lines, sample i is pixel LANES*c - 7 + i
    logic [7:0] above_window [SAMPLES];
    logic [7:0] center_window [SAMPLES];
    logic [7:0] below_window [SAMPLES];
    logic       window_clk;

    itm_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (shift),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    // a line start fills the older samples with its first pixel, and the tail repeats the last one
    always_ff @(posedge window_clk) begin
        for (int i = 0; i < ENTRY_BASE; i++) begin
            if (first) begin
                above_window[i] <= above_pair[7:0];
                center_window[i] <= center_pair[7:0];
                below_window[i] <= below_pair[7:0];
            end else begin
                above_window[i] <= above_window[i+LANES];
                center_window[i] <= center_window[i+LANES];
                below_window[i] <= below_window[i+LANES];
            end
        end
        for (int lane = 0; lane < LANES; lane++) begin
            if (tail && !first) begin
                above_window[ENTRY_BASE+lane] <= above_window[SAMPLES-1];
                center_window[ENTRY_BASE+lane] <= center_window[SAMPLES-1];
                below_window[ENTRY_BASE+lane] <= below_window[SAMPLES-1];
            end else begin
                above_window[ENTRY_BASE+lane] <= above_pair[8*lane +: 8];
                center_window[ENTRY_BASE+lane] <= center_pair[8*lane +: 8];
                below_window[ENTRY_BASE+lane] <= below_pair[8*lane +: 8];
            end
        end
    end

    // stage01 column sums and folded pairs
    logic [9:0] column_sum [COLUMNS];

    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
        assign column_sum[column] = {2'b00, above_window[column]} + {1'b0, center_window[column], 1'b0}
                                    + {2'b00, below_window[column]};
    end

    logic [9:0]  stage01_filter_center [LANES];
    logic [10:0] stage01_filter_pair [LANES][7];
    logic        stage01_clk;

    itm_clock_gate u_stage01_gate (
        .clk         (clk),
        .enable      (column_valid),
        .test_enable (scan_en),
        .gated_clk   (stage01_clk)
    );

    always_ff @(posedge stage01_clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            stage01_filter_center[lane] <= column_sum[7+lane];
            for (int distance = 1; distance <= 7; distance++) begin
                stage01_filter_pair[lane][distance-1] <= {1'b0, column_sum[7+lane-distance]}
                                                         + {1'b0, column_sum[7+lane+distance]};
            end
        end
    end

    // stage02 weighted sum, rounding and average
    logic [7:0] stage02_filter_average [LANES];
    logic       stage02_clk;

    itm_clock_gate u_stage02_gate (
        .clk         (clk),
        .enable      (average_valid),
        .test_enable (scan_en),
        .gated_clk   (stage02_clk)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [15:0] center;
        logic [15:0] pair [1:7];

        assign center = 16'(stage01_filter_center[lane]);
        for (genvar distance = 1; distance <= 7; distance++) begin : g_pair
            assign pair[distance] = 16'(stage01_filter_pair[lane][distance-1]);
        end

        // weight 7 is taken as 8 - 1, so rows 1 and 2 with the 1 of the constant give 7 times pair 1
        // and the remaining 128 of the constant is the rounding half
        logic [15:0] row [13];

        assign row[0] = center << 3;
        assign row[1] = pair[1] << 3;
        assign row[2] = ~pair[1];
        assign row[3] = pair[2] << 2;
        assign row[4] = pair[2] << 1;
        assign row[5] = pair[3] << 2;
        assign row[6] = pair[3];
        assign row[7] = pair[4] << 2;
        assign row[8] = pair[5] << 1;
        assign row[9] = pair[5];
        assign row[10] = pair[6] << 1;
        assign row[11] = pair[7];
        assign row[12] = 16'd129;

        // carry-save reduction 13, 9, 6, 4, 3, 2
        logic [15:0] level1 [9];
        logic [15:0] level2 [6];
        logic [15:0] level3 [4];
        logic [15:0] level4 [3];
        logic [15:0] level5 [2];
        logic [7:0]  rounded;

        for (genvar group = 0; group < 4; group++) begin : g_level1
            assign {level1[2*group+1], level1[2*group]} = compress(row[3*group], row[3*group+1], row[3*group+2]);
        end
        assign level1[8] = row[12];

        for (genvar group = 0; group < 3; group++) begin : g_level2
            assign {level2[2*group+1], level2[2*group]} = compress(level1[3*group], level1[3*group+1],
                                                                   level1[3*group+2]);
        end

        for (genvar group = 0; group < 2; group++) begin : g_level3
            assign {level3[2*group+1], level3[2*group]} = compress(level2[3*group], level2[3*group+1],
                                                                   level2[3*group+2]);
        end

        assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
        assign level4[2] = level3[3];
        assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
        assign rounded = 8'((level5[0] + level5[1]) >> 8);

        always_ff @(posedge stage02_clk) begin
            stage02_filter_average[lane] <= rounded;
        end

        assign average[8*lane +: 8] = stage02_filter_average[lane];
    end

endmodule
