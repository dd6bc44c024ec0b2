module itm_luma_linebuf #(
    parameter int LANES = 2
) (
    input  logic                        clk,
    input  logic                        reset,
    input  logic                        scan_en,

    input  logic [8*LANES-1:0]          in_luma,
    input  logic [16/LANES-2:0]         pair_load,
    input  logic                        hold_load,
    input  logic [1:0]                  enable_next,
    input  logic [1:0]                  write_next,
    input  logic [7:0]                  address_next,

    input  logic                        below_delay_enable,
    input  logic [$clog2(16/LANES)-1:0] entry_slot,
    input  logic                        entry_parity,
    input  logic                        entry_above_center,
    input  logic                        entry_below_center,

    output logic [8*LANES-1:0]          above_pair,
    output logic [8*LANES-1:0]          center_pair,
    output logic [8*LANES-1:0]          below_pair
);

    localparam int SLOTS = 16 / LANES;
    localparam int PAIR_BITS = 8 * LANES;
    localparam int ENTRY_DELAY = 6 - 6 / LANES;

    // word packing
    logic [PAIR_BITS-1:0] packer [SLOTS-1];
    logic [127:0]         hold_word;

    for (genvar slot = 0; slot < SLOTS - 1; slot++) begin : g_packer
        logic slot_clk;

        itm_clock_gate u_gate (
            .clk         (clk),
            .enable      (pair_load[slot]),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        logic [PAIR_BITS-1:0] slot_word;

        always_ff @(posedge slot_clk) begin
            slot_word <= in_luma;
        end

        assign packer[slot] = slot_word;
    end

    logic hold_clk;

    itm_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_load),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_word[127 -: PAIR_BITS] <= in_luma;
        for (int slot = 0; slot < SLOTS - 1; slot++) begin
            hold_word[PAIR_BITS*slot +: PAIR_BITS] <= packer[slot];
        end
    end

    // SRAM pins and capture
    logic         ram_enable [2];
    logic         ram_write [2];
    logic [7:0]   ram_address [2];
    logic [127:0] read_data [2];
    logic         read_done [2];
    logic [127:0] capture [2];

    for (genvar line = 0; line < 2; line++) begin : g_line
        always_ff @(posedge clk) begin
            if (reset) begin
                ram_enable[line] <= 1'b0;
                ram_write[line] <= 1'b0;
                read_done[line] <= 1'b0;
            end else begin
                ram_enable[line] <= enable_next[line];
                ram_write[line] <= write_next[line];
                read_done[line] <= ram_enable[line] && !ram_write[line];
            end
        end

        always_ff @(posedge clk) begin
            if (enable_next[line]) begin
                ram_address[line] <= address_next;
            end
        end

        logic capture_clk;

        itm_clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (read_done[line]),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        logic [127:0] capture_word;

        always_ff @(posedge capture_clk) begin
            capture_word <= read_data[line];
        end

        assign capture[line] = capture_word;
    end

    itm_sram_256x128 u_luma_line_0 (
        .clk        (clk),
        .ce         (ram_enable[0]),
        .we         (ram_write[0]),
        .addr       (ram_address[0]),
        .write_data (hold_word),
        .read_data  (read_data[0])
    );

    itm_sram_256x128 u_luma_line_1 (
        .clk        (clk),
        .ce         (ram_enable[1]),
        .we         (ram_write[1]),
        .addr       (ram_address[1]),
        .write_data (hold_word),
        .read_data  (read_data[1])
    );

    // row alignment
    // line n is delayed until the captured words of lines n-1 and n-2 hold the same pair
    logic [PAIR_BITS-1:0] below_source;

    if (ENTRY_DELAY == 0) begin : g_below_direct
        assign below_source = in_luma;
    end else begin : g_below_delayed
        logic                 below_clk;
        logic [PAIR_BITS-1:0] delay_below [ENTRY_DELAY];

        itm_clock_gate u_below_gate (
            .clk         (clk),
            .enable      (below_delay_enable),
            .test_enable (scan_en),
            .gated_clk   (below_clk)
        );

        always_ff @(posedge below_clk) begin
            delay_below[0] <= in_luma;
            for (int step = 1; step < ENTRY_DELAY; step++) begin
                delay_below[step] <= delay_below[step-1];
            end
        end

        assign below_source = delay_below[ENTRY_DELAY-1];
    end

    logic [127:0] center_word;
    logic [127:0] above_word;
    logic [PAIR_BITS-1:0] above_stored;

    assign center_word = entry_parity ? capture[0] : capture[1];
    assign above_word = entry_parity ? capture[1] : capture[0];
    assign center_pair = center_word[PAIR_BITS*entry_slot +: PAIR_BITS];
    assign above_stored = above_word[PAIR_BITS*entry_slot +: PAIR_BITS];
    assign above_pair = entry_above_center ? center_pair : above_stored;
    assign below_pair = entry_below_center ? center_pair : below_source;

endmodule
