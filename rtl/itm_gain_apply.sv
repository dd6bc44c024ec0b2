module itm_gain_apply (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             product_valid,
    input  logic             sum_valid,
    input  logic [15:0]      expanded,
    input  logic [7:0]       average,
    input  logic [32*12-1:0] gain,
    output logic [11:0]      gained_luma
);

    localparam int DIGITS = 9;
    localparam int ROWS = DIGITS + 1;
    localparam int WIDTH = 28;

    // compression levels ahead of the stage register, set to balance the two stages at the slow corner
    localparam int FIRST_LEVELS = 3;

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

    // radix-4 booth row of factor times one digit, sign bit inverted
    function automatic logic [13:0] booth_row(logic [11:0] factor, logic [2:0] triple);
        logic one;
        logic two;
        logic negative;
        logic [12:0] magnitude;
        one = triple[1] ^ triple[0];
        two = (triple == 3'b011) || (triple == 3'b100);
        negative = triple[2];
        magnitude = ({1'b0, factor} & {13{one}}) | ({factor, 1'b0} & {13{two}});
        return {~negative, magnitude ^ {13{negative}}};
    endfunction

    // rounding, less the sign weight of every booth row
    function automatic logic [WIDTH-1:0] row_constant();
        logic [WIDTH-1:0] constant;
        constant = WIDTH'(8192);
        for (int digit = 0; digit < DIGITS; digit++) begin
            constant = constant - (WIDTH'(1) << (13 + 2 * digit));
        end
        return constant;
    endfunction

    localparam int LEVELS = levels_to_two();
    localparam int CUT_ROWS = rows_after(FIRST_LEVELS);
    localparam logic [WIDTH-1:0] CONSTANT_ROW = row_constant();

    // gain select
    logic [11:0] gain_table [32];

    for (genvar index = 0; index < 32; index++) begin : table_entry
        assign gain_table[index] = gain[12*index +: 12];
    end

    logic [11:0] factor;

    assign factor = gain_table[5'(average >> 3)];

    // expanded luma is the booth multiplier, so the digits are ready before the gain
    logic [2*DIGITS:0] multiplier;

    assign multiplier = {2'b00, expanded, 1'b0};

    // partial products
    tree_t product_rows;

    always_comb begin
        product_rows = '0;
        for (int digit = 0; digit < DIGITS; digit++) begin
            product_rows[digit] = WIDTH'(booth_row(factor, multiplier[2*digit +: 3])) << (2 * digit);
        end
        // the plus one of a negated digit goes in the next row, and the top digit is never negative
        for (int digit = 1; digit < DIGITS; digit++) begin
            product_rows[digit][2*digit-2] = multiplier[2*digit];
        end
        product_rows[DIGITS] = CONSTANT_ROW;
    end

    tree_t first_tree;

    always_comb begin
        first_tree = product_rows;
        for (int level = 0; level < FIRST_LEVELS; level++) begin
            first_tree = compress(first_tree, rows_after(level));
        end
    end

    logic product_clk;

    itm_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    logic [CUT_ROWS-1:0][WIDTH-1:0] stage07_gain_rows;

    always_ff @(posedge product_clk) begin
        stage07_gain_rows <= first_tree[CUT_ROWS-1:0];
    end

    // last levels, rounding shift and saturation
    tree_t second_tree;

    always_comb begin
        second_tree = '0;
        second_tree[CUT_ROWS-1:0] = stage07_gain_rows;
        for (int level = FIRST_LEVELS; level < LEVELS; level++) begin
            second_tree = compress(second_tree, rows_after(level));
        end
    end

    logic [WIDTH-1:0] total;
    logic [13:0] shifted;

    assign total = prefix_add(second_tree[0], second_tree[1]);
    assign shifted = 14'(total >> 14);

    logic sum_clk;

    itm_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    logic [11:0] stage08_gain_luma;

    always_ff @(posedge sum_clk) begin
        stage08_gain_luma <= shifted[11:0] | {12{|shifted[13:12]}};
    end

    assign gained_luma = stage08_gain_luma;

endmodule
