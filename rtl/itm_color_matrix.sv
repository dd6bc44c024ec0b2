module itm_color_matrix (
    input  logic            clk,
    input  logic            scan_en,
    input  logic            product_valid,
    input  logic            sum_valid,
    input  logic [11:0]     luma,
    input  logic [11:0]     cb,
    input  logic [11:0]     cr,
    input  logic [9*16-1:0] matrix,
    input  logic [3*13-1:0] offset,
    output logic [11:0]     out_y,
    output logic [11:0]     out_cb,
    output logic [11:0]     out_cr
);

    localparam int LUMA_DIGITS = 7;
    localparam int CHROMA_DIGITS = 6;
    localparam int CB_FIRST = LUMA_DIGITS;
    localparam int CR_FIRST = LUMA_DIGITS + CHROMA_DIGITS;
    localparam int OFFSET_INDEX = LUMA_DIGITS + 2 * CHROMA_DIGITS;
    localparam int CONSTANT_INDEX = OFFSET_INDEX + 1;
    localparam int ROWS = OFFSET_INDEX + 2;
    localparam int WIDTH = 30;

    // compression levels ahead of the stage register, set to balance the two stages at the slow corner
    localparam int FIRST_LEVELS = 6;

    typedef logic [ROWS-1:0][WIDTH-1:0] tree_t;

    // carry-save tree
    function automatic int rows_after(int levels);
        int count;
        count = ROWS;
        for (int level = 0; level < levels; level++) begin
            count = count - count / 3;
        end
        return count;
    endfunction

    function automatic int levels_to_two();
        int count;
        int levels;
        count = ROWS;
        levels = 0;
        while (count > 2) begin
            count = count - count / 3;
            levels = levels + 1;
        end
        return levels;
    endfunction

    function automatic tree_t compress(tree_t rows, int count);
        tree_t reduced;
        int groups;
        groups = count / 3;
        reduced = '0;
        for (int group = 0; group < groups; group++) begin
            reduced[2*group] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
            reduced[2*group+1] = ((rows[3*group] & rows[3*group+1]) | (rows[3*group] & rows[3*group+2]) | (rows[3*group+1] & rows[3*group+2])) << 1;
        end
        for (int rest = 0; rest < count - 3 * groups; rest++) begin
            reduced[2*groups+rest] = rows[3*groups+rest];
        end
        return reduced;
    endfunction

    // kogge-stone carry tree, because the plain adder maps to a long carry chain
    function automatic logic [WIDTH-1:0] prefix_add(logic [WIDTH-1:0] left, logic [WIDTH-1:0] right);
        logic [WIDTH-1:0] propagate;
        logic [WIDTH-1:0] group_generate;
        logic [WIDTH-1:0] group_propagate;
        propagate = left ^ right;
        group_generate = left & right;
        group_propagate = propagate;
        for (int distance = 1; distance < WIDTH; distance = 2 * distance) begin
            for (int index = WIDTH - 1; index >= distance; index--) begin
                group_generate[index] = group_generate[index] | (group_propagate[index] & group_generate[index-distance]);
                group_propagate[index] = group_propagate[index] & group_propagate[index-distance];
            end
        end
        return propagate ^ {group_generate[WIDTH-2:0], 1'b0};
    endfunction

    // radix-4 booth row of a signed coefficient times one digit, sign bit inverted
    function automatic logic [16:0] booth_row(logic [15:0] coefficient, logic [2:0] triple);
        logic one;
        logic two;
        logic negative;
        logic [16:0] magnitude;
        logic [16:0] selected;
        one = triple[1] ^ triple[0];
        two = (triple == 3'b011) || (triple == 3'b100);
        negative = triple[2];
        magnitude = ({coefficient[15], coefficient} & {17{one}}) | ({coefficient, 1'b0} & {17{two}});
        selected = magnitude ^ {17{negative}};
        return {~selected[16], selected[15:0]};
    endfunction

    // rounding, less the sign weights of every booth row and of the offset row
    function automatic logic [WIDTH-1:0] row_constant();
        logic [WIDTH-1:0] constant;
        constant = WIDTH'(2048) - (WIDTH'(1) << 24);
        for (int digit = 0; digit < LUMA_DIGITS; digit++) begin
            constant = constant - (WIDTH'(1) << (16 + 2 * digit));
        end
        for (int digit = 0; digit < CHROMA_DIGITS; digit++) begin
            constant = constant - (WIDTH'(2) << (16 + 2 * digit));
        end
        return constant;
    endfunction

    localparam int LEVELS = levels_to_two();
    localparam int CUT_ROWS = rows_after(FIRST_LEVELS);
    localparam logic [WIDTH-1:0] CONSTANT_ROW = row_constant();

    // table entries
    logic [15:0] coefficient [3][3];
    logic [12:0] offset_table [3];

    for (genvar channel = 0; channel < 3; channel++) begin : table_entry
        for (genvar column = 0; column < 3; column++) begin : column_entry
            assign coefficient[channel][column] = matrix[16*(3*channel+column) +: 16];
        end
        assign offset_table[channel] = offset[13*channel +: 13];
    end

    // booth multipliers
    logic [2*LUMA_DIGITS:0] luma_multiplier;
    logic [2*CHROMA_DIGITS:0] cb_multiplier;
    logic [2*CHROMA_DIGITS:0] cr_multiplier;

    assign luma_multiplier = {2'b00, luma, 1'b0};
    assign cb_multiplier = {cb, 1'b0};
    assign cr_multiplier = {cr, 1'b0};

    // partial products, offset and rounding rows
    tree_t product_rows [3];

    always_comb begin
        for (int channel = 0; channel < 3; channel++) begin
            product_rows[channel] = '0;
            for (int digit = 0; digit < LUMA_DIGITS; digit++) begin
                product_rows[channel][digit] = WIDTH'(booth_row(coefficient[channel][0], luma_multiplier[2*digit +: 3])) << (2 * digit);
            end
            for (int digit = 0; digit < CHROMA_DIGITS; digit++) begin
                product_rows[channel][CB_FIRST+digit] = WIDTH'(booth_row(coefficient[channel][1], cb_multiplier[2*digit +: 3])) << (2 * digit);
                product_rows[channel][CR_FIRST+digit] = WIDTH'(booth_row(coefficient[channel][2], cr_multiplier[2*digit +: 3])) << (2 * digit);
            end
            // the plus one of a negated digit goes in the next row
            for (int digit = 1; digit < LUMA_DIGITS; digit++) begin
                product_rows[channel][digit][2*digit-2] = luma_multiplier[2*digit];
            end
            for (int digit = 1; digit < CHROMA_DIGITS; digit++) begin
                product_rows[channel][CB_FIRST+digit][2*digit-2] = cb_multiplier[2*digit];
                product_rows[channel][CR_FIRST+digit][2*digit-2] = cr_multiplier[2*digit];
            end
            product_rows[channel][OFFSET_INDEX] = WIDTH'({~offset_table[channel][12], offset_table[channel][11:0]}) << 12;
            product_rows[channel][CONSTANT_INDEX] = CONSTANT_ROW;
            // the top luma digit is never negative, and bit 10 is free in the offset and constant rows for the top chroma digits
            product_rows[channel][OFFSET_INDEX][2*CHROMA_DIGITS-2] = cb_multiplier[2*CHROMA_DIGITS];
            product_rows[channel][CONSTANT_INDEX][2*CHROMA_DIGITS-2] = cr_multiplier[2*CHROMA_DIGITS];
        end
    end

    tree_t first_tree [3];

    always_comb begin
        for (int channel = 0; channel < 3; channel++) begin
            first_tree[channel] = product_rows[channel];
            for (int level = 0; level < FIRST_LEVELS; level++) begin
                first_tree[channel] = compress(first_tree[channel], rows_after(level));
            end
        end
    end

    logic product_clk;

    itm_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    logic [CUT_ROWS-1:0][WIDTH-1:0] stage09_matrix_rows [3];

    always_ff @(posedge product_clk) begin
        for (int channel = 0; channel < 3; channel++) begin
            stage09_matrix_rows[channel] <= first_tree[channel][CUT_ROWS-1:0];
        end
    end

    // last levels, final adder, shift and clamp
    tree_t second_tree [3];
    logic [WIDTH-1:0] total [3];
    logic [17:0] shifted [3];
    logic [11:0] clamped [3];

    always_comb begin
        for (int channel = 0; channel < 3; channel++) begin
            second_tree[channel] = '0;
            second_tree[channel][CUT_ROWS-1:0] = stage09_matrix_rows[channel];
            for (int level = FIRST_LEVELS; level < LEVELS; level++) begin
                second_tree[channel] = compress(second_tree[channel], rows_after(level));
            end
            total[channel] = prefix_add(second_tree[channel][0], second_tree[channel][1]);
            shifted[channel] = 18'(total[channel] >> 12);
            if (shifted[channel][17]) begin
                clamped[channel] = '0;
            end else if (|shifted[channel][16:12]) begin
                clamped[channel] = '1;
            end else begin
                clamped[channel] = shifted[channel][11:0];
            end
        end
    end

    logic sum_clk;

    itm_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    logic [11:0] stage10_matrix_result [3];

    always_ff @(posedge sum_clk) begin
        for (int channel = 0; channel < 3; channel++) begin
            stage10_matrix_result[channel] <= clamped[channel];
        end
    end

    assign out_y = stage10_matrix_result[0];
    assign out_cb = stage10_matrix_result[1];
    assign out_cr = stage10_matrix_result[2];

endmodule
