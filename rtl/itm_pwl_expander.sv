module itm_pwl_expander (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             product_valid,
    input  logic             sum_valid,
    input  logic [9:0]       luma,
    input  logic [16*16-1:0] curve_base,
    input  logic [16*12-1:0] curve_slope,
    output logic [15:0]      expanded
);

    localparam int ROWS = 7;
    localparam int WIDTH = 19;

    // compression levels ahead of the stage register, set to balance the two stages at the slow corner
    localparam int FIRST_LEVELS = 2;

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

    localparam int LEVELS = levels_to_two();
    localparam int CUT_ROWS = rows_after(FIRST_LEVELS);

    // segment select
    logic [15:0] base_table [16];
    logic [11:0] slope_table [16];

    for (genvar segment = 0; segment < 16; segment++) begin : table_entry
        assign base_table[segment] = curve_base[16*segment +: 16];
        assign slope_table[segment] = curve_slope[12*segment +: 12];
    end

    logic [15:0] base;
    logic [11:0] slope;
    logic [5:0] fraction;

    assign base = base_table[luma[9:6]];
    assign slope = slope_table[luma[9:6]];
    assign fraction = luma[5:0];

    // partial products and base row
    tree_t product_rows;

    always_comb begin
        product_rows = '0;
        for (int index = 0; index < 6; index++) begin
            product_rows[index] = WIDTH'(slope & {12{fraction[index]}}) << index;
        end
        product_rows[6] = WIDTH'(base);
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

    logic [CUT_ROWS-1:0][WIDTH-1:0] stage03_expand_rows;

    always_ff @(posedge product_clk) begin
        stage03_expand_rows <= first_tree[CUT_ROWS-1:0];
    end

    // last levels, sum and saturation
    tree_t second_tree;

    always_comb begin
        second_tree = '0;
        second_tree[CUT_ROWS-1:0] = stage03_expand_rows;
        for (int level = FIRST_LEVELS; level < LEVELS; level++) begin
            second_tree = compress(second_tree, rows_after(level));
        end
    end

    logic [WIDTH-1:0] total;

    assign total = prefix_add(second_tree[0], second_tree[1]);

    logic sum_clk;

    itm_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    logic [15:0] stage04_expand_luma;

    always_ff @(posedge sum_clk) begin
        stage04_expand_luma <= total[15:0] | {16{|total[18:16]}};
    end

    assign expanded = stage04_expand_luma;

endmodule
