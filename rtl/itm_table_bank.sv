module itm_table_bank (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             swap,

    input  logic [16*16-1:0] shadow_curve_base,
    input  logic [16*12-1:0] shadow_curve_slope,
    input  logic [32*12-1:0] shadow_gain,
    input  logic [64*12-1:0] shadow_chroma,
    input  logic [9*16-1:0]  shadow_matrix,
    input  logic [3*13-1:0]  shadow_offset,

    output logic [16*16-1:0] curve_base,
    output logic [16*12-1:0] curve_slope,
    output logic [32*12-1:0] gain,
    output logic [64*12-1:0] chroma,
    output logic [9*16-1:0]  matrix,
    output logic [3*13-1:0]  offset
);

    // pass-through set
    localparam logic [16*16-1:0] BASE_PASS = 256'hF000_E000_D000_C000_B000_A000_9000_8000_7000_6000_5000_4000_3000_2000_1000_0000;
    localparam logic [16*12-1:0] SLOPE_PASS = {16{12'd64}};
    localparam logic [32*12-1:0] GAIN_PASS = {32{12'd1024}};
    localparam logic [64*12-1:0] CHROMA_PASS = {64{12'd2048}};
    localparam logic [9*16-1:0] MATRIX_PASS = {16'd8192, 16'd0, 16'd0, 16'd0, 16'd8192, 16'd0, 16'd0, 16'd0, 16'd4096};
    localparam logic [3*13-1:0] OFFSET_PASS = {13'd2048, 13'd2048, 13'd0};

    logic bank_reset;
    logic load;
    logic base_clk;
    logic slope_clk;
    logic gain_clk;
    logic chroma_clk;
    logic matrix_clk;
    logic offset_clk;

    // the table flops take a registered copy of reset to keep their 1,783-load reset tree inside the bank
    always_ff @(posedge clk) begin
        bank_reset <= reset;
    end

    assign load = swap | bank_reset;

    // one gate per table
    itm_clock_gate u_base_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (base_clk)
    );

    itm_clock_gate u_slope_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (slope_clk)
    );

    itm_clock_gate u_gain_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gain_clk)
    );

    itm_clock_gate u_chroma_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (chroma_clk)
    );

    itm_clock_gate u_matrix_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (matrix_clk)
    );

    itm_clock_gate u_offset_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (offset_clk)
    );

    // active tables
    always_ff @(posedge base_clk) begin
        if (bank_reset) begin
            curve_base <= BASE_PASS;
        end else begin
            curve_base <= shadow_curve_base;
        end
    end

    always_ff @(posedge slope_clk) begin
        if (bank_reset) begin
            curve_slope <= SLOPE_PASS;
        end else begin
            curve_slope <= shadow_curve_slope;
        end
    end

    always_ff @(posedge gain_clk) begin
        if (bank_reset) begin
            gain <= GAIN_PASS;
        end else begin
            gain <= shadow_gain;
        end
    end

    always_ff @(posedge chroma_clk) begin
        if (bank_reset) begin
            chroma <= CHROMA_PASS;
        end else begin
            chroma <= shadow_chroma;
        end
    end

    always_ff @(posedge matrix_clk) begin
        if (bank_reset) begin
            matrix <= MATRIX_PASS;
        end else begin
            matrix <= shadow_matrix;
        end
    end

    always_ff @(posedge offset_clk) begin
        if (bank_reset) begin
            offset <= OFFSET_PASS;
        end else begin
            offset <= shadow_offset;
        end
    end

endmodule
