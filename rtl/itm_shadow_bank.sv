module itm_shadow_bank (
    input  logic           clk,
    input  logic           reset,
    input  logic           scan_en,

    input  logic           request_level,
    input  logic           request_write,
    input  logic [7:0]     request_addr,
    input  logic [31:0]    request_data,
    output logic           ack_level,
    output logic [31:0]    response_data,

    input  logic           frame_start,
    input  logic           timing_error,
    input  logic [12:0]    line_width,
    input  logic [15:0]    line_period,
    output logic           pending_level,
    output logic           swap,

    output logic [16*16-1:0] curve_base,
    output logic [16*12-1:0] curve_slope,
    output logic [32*12-1:0] gain,
    output logic [64*12-1:0] chroma,
    output logic [9*16-1:0]  matrix,
    output logic [3*13-1:0]  offset
);

    logic        bank_reset;
    logic        request_sync;
    logic        request_seen;
    logic        respond;
    logic        start;
    logic        answer;
    logic        register_write;

    logic        curve_hit;
    logic        gain_hit;
    logic        chroma_hit;
    logic        coefficient_hit;
    logic        commit_hit;
    logic        status_hit;
    logic        line_hit;

    logic        write_load;
    logic [7:0]  address_load;
    logic [15:0] data_load;
    logic [11:0] slope_load;
    logic [11:0] gain_load;
    logic [11:0] chroma_load;

    logic        timing_error_status;
    logic [15:0] coefficient [16];
    logic [27:0] curve_read;
    logic [11:0] gain_read [2];
    logic [11:0] chroma_read [4];
    logic [15:0] coefficient_read;
    logic [31:0] readback;

    // request from the ring node
    itm_sync u_request_sync (
        .clk      (clk),
        .async_in (request_level),
        .sync_out (request_sync)
    );

    assign start = request_sync & ~request_seen;
    assign register_write = answer & write_load;

    always_ff @(posedge clk) begin
        if (reset) begin
            request_seen <= 1'b0;
            answer <= 1'b0;
            respond <= 1'b0;
            ack_level <= 1'b0;
        end else begin
            request_seen <= request_sync;
            answer <= start;
            respond <= answer;
            if (respond) begin
                ack_level <= 1'b1;
            end else if (!request_sync) begin
                ack_level <= 1'b0;
            end
        end
    end

    // the word flops take a registered copy of reset to keep their reset tree inside the bank
    always_ff @(posedge clk) begin
        bank_reset <= reset;
    end

    // the held ring fields are taken once, on the synchronized request, and acted on a cycle later. The slope,
    // gain and chroma loads also carry pass-through, a cycle behind the gate enable, to keep the reset off
    // 1,344 word inputs. Every reset lasts far longer than that cycle.
    always_ff @(posedge clk) begin
        if (start) begin
            write_load <= request_write;
            address_load <= request_addr;
            data_load <= request_data[15:0];
        end
        if (bank_reset) begin
            slope_load <= 12'd64;
            gain_load <= 12'd1024;
            chroma_load <= 12'd2048;
        end else if (start) begin
            slope_load <= request_data[27:16];
            gain_load <= request_data[11:0];
            chroma_load <= request_data[11:0];
        end
    end

    // register decode
    assign curve_hit = address_load[7:4] == 4'h0;
    assign gain_hit = address_load[7:5] == 3'b001;
    assign chroma_hit = address_load[7:6] == 2'b01;
    assign coefficient_hit = (address_load[7:4] == 4'h8) & (address_load[3:0] < 4'd12);
    assign commit_hit = address_load == 8'hF0;
    assign status_hit = address_load == 8'hF1;
    assign line_hit = address_load == 8'hF2;

    // curve words
    for (genvar k = 0; k < 16; k++) begin : g_curve
        logic        word_clk;
        logic [15:0] base_word;
        logic [11:0] slope_word;

        itm_clock_gate u_gate (
            .clk         (clk),
            .enable      (bank_reset | (register_write & curve_hit & (address_load[3:0] == k))),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            if (bank_reset) begin
                base_word <= 16'(16'h1000 * k);
            end else begin
                base_word <= data_load;
            end
            slope_word <= slope_load;
        end

        assign curve_base[16*k +: 16] = base_word;
        assign curve_slope[12*k +: 12] = slope_word;
    end

    // gain words
    for (genvar i = 0; i < 32; i++) begin : g_gain
        logic        word_clk;
        logic [11:0] gain_word;

        itm_clock_gate u_gate (
            .clk         (clk),
            .enable      (bank_reset | (register_write & gain_hit & (address_load[4:0] == i))),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            gain_word <= gain_load;
        end

        assign gain[12*i +: 12] = gain_word;
    end

    // chroma words
    for (genvar i = 0; i < 64; i++) begin : g_chroma
        logic        word_clk;
        logic [11:0] chroma_word;

        itm_clock_gate u_gate (
            .clk         (clk),
            .enable      (bank_reset | (register_write & chroma_hit & (address_load[5:0] == i))),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            chroma_word <= chroma_load;
        end

        assign chroma[12*i +: 12] = chroma_word;
    end

    // matrix words, 3r + c
    for (genvar e = 0; e < 9; e++) begin : g_matrix
        logic        word_clk;
        logic [15:0] matrix_word;

        itm_clock_gate u_gate (
            .clk         (clk),
            .enable      (bank_reset | (register_write & coefficient_hit & (address_load[3:0] == e))),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            if (bank_reset) begin
                matrix_word <= (e == 0) ? 16'd4096 : ((e % 4) == 0) ? 16'd8192 : 16'd0;
            end else begin
                matrix_word <= data_load;
            end
        end

        assign matrix[16*e +: 16] = matrix_word;
    end

    // offset words
    for (genvar r = 0; r < 3; r++) begin : g_offset
        logic        word_clk;
        logic [12:0] offset_word;

        itm_clock_gate u_gate (
            .clk         (clk),
            .enable      (bank_reset | (register_write & coefficient_hit & (address_load[3:0] == 9 + r))),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            if (bank_reset) begin
                offset_word <= (r == 0) ? 13'd0 : 13'd2048;
            end else begin
                offset_word <= data_load[12:0];
            end
        end

        assign offset[13*r +: 13] = offset_word;
    end

    // commit and status
    assign swap = frame_start & pending_level;

    always_ff @(posedge clk) begin
        if (reset) begin
            pending_level <= 1'b0;
            timing_error_status <= 1'b0;
        end else begin
            pending_level <= (pending_level & ~frame_start) | (register_write & commit_hit);
            timing_error_status <= (timing_error_status & ~(register_write & status_hit & data_load[1])) | timing_error;
        end
    end

    // read back in two clk stages, 16 words a group first
    for (genvar e = 0; e < 16; e++) begin : g_coefficient
        if (e < 9) begin : g_matrix_entry
            assign coefficient[e] = matrix[16*e +: 16];
        end else if (e < 12) begin : g_offset_entry
            assign coefficient[e] = 16'(offset[13*(e-9) +: 13]);
        end else begin : g_unused_entry
            assign coefficient[e] = 16'd0;
        end
    end

    always_ff @(posedge clk) begin
        curve_read <= {curve_slope[12*address_load[3:0] +: 12], curve_base[16*address_load[3:0] +: 16]};
        for (int g = 0; g < 2; g++) begin
            gain_read[g] <= gain[12*(16*g + 32'(address_load[3:0])) +: 12];
        end
        for (int g = 0; g < 4; g++) begin
            chroma_read[g] <= chroma[12*(16*g + 32'(address_load[3:0])) +: 12];
        end
        coefficient_read <= coefficient[address_load[3:0]];
    end

    always_comb begin
        if (curve_hit) begin
            readback = 32'(curve_read);
        end else if (gain_hit) begin
            readback = 32'(gain_read[address_load[4]]);
        end else if (chroma_hit) begin
            readback = 32'(chroma_read[address_load[5:4]]);
        end else if (coefficient_hit) begin
            readback = 32'(coefficient_read);
        end else if (commit_hit) begin
            readback = 32'(pending_level);
        end else if (status_hit) begin
            readback = {30'd0, timing_error_status, pending_level};
        end else if (line_hit) begin
            readback = {line_period, 3'd0, line_width};
        end else begin
            readback = 32'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (respond) begin
            response_data <= readback;
        end
    end

endmodule
