module itm_pixel_linebuf #(
    parameter int LANES = 2
) (
    input  logic                        clk,
    input  logic                        reset,
    input  logic                        scan_en,

    input  logic [10*LANES-1:0]         in_y,
    input  logic [10*LANES-1:0]         in_cb,
    input  logic [10*LANES-1:0]         in_cr,
    input  logic [16/LANES-1:0]         pair_load,
    input  logic [3:0]                  enable_next,
    input  logic [3:0]                  write_next,
    input  logic [4*8-1:0]              address_next,

    input  logic                        center_load,
    input  logic [$clog2(16/LANES)-1:0] center_slot,
    output logic [10*LANES-1:0]         center_y,
    output logic [10*LANES-1:0]         center_cb,
    output logic [10*LANES-1:0]         center_cr
);

    localparam int PIXEL_SLOTS = 4 / LANES;
    localparam int PAIR_BITS = 30 * LANES;
    localparam int POSITION_BITS = $clog2(16 / LANES) - 2;

    logic [PAIR_BITS-1:0] in_pair;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign in_pair[30*lane +: 30] = {in_y[10*lane +: 10], in_cb[10*lane +: 10], in_cr[10*lane +: 10]};
    end

    // write words, pins and capture
    logic [119:0] write_word [4];
    logic         ram_enable [4];
    logic         ram_write [4];
    logic [7:0]   ram_address [4];
    logic [127:0] read_data [4];
    logic         read_done [4];
    logic [119:0] capture [4];

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        for (genvar position = 0; position < PIXEL_SLOTS; position++) begin : g_position
            logic slot_clk;

            itm_clock_gate u_gate (
                .clk         (clk),
                .enable      (pair_load[PIXEL_SLOTS*bank+position]),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            logic [PAIR_BITS-1:0] slot_pair;

            always_ff @(posedge slot_clk) begin
                slot_pair <= in_pair;
            end

            assign write_word[bank][PAIR_BITS*position +: PAIR_BITS] = slot_pair;
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                ram_enable[bank] <= 1'b0;
                ram_write[bank] <= 1'b0;
                read_done[bank] <= 1'b0;
            end else begin
                ram_enable[bank] <= enable_next[bank];
                ram_write[bank] <= write_next[bank];
                read_done[bank] <= ram_enable[bank] && !ram_write[bank];
            end
        end

        always_ff @(posedge clk) begin
            if (enable_next[bank]) begin
                ram_address[bank] <= address_next[8*bank +: 8];
            end
        end

        logic capture_clk;

        itm_clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (read_done[bank]),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        logic [119:0] capture_word;

        always_ff @(posedge capture_clk) begin
            capture_word <= read_data[bank][119:0];
        end

        assign capture[bank] = capture_word;
    end

    itm_sram_256x128 u_pixel_line_0 (
        .clk        (clk),
        .ce         (ram_enable[0]),
        .we         (ram_write[0]),
        .addr       (ram_address[0]),
        .write_data ({8'd0, write_word[0]}),
        .read_data  (read_data[0])
    );

    itm_sram_256x128 u_pixel_line_1 (
        .clk        (clk),
        .ce         (ram_enable[1]),
        .we         (ram_write[1]),
        .addr       (ram_address[1]),
        .write_data ({8'd0, write_word[1]}),
        .read_data  (read_data[1])
    );

    itm_sram_256x128 u_pixel_line_2 (
        .clk        (clk),
        .ce         (ram_enable[2]),
        .we         (ram_write[2]),
        .addr       (ram_address[2]),
        .write_data ({8'd0, write_word[2]}),
        .read_data  (read_data[2])
    );

    itm_sram_256x128 u_pixel_line_3 (
        .clk        (clk),
        .ce         (ram_enable[3]),
        .we         (ram_write[3]),
        .addr       (ram_address[3]),
        .write_data ({8'd0, write_word[3]}),
        .read_data  (read_data[3])
    );

    // center pixel of line n-1
    logic [119:0]         center_word;
    logic [PAIR_BITS-1:0] center_pair;
    logic                 center_clk;

    assign center_word = capture[center_slot[POSITION_BITS+1:POSITION_BITS]];

    if (POSITION_BITS == 0) begin : g_whole_word
        assign center_pair = center_word;
    end else begin : g_part_word
        assign center_pair = center_word[PAIR_BITS*center_slot[POSITION_BITS-1:0] +: PAIR_BITS];
    end

    itm_clock_gate u_center_gate (
        .clk         (clk),
        .enable      (center_load),
        .test_enable (scan_en),
        .gated_clk   (center_clk)
    );

    always_ff @(posedge center_clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            {center_y[10*lane +: 10], center_cb[10*lane +: 10], center_cr[10*lane +: 10]}
                <= center_pair[30*lane +: 30];
        end
    end

endmodule
