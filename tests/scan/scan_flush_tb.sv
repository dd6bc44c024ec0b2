`timescale 1ns/10ps

module scan_flush_tb;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg [7:0] scan_in = 8'bx;
  wire [7:0] scan_out;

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

  reg [7:0] stimulus [0:`SLOTS-1];
  integer shift_file;
  integer dump;
  integer clk_slot;
  integer ring_slot;
  reg clk_done = 1'b0;
  reg ring_done = 1'b0;

  itm dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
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
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  always #(`PERIOD / 2) clk = ~clk;

  initial begin
    #(`PERIOD * 0.3);
    forever #(`PERIOD / 2) ring_clk = ~ring_clk;
  end

  initial begin
    $readmemb("scan_in.mem", stimulus);
    shift_file = $fopen("scan_out.txt", "w");
    dump = $fopen("flops.txt", "w");
  end

  // drive and strobe in the low phase, after the falling edge, so that a chain
  // whose falling-edge flops come first still returns the bit after exactly its length
  initial begin
    @(negedge clk);
    for (clk_slot = 0; clk_slot <= `SLOTS; clk_slot = clk_slot + 1) begin
      #(`PERIOD / 4);
      $fdisplay(shift_file, "clk %0d %b", clk_slot, scan_out[6:0]);
      if (clk_slot < `SLOTS)
        scan_in[6:0] = stimulus[clk_slot][6:0];
      else begin
        `include "dump_clk.svh"
      end
      @(negedge clk);
    end
    clk_done = 1'b1;
  end

  initial begin
    @(negedge ring_clk);
    for (ring_slot = 0; ring_slot <= `SLOTS; ring_slot = ring_slot + 1) begin
      #(`PERIOD / 4);
      $fdisplay(shift_file, "ring_clk %0d %b", ring_slot, scan_out[7]);
      if (ring_slot < `SLOTS)
        scan_in[7] = stimulus[ring_slot][7];
      else begin
        `include "dump_ring.svh"
      end
      @(negedge ring_clk);
    end
    ring_done = 1'b1;
  end

  initial begin
    wait (clk_done && ring_done);
    $fclose(shift_file);
    $fclose(dump);
    $finish;
  end

endmodule
