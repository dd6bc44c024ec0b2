`timescale 1ns/10ps

module reset_xcheck_tb;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  wire pix_out_valid;
  wire pix_out_sof;
  wire pix_out_eol;
  wire pix_out_eof;
  wire [23:0] pix_out_y;
  wire [23:0] pix_out_cb;
  wire [23:0] pix_out_cr;
  wire fab_out_valid;
  wire [287:0] fab_out_data;
  wire ring_out_valid;
  wire ring_out_write;
  wire ring_out_ack;
  wire [15:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire [7:0] scan_out;

  itm dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .pix_in_valid(1'b0),
    .pix_in_sof(1'b0),
    .pix_in_eol(1'b0),
    .pix_in_eof(1'b0),
    .pix_in_y(20'd0),
    .pix_in_cb(20'd0),
    .pix_in_cr(20'd0),
    .pix_out_valid(pix_out_valid),
    .pix_out_sof(pix_out_sof),
    .pix_out_eol(pix_out_eol),
    .pix_out_eof(pix_out_eof),
    .pix_out_y(pix_out_y),
    .pix_out_cb(pix_out_cb),
    .pix_out_cr(pix_out_cr),
    .fab_in_valid(1'b0),
    .fab_in_data(288'd0),
    .fab_out_valid(fab_out_valid),
    .fab_out_data(fab_out_data),
    .ring_in_valid(1'b0),
    .ring_in_write(1'b0),
    .ring_in_ack(1'b0),
    .ring_in_addr(16'd0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_ack(ring_out_ack),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // clocks
  always #0.5 clk = ~clk;

  initial begin
    #0.3;
    forever #5 ring_clk = ~ring_clk;
  end

  localparam integer PHASES = 3;
  integer phase = 0;
  integer samples = 0;
  integer bit_index;
  integer phase_index;
  reg checking = 1'b0;
  reg [6:0] reported [0:PHASES-1];

  // reset sequence
  initial begin
    #`RESET_NS;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    #`IDLE_NS;

    phase = 1;
    rst_n = 1'b0;
    #`RESET_NS;
    rst_n = 1'b1;
    #`IDLE_NS;

    phase = 2;
    ring_rst_n = 1'b0;
    #`RESET_NS;
    ring_rst_n = 1'b1;
    #`IDLE_NS;

    $display("XCHECK done %0d samples", samples);
    $finish;
  end

  // control outputs sampled in the middle of every clk cycle
  wire [6:0] controls = {pix_out_valid, pix_out_sof, pix_out_eol, pix_out_eof,
                         ring_out_valid, ring_out_ack, fab_out_valid};

  initial begin
    for (phase_index = 0; phase_index < PHASES; phase_index = phase_index + 1)
      reported[phase_index] = 7'd0;
  end

  always @(negedge clk) begin
    if (checking) begin
      samples = samples + 1;
      for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin
        if (controls[bit_index] !== 1'b0 && controls[bit_index] !== 1'b1 && !reported[phase][bit_index]) begin
          reported[phase][bit_index] = 1'b1;
          $display("XCHECK x phase %0d bit %0d value %b at %.1f ns", phase, bit_index, controls[bit_index], $realtime);
        end
      end
    end
  end

endmodule
