module itm_chroma_scale (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             product_valid,
    input  logic             sum_valid,
    input  logic [9:0]       luma,
    input  logic [9:0]       cb,
    input  logic [9:0]       cr,
    input  logic [64*12-1:0] chroma,
    output logic [11:0]      cb_scaled,
    output logic [11:0]      cr_scaled
);

    localparam int DIGITS = 5;
    localparam int ROWS = DIGITS + 1;
    localparam int WIDTH = 22;

    // compression levels ahead of the stage register, set to balance the two stages at the slow corner
    localparam int FIRST_LEVELS = 1;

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
        constant = WIDTH'(512);
        for (int digit = 0; digit < DIGITS; digit++) begin
            constant = constant - (WIDTH'(1) << (13 + 2 * digit));
        end
        return constant;
    endfunction

    localparam int LEVELS = levels_to_two();
    localparam int CUT_ROWS = rows_after(FIRST_LEVELS);
    localparam logic [WIDTH-1:0] CONSTANT_ROW = row_constant();

    // factor select
    logic [11:0] chroma_table [64];

    for (genvar index = 0; index < 64; index++) begin : table_entry
        assign chroma_table[index] = chroma[12*index +: 12];
    end

    logic [11:0] factor;

    assign factor = chroma_table[6'(luma >> 4)];

    // chroma minus 512 is the booth multiplier
    logic [10:0] cb_multiplier;
    logic [10:0] cr_multiplier;

    assign cb_multiplier = {~cb[9], cb[8:0], 1'b0};
    assign cr_multiplier = {~cr[9], cr[8:0], 1'b0};

    // partial products
    tree_t cb_rows;
    tree_t cr_rows;

    always_comb begin
        cb_rows = '0;
        cr_rows = '0;
        for (int digit = 0; digit < DIGITS; digit++) begin
            cb_rows[digit] = WIDTH'(booth_row(factor, cb_multiplier[2*digit +: 3])) << (2 * digit);
            cr_rows[digit] = WIDTH'(booth_row(factor, cr_multiplier[2*digit +: 3])) << (2 * digit);
        end
        // the plus one of a negated digit goes in the next row
        for (int digit = 1; digit < DIGITS; digit++) begin
            cb_rows[digit][2*digit-2] = cb_multiplier[2*digit];
            cr_rows[digit][2*digit-2] = cr_multiplier[2*digit];
        end
        cb_rows[DIGITS] = CONSTANT_ROW;
        cr_rows[DIGITS] = CONSTANT_ROW;
        // bit 8 of the constant row is free for the top digit
        cb_rows[DIGITS][2*DIGITS-2] = cb_multiplier[2*DIGITS];
        cr_rows[DIGITS][2*DIGITS-2] = cr_multiplier[2*DIGITS];
    end

    tree_t cb_first;
    tree_t cr_first;

    always_comb begin
        cb_first = cb_rows;
        cr_first = cr_rows;
        for (int level = 0; level < FIRST_LEVELS; level++) begin
            cb_first = compress(cb_first, rows_after(level));
            cr_first = compress(cr_first, rows_after(level));
        end
    end

    logic product_clk;

    itm_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    logic [CUT_ROWS-1:0][WIDTH-1:0] stage05_chroma_cb_rows;
    logic [CUT_ROWS-1:0][WIDTH-1:0] stage05_chroma_cr_rows;

    always_ff @(posedge product_clk) begin
        stage05_chroma_cb_rows <= cb_first[CUT_ROWS-1:0];
        stage05_chroma_cr_rows <= cr_first[CUT_ROWS-1:0];
    end

    // last levels and rounding shift
    tree_t cb_second;
    tree_t cr_second;

    always_comb begin
        cb_second = '0;
        cr_second = '0;
        cb_second[CUT_ROWS-1:0] = stage05_chroma_cb_rows;
        cr_second[CUT_ROWS-1:0] = stage05_chroma_cr_rows;
        for (int level = FIRST_LEVELS; level < LEVELS; level++) begin
            cb_second = compress(cb_second, rows_after(level));
            cr_second = compress(cr_second, rows_after(level));
        end
    end

    logic [WIDTH-1:0] cb_total;
    logic [WIDTH-1:0] cr_total;

    assign cb_total = prefix_add(cb_second[0], cb_second[1]);
    assign cr_total = prefix_add(cr_second[0], cr_second[1]);

    logic sum_clk;

    itm_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    logic [11:0] stage06_chroma_cb;
    logic [11:0] stage06_chroma_cr;

    // the scaled value spans -2047 to 2044, so the clamp to s12 never acts and is left out
    always_ff @(posedge sum_clk) begin
        stage06_chroma_cb <= 12'(cb_total >> 10);
        stage06_chroma_cr <= 12'(cr_total >> 10);
    end

    assign cb_scaled = stage06_chroma_cb;
    assign cr_scaled = stage06_chroma_cr;

endmodule
