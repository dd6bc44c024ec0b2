module itm_ring_node #(
    parameter logic [7:0] RING_PAGE = 8'h40
) (
    input  logic        ring_clk,
    input  logic        ring_reset,
    input  logic        compute_reset,

    input  logic        ring_in_valid,
    input  logic        ring_in_write,
    input  logic        ring_in_ack,
    input  logic [15:0] ring_in_addr,
    input  logic [31:0] ring_in_data,
    output logic        ring_out_valid,
    output logic        ring_out_write,
    output logic        ring_out_ack,
    output logic [15:0] ring_out_addr,
    output logic [31:0] ring_out_data,

    output logic        request_level,
    output logic        request_write,
    output logic [7:0]  request_addr,
    output logic [31:0] request_data,
    input  logic        ack_level,
    input  logic [31:0] response_data,
    input  logic        pending_level
);

    logic        capture_valid;
    logic        capture_write;
    logic        capture_ack;
    logic [15:0] capture_addr;
    logic [31:0] capture_data;

    logic        ack_sync;
    logic        pending_sync;

    logic        result_valid;
    logic [31:0] result_data;
    logic [7:0]  result_age;

    logic        for_block;
    logic        busy;
    logic        locked_register;
    logic        collect;
    logic        accept;
    logic        read_done;
    logic        result_expired;

    // ring input, falling edge
    always_ff @(negedge ring_clk) begin
        capture_valid <= ring_in_valid;
        capture_write <= ring_in_write;
        capture_ack <= ring_in_ack;
        capture_addr <= ring_in_addr;
        capture_data <= ring_in_data;
    end

    // clk domain levels
    itm_sync u_ack_sync (
        .clk      (ring_clk),
        .async_in (ack_level),
        .sync_out (ack_sync)
    );

    itm_sync u_pending_sync (
        .clk      (ring_clk),
        .async_in (pending_level),
        .sync_out (pending_sync)
    );

    // word decode
    assign for_block = capture_valid & (capture_addr[15:8] == RING_PAGE);
    assign busy = request_level | ack_sync;
    assign locked_register = pending_sync & capture_write & ((capture_addr[7:0] < 8'h8C) | (capture_addr[7:0] == 8'hF0));

    // request_addr still holds the address of a held result
    assign collect = for_block & ~compute_reset & ~busy & result_valid & ~capture_write & (capture_addr[7:0] == request_addr);
    assign accept = for_block & ~compute_reset & ~busy & ~result_valid & ~locked_register;

    assign read_done = request_level & ack_sync & ~request_write & ~compute_reset;
    assign result_expired = result_age == 8'hFF;

    // ring output
    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_out_valid <= 1'b0;
            ring_out_ack <= 1'b0;
        end else begin
            ring_out_valid <= capture_valid;
            if (for_block) begin
                ring_out_ack <= collect | (accept & capture_write);
            end else begin
                ring_out_ack <= capture_ack;
            end
        end
    end

    always_ff @(posedge ring_clk) begin
        ring_out_write <= capture_write;
        ring_out_addr <= capture_addr;
        if (collect) begin
            ring_out_data <= result_data;
        end else begin
            ring_out_data <= capture_data;
        end
    end

    // request handshake
    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            request_level <= 1'b0;
        end else if (accept) begin
            request_level <= 1'b1;
        end else if (compute_reset | ack_sync) begin
            request_level <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (accept) begin
            request_write <= capture_write;
            request_addr <= capture_addr[7:0];
            request_data <= capture_data;
        end
    end

    // held read result
    always_ff @(posedge ring_clk) begin
        if (ring_reset | compute_reset) begin
            result_valid <= 1'b0;
        end else if (read_done) begin
            result_valid <= 1'b1;
        end else if (collect | result_expired) begin
            result_valid <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (read_done) begin
            result_data <= response_data;
            result_age <= 8'h00;
        end else if (result_valid) begin
            result_age <= result_age + 8'h01;
        end
    end

endmodule
