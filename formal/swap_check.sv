module swap_check (
    input  logic        reset,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic        in_sof,
    input  logic        in_eol,
    input  logic        in_eof,
    input  logic        request_level,
    input  logic        request_write,
    input  logic [7:0]  request_addr,
    input  logic [31:0] request_data
);

    localparam int TABLE_BITS = 16 * 16 + 16 * 12 + 32 * 12 + 64 * 12 + 9 * 16 + 3 * 13;
    localparam logic [TABLE_BITS-1:0] PASS_THROUGH = {
        256'hF000_E000_D000_C000_B000_A000_9000_8000_7000_6000_5000_4000_3000_2000_1000_0000,
        {16{12'd64}},
        {32{12'd1024}},
        {64{12'd2048}},
        {16'd8192, 16'd0, 16'd0, 16'd0, 16'd8192, 16'd0, 16'd0, 16'd0, 16'd4096},
        {13'd2048, 13'd2048, 13'd0}
    };

    // clk toggles on every step, so a step is half a cycle
    logic clk;

    formal_clock u_clock (
        .clk (clk)
    );

    // the banks and the frame timing, connected as in itm
    logic        frame_start;
    logic        timing_error;
    logic [12:0] line_width;
    logic [15:0] line_period;

    itm_frame_timing #(
        .LANES (2)
    ) u_frame_timing (
        .clk                (clk),
        .reset              (reset),
        .in_valid           (in_valid),
        .in_sof             (in_sof),
        .in_eol             (in_eol),
        .in_eof             (in_eof),
        .frame_start        (frame_start),
        .timing_error       (timing_error),
        .line_width         (line_width),
        .line_period        (line_period),
        .pair_load          (),
        .luma_hold_load     (),
        .luma_enable_next   (),
        .luma_write_next    (),
        .luma_address_next  (),
        .pixel_enable_next  (),
        .pixel_write_next   (),
        .pixel_address_next (),
        .below_delay_enable (),
        .window_shift       (),
        .window_first       (),
        .window_tail        (),
        .entry_slot         (),
        .entry_parity       (),
        .entry_above_center (),
        .entry_below_center (),
        .center_load        (),
        .center_slot        (),
        .pixel_valid        (),
        .column_valid       (),
        .average_valid      (),
        .out_sof            (),
        .out_eol            (),
        .out_eof            ()
    );

    logic                   pending_level;
    logic                   swap;
    logic [16*16-1:0]       shadow_curve_base;
    logic [16*12-1:0]       shadow_curve_slope;
    logic [32*12-1:0]       shadow_gain;
    logic [64*12-1:0]       shadow_chroma;
    logic [9*16-1:0]        shadow_matrix;
    logic [3*13-1:0]        shadow_offset;

    itm_shadow_bank u_shadow_bank (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .request_level (request_level),
        .request_write (request_write),
        .request_addr  (request_addr),
        .request_data  (request_data),
        .ack_level     (),
        .response_data (),
        .frame_start   (frame_start),
        .timing_error  (timing_error),
        .line_width    (line_width),
        .line_period   (line_period),
        .pending_level (pending_level),
        .swap          (swap),
        .curve_base    (shadow_curve_base),
        .curve_slope   (shadow_curve_slope),
        .gain          (shadow_gain),
        .chroma        (shadow_chroma),
        .matrix        (shadow_matrix),
        .offset        (shadow_offset)
    );

    logic [16*16-1:0]       curve_base;
    logic [16*12-1:0]       curve_slope;
    logic [32*12-1:0]       gain;
    logic [64*12-1:0]       chroma;
    logic [9*16-1:0]        matrix;
    logic [3*13-1:0]        offset;

    itm_table_bank u_table_bank (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .swap               (swap),
        .shadow_curve_base  (shadow_curve_base),
        .shadow_curve_slope (shadow_curve_slope),
        .shadow_gain        (shadow_gain),
        .shadow_chroma      (shadow_chroma),
        .shadow_matrix      (shadow_matrix),
        .shadow_offset      (shadow_offset),
        .curve_base         (curve_base),
        .curve_slope        (curve_slope),
        .gain               (gain),
        .chroma             (chroma),
        .matrix             (matrix),
        .offset             (offset)
    );

    // functional mode
    always_comb begin
        functional_mode: assume (!scan_en);
    end

    logic [TABLE_BITS-1:0] active;
    logic [TABLE_BITS-1:0] shadow;

    assign active = {curve_base, curve_slope, gain, chroma, matrix, offset};
    assign shadow = {shadow_curve_base, shadow_curve_slope, shadow_gain, shadow_chroma, shadow_matrix,
                     shadow_offset};

    // pending commit as the specification defines it
    logic commit;
    logic commit_pending;
    logic input_frame_start;

    assign commit = u_shadow_bank.register_write && (u_shadow_bank.address_load == 8'hF0);
    assign input_frame_start = u_frame_timing.line_start && in_sof;

    always_ff @(posedge clk) begin
        if (reset) begin
            commit_pending <= 1'b0;
        end else begin
            commit_pending <= (commit_pending && !frame_start) || commit;
        end
    end

    // the previous cycle
    logic                  reset_seen = 1'b0;
    logic                  checking = 1'b0;
    logic                  previous_reset;
    logic                  previous_bank_reset;
    logic                  previous_frame_start;
    logic                  previous_input_frame_start;
    logic                  previous_pending;
    logic [TABLE_BITS-1:0] previous_active;
    logic [TABLE_BITS-1:0] previous_shadow;

    always_ff @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
        checking <= reset_seen;
        previous_reset <= reset;
        previous_bank_reset <= u_table_bank.bank_reset;
        previous_frame_start <= frame_start;
        previous_input_frame_start <= input_frame_start;
        previous_pending <= commit_pending;
        previous_active <= active;
        previous_shadow <= shadow;
    end

    // properties, on the values that each rising edge of clk samples
    always_ff @(posedge clk) begin
        if (checking) begin
            frame_start_is_input_sof: assert (frame_start == (previous_input_frame_start && !previous_reset));
            if (!previous_bank_reset && !(previous_frame_start && previous_pending)) begin
                active_steady: assert (active == previous_active);
            end
            if (!previous_bank_reset && previous_frame_start && previous_pending) begin
                swap_takes_shadow: assert (active == previous_shadow);
            end
            if (previous_bank_reset) begin
                reset_loads_pass_through: assert (active == PASS_THROUGH);
            end
        end
    end

    // strengthening invariants
    always_ff @(posedge clk) begin
        if (checking) begin
            pending_follows: assert (u_shadow_bank.pending_level == commit_pending);
            bank_reset_follows: assert (u_table_bank.bank_reset == previous_reset);
        end
    end

    // reachability
    always_ff @(posedge clk) begin
        if (checking) begin
            swap_reached: cover (previous_frame_start && previous_pending && !previous_bank_reset
                                 && (active != previous_active));
        end
    end

endmodule
