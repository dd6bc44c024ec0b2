module itm #(
    parameter int LANES = 2,
    parameter int SCAN_CHAINS = 8,
    parameter logic [7:0] RING_PAGE = 8'h40
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    ring_clk,
    input  logic                    ring_rst_n,

    input  logic                    pix_in_valid,
    input  logic                    pix_in_sof,
    input  logic                    pix_in_eol,
    input  logic                    pix_in_eof,
    input  logic [10*LANES-1:0]     pix_in_y,
    input  logic [10*LANES-1:0]     pix_in_cb,
    input  logic [10*LANES-1:0]     pix_in_cr,

    output logic                    pix_out_valid,
    output logic                    pix_out_sof,
    output logic                    pix_out_eol,
    output logic                    pix_out_eof,
    output logic [12*LANES-1:0]     pix_out_y,
    output logic [12*LANES-1:0]     pix_out_cb,
    output logic [12*LANES-1:0]     pix_out_cr,

    input  logic                    fab_in_valid,
    input  logic [287:0]            fab_in_data,
    output logic                    fab_out_valid,
    output logic [287:0]            fab_out_data,

    input  logic                    ring_in_valid,
    input  logic                    ring_in_write,
    input  logic                    ring_in_ack,
    input  logic [15:0]             ring_in_addr,
    input  logic [31:0]             ring_in_data,
    output logic                    ring_out_valid,
    output logic                    ring_out_write,
    output logic                    ring_out_ack,
    output logic [15:0]             ring_out_addr,
    output logic [31:0]             ring_out_data,

    input  logic                    scan_en,
    input  logic [SCAN_CHAINS-1:0]  scan_in,
    output logic [SCAN_CHAINS-1:0]  scan_out
);

    // resets
    logic reset;
    logic ring_reset;
    logic compute_reset;

    itm_reset_sync u_reset_sync (
        .clk           (clk),
        .async_reset_n (rst_n),
        .reset         (reset)
    );

    itm_reset_sync u_ring_reset_sync (
        .clk           (ring_clk),
        .async_reset_n (ring_rst_n),
        .reset         (ring_reset)
    );

    itm_reset_sync u_compute_reset_sync (
        .clk           (ring_clk),
        .async_reset_n (rst_n),
        .reset         (compute_reset)
    );

    // scan chains are stitched after placement
    assign scan_out = '0;

    // pixel input registers
    logic                in_valid;
    logic                in_sof;
    logic                in_eol;
    logic                in_eof;
    logic [10*LANES-1:0] in_y;
    logic [10*LANES-1:0] in_cb;
    logic [10*LANES-1:0] in_cr;

    always_ff @(posedge clk) begin
        if (reset) begin
            in_valid <= 1'b0;
            in_sof <= 1'b0;
            in_eol <= 1'b0;
            in_eof <= 1'b0;
        end else begin
            in_valid <= pix_in_valid;
            in_sof <= pix_in_valid && pix_in_sof;
            in_eol <= pix_in_valid && pix_in_eol;
            in_eof <= pix_in_valid && pix_in_eof;
        end
    end

    always_ff @(posedge clk) begin
        if (pix_in_valid) begin
            in_y <= pix_in_y;
            in_cb <= pix_in_cb;
            in_cr <= pix_in_cr;
        end
    end

    // frame timing and line buffers
    localparam int SLOTS = 16 / LANES;
    localparam int SLOT_BITS = $clog2(SLOTS);

    logic                 frame_start;
    logic                 timing_error;
    logic [12:0]          line_width;
    logic [15:0]          line_period;
    logic [SLOTS-1:0]     pair_load;
    logic                 luma_hold_load;
    logic [1:0]           luma_enable_next;
    logic [1:0]           luma_write_next;
    logic [7:0]           luma_address_next;
    logic [3:0]           pixel_enable_next;
    logic [3:0]           pixel_write_next;
    logic [4*8-1:0]       pixel_address_next;
    logic                 below_delay_enable;
    logic                 window_shift;
    logic                 window_first;
    logic                 window_tail;
    logic [SLOT_BITS-1:0] entry_slot;
    logic                 entry_parity;
    logic                 entry_above_center;
    logic                 entry_below_center;
    logic                 center_load;
    logic [SLOT_BITS-1:0] center_slot;
    logic                 pixel_valid;
    logic                 column_valid;
    logic                 average_valid;
    logic                 out_sof;
    logic                 out_eol;
    logic                 out_eof;

    itm_frame_timing #(
        .LANES (LANES)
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
        .pair_load          (pair_load),
        .luma_hold_load     (luma_hold_load),
        .luma_enable_next   (luma_enable_next),
        .luma_write_next    (luma_write_next),
        .luma_address_next  (luma_address_next),
        .pixel_enable_next  (pixel_enable_next),
        .pixel_write_next   (pixel_write_next),
        .pixel_address_next (pixel_address_next),
        .below_delay_enable (below_delay_enable),
        .window_shift       (window_shift),
        .window_first       (window_first),
        .window_tail        (window_tail),
        .entry_slot         (entry_slot),
        .entry_parity       (entry_parity),
        .entry_above_center (entry_above_center),
        .entry_below_center (entry_below_center),
        .center_load        (center_load),
        .center_slot        (center_slot),
        .pixel_valid        (pixel_valid),
        .column_valid       (column_valid),
        .average_valid      (average_valid),
        .out_sof            (out_sof),
        .out_eol            (out_eol),
        .out_eof            (out_eof)
    );

    logic [8*LANES-1:0] in_luma;
    logic [8*LANES-1:0] above_pair;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_luma
        assign in_luma[8*lane +: 8] = in_y[10*lane+2 +: 8];
    end

    logic [8*LANES-1:0] center_pair;
    logic [8*LANES-1:0] below_pair;

    itm_luma_linebuf #(
        .LANES (LANES)
    ) u_luma_linebuf (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .in_luma            (in_luma),
        .pair_load          (pair_load[SLOTS-2:0]),
        .hold_load          (luma_hold_load),
        .enable_next        (luma_enable_next),
        .write_next         (luma_write_next),
        .address_next       (luma_address_next),
        .below_delay_enable (below_delay_enable),
        .entry_slot         (entry_slot),
        .entry_parity       (entry_parity),
        .entry_above_center (entry_above_center),
        .entry_below_center (entry_below_center),
        .above_pair         (above_pair),
        .center_pair        (center_pair),
        .below_pair         (below_pair)
    );

    logic [10*LANES-1:0] center_y;
    logic [10*LANES-1:0] center_cb;
    logic [10*LANES-1:0] center_cr;

    itm_pixel_linebuf #(
        .LANES (LANES)
    ) u_pixel_linebuf (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .in_y         (in_y),
        .in_cb        (in_cb),
        .in_cr        (in_cr),
        .pair_load    (pair_load),
        .enable_next  (pixel_enable_next),
        .write_next   (pixel_write_next),
        .address_next (pixel_address_next),
        .center_load  (center_load),
        .center_slot  (center_slot),
        .center_y     (center_y),
        .center_cb    (center_cb),
        .center_cr    (center_cr)
    );

    logic [8*LANES-1:0] average;

    itm_window_filter #(
        .LANES (LANES)
    ) u_window_filter (
        .clk           (clk),
        .scan_en       (scan_en),
        .shift         (window_shift),
        .first         (window_first),
        .tail          (window_tail),
        .above_pair    (above_pair),
        .center_pair   (center_pair),
        .below_pair    (below_pair),
        .column_valid  (column_valid),
        .average_valid (average_valid),
        .average       (average)
    );

    // register ring and tables
    logic        request_level;
    logic        request_write;
    logic [7:0]  request_addr;
    logic [31:0] request_data;
    logic        ack_level;
    logic [31:0] response_data;
    logic        pending_level;
    logic        swap;

    itm_ring_node #(
        .RING_PAGE (RING_PAGE)
    ) u_ring_node (
        .ring_clk       (ring_clk),
        .ring_reset     (ring_reset),
        .compute_reset  (compute_reset),
        .ring_in_valid  (ring_in_valid),
        .ring_in_write  (ring_in_write),
        .ring_in_ack    (ring_in_ack),
        .ring_in_addr   (ring_in_addr),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_write (ring_out_write),
        .ring_out_ack   (ring_out_ack),
        .ring_out_addr  (ring_out_addr),
        .ring_out_data  (ring_out_data),
        .request_level  (request_level),
        .request_write  (request_write),
        .request_addr   (request_addr),
        .request_data   (request_data),
        .ack_level      (ack_level),
        .response_data  (response_data),
        .pending_level  (pending_level)
    );

    logic [16*16-1:0] shadow_curve_base;
    logic [16*12-1:0] shadow_curve_slope;
    logic [32*12-1:0] shadow_gain;
    logic [64*12-1:0] shadow_chroma;
    logic [9*16-1:0]  shadow_matrix;
    logic [3*13-1:0]  shadow_offset;

    itm_shadow_bank u_shadow_bank (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .request_level (request_level),
        .request_write (request_write),
        .request_addr  (request_addr),
        .request_data  (request_data),
        .ack_level     (ack_level),
        .response_data (response_data),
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

    logic [16*16-1:0] curve_base;
    logic [16*12-1:0] curve_slope;
    logic [32*12-1:0] gain;
    logic [64*12-1:0] chroma;
    logic [9*16-1:0]  matrix;
    logic [3*13-1:0]  offset;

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

    // lanes
    localparam int AVERAGE_LAG = (LANES == 4) ? 4 : 2;

    logic [LANES-1:0]    lane_valid;
    logic [12*LANES-1:0] lane_y;
    logic [12*LANES-1:0] lane_cb;
    logic [12*LANES-1:0] lane_cr;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        itm_lane #(
            .AVERAGE_LAG (AVERAGE_LAG)
        ) u_lane (
            .clk         (clk),
            .reset       (reset),
            .scan_en     (scan_en),
            .pixel_valid (pixel_valid),
            .pixel_y     (center_y[10*lane +: 10]),
            .pixel_cb    (center_cb[10*lane +: 10]),
            .pixel_cr    (center_cr[10*lane +: 10]),
            .average     (average[8*lane +: 8]),
            .curve_base  (curve_base),
            .curve_slope (curve_slope),
            .gain        (gain),
            .chroma      (chroma),
            .matrix      (matrix),
            .offset      (offset),
            .out_valid   (lane_valid[lane]),
            .out_y       (lane_y[12*lane +: 12]),
            .out_cb      (lane_cb[12*lane +: 12]),
            .out_cr      (lane_cr[12*lane +: 12])
        );
    end

    // pixel output registers
    always_ff @(posedge clk) begin
        if (reset) begin
            pix_out_valid <= 1'b0;
            pix_out_sof <= 1'b0;
            pix_out_eol <= 1'b0;
            pix_out_eof <= 1'b0;
        end else begin
            pix_out_valid <= lane_valid[0];
            pix_out_sof <= out_sof;
            pix_out_eol <= out_eol;
            pix_out_eof <= out_eof;
        end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_output
        always_ff @(posedge clk) begin
            if (lane_valid[lane] && !reset) begin
                pix_out_y[12*lane +: 12] <= lane_y[12*lane +: 12];
                pix_out_cb[12*lane +: 12] <= lane_cb[12*lane +: 12];
                pix_out_cr[12*lane +: 12] <= lane_cr[12*lane +: 12];
            end
        end
    end

    // fabric bus
    itm_fabric_pipe u_fabric_pipe (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (fab_in_valid),
        .in_data   (fab_in_data),
        .out_valid (fab_out_valid),
        .out_data  (fab_out_data)
    );

endmodule
